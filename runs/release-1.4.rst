Release 1.4
===========

The candidate for release 1.4 is commit d05d61f. It was cloned afresh beside
the project with an empty build tree, on a machine without swap, and built
with ``make signoff THREADS=8`` without ``--record`` from 10:07 on
2026-12-23 (``release-1.4-first``). A stop of the machine ended that run
during the top's sign-off, so the release has no verdict yet. Release 1.4 mends one fault of
release 1.3's RTL that was seen at the ports, adds a testbench case for it,
and lays both levels out again. The ports, the pins, the constraints and
the partition's outline are those of release 1.3.

RTL change
----------

Each change names its failing case or report in its commit, as the
specification's section on the RTL freeze requires.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - failing case
     - cause and change
     - commits
   * - one slice port keeps its 128 entries full with replies for a cluster
       at a credit limit of 1 whose credits come back 12 to 16 cycles late;
       two fills for another cluster, taken then, are first written some
       5,600 cycles later, behind about 110 replies taken 64 or more cycles
       after them, and the port holds both fill credits meanwhile
     - the packer gave its output first to the reply's result, then to a
       timed-out sector, then to a fill sector. With every entry taken it
       advanced only as an entry freed, and by then the reply register had
       been refilled. Each fill in the buffer and each timed-out sector now
       counts the hits (and a timed-out sector the fills) that arrived no
       later than it, and the oldest item leaves first, the hit first in a
       tie
     - d1bebdb
   * - synthesis of d1bebdb keeps no clock gate in the packer (829 gates
       against 979), and the partition's power on the workload rises from
       8.69 to 9.25 mW
     - the open sectors' write enable waited for the whole decision, which
       reads the fill buffer's clk_f pointers and the clk_s capture
       register, and synthesis gates no enable with such a term. The head
       fill's order now comes from a clk_x register, and a displacement
       behind an older fill waits while the timed-out sector that it would
       displace leaves at its own turn
     - 2ea5a46

The interface gives each item's arrival (a hit at the clk_s edge that takes
it, a fill at its clk_f edge, a timed-out sector at the first cycle of its
timeout), the order at one edge (hit, fill, timed-out sectors from the
lowest place), and that ``hit_ready`` is also low while the reply waits
behind an older fill or timed-out sector. The order costs 18 registers.
Synthesis of the released RTL gives 28,097 cells, 979 clock gates and a
starting utilization of 52.86% (52.44%), inside the floorplan's band of 1
point around 52%. The first form gave 52.81% without the packer's clock
gates, and the second, before the counts were cleared on an empty queue in
place of being held to it, 53.01%, one hundredth past the band.

Shift hold in the partition
---------------------------

The sign-off's slack check on the partition of 2ea5a46 failed one item::

    FAIL  slack        29 of 30 items passed, 371 s
            fail hold/shift/FF: -0.003354 ns (at least 0), scan_in[2] to u_fill_in.buffer_data[0][264]$_DFFE_PP_/SI

In shift mode the scan inputs refer to the mean arrival of all three clock
trees, and the first flop of the clk_f chain, which moved with the new
netlist, sits on the later clk_f tree. The partition's repair rounds ran in
functional mode only. A round in shift mode on the routed database
(``8_eco_shift``, 0de8b2f), as at the top, took the flow's shift hold from
-0.8 to +8.4 ps, and the slack check then passed 30 of 30 items.

Testbench
---------

``starve`` ends with the order case: one port fills its 128 entries with
full replies for a cluster at a credit limit of 1 whose credits come back
12 to 16 cycles late, a partial reply for a second cluster times out there
(open_timeout 120), and two fills for that cluster arrive. Each fill must be
back within 150 cycles of its take and the sector within 111 cycles of its
timeout, and no hit taken after either may come back first. The case runs
on ports 3 and 4 side by side. The order check over one port and cluster
also takes fill sectors at their take edge, and a lone partial reply must
come back ``open_timeout`` + 11 to + 12 cycles after its take.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - RTL
     - fills back after their take
     - replies taken later that came back first
   * - release 1.3
     - 924 cycles (the case then stops the slow replies)
     - 244 and 243
   * - d1bebdb
     - 84 and 102 cycles
     - 0
   * - packer with ``hit_with_due`` held at 1
     - 480 cycles; the sector 739 cycles after its timeout
     - 11; 25 behind the sector

Records
-------

``runs/signoff.csv`` was renewed with ``signoff run --record --only`` on the
layout of 0de8b2f (d05d61f): the partition's size, placement, routing,
power, slack, constrained and exceptions, and the top's size, placement,
routing and slack. The top's power and ends keep release 1.3's records.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - ``rxb_port``
     - ``rxb_top``
   * - worst setup (func, SS)
     - +63.3 ps (+44.8)
     - +92.1 ps (+104.9)
   * - worst hold (FF)
     - +7.5 ps (+6.0)
     - +5.9 ps (+3.3)
   * - power (TT, workload)
     - 8.75 mW (8.69); 9.25 mW on d1bebdb without the packer's clock gates
     - not renewed
   * - synthesized cells, cell area
     - 28,097 (27,804), 5,569.8 um2 (5,536.7)
     - 17,647, 7,710.7 um2 (7,742.8)
   * - timed and excepted ends
     - 16,403 and 13,797 (16,367, 13,761)
     - not renewed

Flat timing on the flow's extraction of the same DEFs (``make
flat-timing-routed``) passed in every mode at both corners. On the layout
of d1bebdb it read setup +27.1 ps at func SS and clk_x insertion 568.5 ps
with 91.0 ps skew; the figures of 0de8b2f were not read out before the
stop.

The first release run
---------------------

``release-1.4-first`` reached these verdicts before the stop::

    SIGNOFF PASS rxb_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s

The partition's mutant check caught 28 of 30 (93.3%) and 19 of 20 control
mutants. Beside the known survivor ``port_0`` two of the new packer logic
survived: ``due_new[p] | (hits_waiting == 2'd0)`` inverted in
``due_hits_now``, and ``hit_with_due`` held at 1, which the case of c4742c1
(added after d05d61f) fails on by hand. The top's sign-off had passed 24 checks and failed none at 12:35, when
these records were written (lock, size, structure, design, placement,
crossings, equiv, rtl, grid, bench, lvs, coverage, power, parasitics,
electrical, slack, corners, ir, macros, gatesim, routing, exceptions, clocks
and constrained); its mutants, DRC deck, sdc audit and record check, the
project's checks and ``make handoff`` had not ended, and the stop ended
them. Used memory peaked at 45,173 MiB of 48,330 with no swap, while a
sign-off run of the bench's mutants ran beside the top's sign-off; that run
was stopped when less than 3 GiB stayed free.

Not run
-------

The CI command was not run on these commits. With the bench of c4742c1 the
mutant checks alone (``signoff run --only lock,design,bench,coverage,mutants``
on 2ea5a46's RTL) caught 29 of 30 and 20 of 20 at the partition (survivor
``port_0``) and 27 of 30 and 19 of 20 at the top. The top's survivors are
``top_10``, ``top_93`` (``leave`` held at 1 in the output register's
enable) and two of the new logic in partitions that the case does not
drive: ``reply_taken`` held at 0 into ``u_port7.u_fill_in`` and a constant
bit of ``u_port6.u_fill_in.hits_ahead``. They have no better test yet. Releases 1.0 to 1.3 build from
their own commits; this work removed no file that they use. No ECO or metal
change script is left over: every repair is a stage of both levels' flows.
