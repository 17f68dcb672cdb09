Trial netlist
=============

Both levels were synthesized at the slow corner and placed on their
floorplans with the flow of ``flow/``.

Size and ``OPEN_SECTORS``
-------------------------

The first synthesis of the whole partition, at the default of 4 open
sectors, gave 29,812 cells and 7,502 registers against the 22,000 cells
planned. The setting was then tried at both ends of its range:

.. list-table::
   :header-rows: 1

   * - ``OPEN_SECTORS``
     - cells
     - registers
     - area um2
   * - 2
     - 27,433
     - 6,875
     - 4,317.7
   * - 4
     - 29,812
     - 7,502
     - 4,717.9
   * - 6
     - 31,485
     -
     -

Two comes nearest the plan and was set in fad6217. The partition stays about
25% over the estimate. Synthesizing the store side with each feature removed
showed that the exact ranks of the 128 entries cost about 4,100 cells and the
age stamps about 2,600. Neither was cut, since both are specified function.
The top came out at 17,635 cells, 5,464 of them registers, against 18,000 to
19,000 planned.

Partition placement
-------------------

``port-place-1`` met the floorplan but missed setup by 104.2 ps (TNS
-1,061 ps) on the path from ``u_entry_table.cluster`` to
``u_pick.group_winner``, the first pick cycle's eligibility and group
reduction. The synthesized netlist had been estimated to meet the clock, so
the miss came from placement: long wires from the 128 entries to the group
logic, with no repair after global placement. Two things changed before
``port-place-2``: the flow gained a setup repair after global placement, and
the pick's first cycle took the arrival order within each group of eight
from an order matrix kept by the entry table instead of comparing ranks,
which synthesis had shown to save about 200 ps. Which of the two closed the
gap was not separated. ``port-place-2`` met setup with 59.7 ps to spare.

``port-place-3`` is the same flow at ``OPEN_SECTORS = 2``::

    starting utilization 51.99% (cells 4317.7, scan twins 501.2, taps 33.1 um2)
    die 139.860 x 69.930 um, core 137.700 x 67.770 um, 251 rows
    flavours of 31589 instances: R 88.8%, L 8.5%, SL 2.7%
    tns max 0.00
    worst slack max 63.61
    worst slack min 20.22

The worst setup path runs from the answer input register
(``u_bank_if.answer_entry``) to the pick's credit room registers. The three
scan chains hold the clk_x, clk_s and clk_f registers apart, and the
floorplan check passed.

Top placement
-------------

``top-place-1`` used the partition's abstract and slow timing view from
``port-place-3``::

    width: 2 x 12.096 + 7 x 151.632 + 139.860 = 1225.476 um
    height: ... + logic strip 54.13 = 196.020 um
    tns max 0.00
    worst slack max 141.31
    worst slack min -16.21

The worst setup path is inside the crossbar (``u_xbar.stage_side`` to the
egress registers). The hold figure is with ideal clocks: ``crd_port`` goes
straight from its pin into ``u_credit.returned_port`` with no input buffer
and no delay, which the clock tree and hold repair still have to settle. Of
the 73,491 placed instances, 21,469 are taps and 32,988 buffers, most of
them the port buffers of the 7,904 pins and the repeaters on the beat wires.

Not run
-------

Clock trees, routing, GDS, sign-off timing with parasitics, IR drop, DRC and
LVS, and flat timing across the levels. The partition's timing views still
assume 200 ps of clock insertion inside it.
