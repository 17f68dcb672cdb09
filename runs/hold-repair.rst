Hold repair with the delay cells
================================

Release 1.0 placed 86,756 standard cells at the top, 34,094 of them hold
buffers, and 35,113 in each partition, 3,678 of them hold buffers. The hold
constraints stay as they were. This record covers how the delay is supplied:
which cells, which margins, at which corner, and in which round.

The runs below start from ``hold-base``, the layout of fb07352 built again,
whose routed DEFs give the same hold cells as release 1.0 (34,094 and
3,678). ``make hold-buffers`` counts the cells by class and by cell, and
``make hold-drift`` measures how hold slack moves from the stage where the
repair works to the routed, extracted layout.

Causes
------

Three things set the count, in this order of weight.

- The layout program pads ends that already meet the hold margin against
  crosstalk and variation, up to 0.6% of the area in each round. At the top
  the three routed rounds added 31,669 of the 34,094 buffers, where only 55
  ends at FF and 6,657 in shift mode missed the margin; one round at SS,
  where no end missed, added 8,075 (``RSZ-9495`` in its log). Sign-off does
  not time crosstalk, and the derates and the 8 ps hold uncertainty of the
  constraints stand for variation. ``tools/tools.mk`` now passes the
  program's option that leaves these ends alone.
- The platform's list of barred cells takes every ``xp`` cell, the delay
  cells HB1xp67 to HB4xp67 among them, so the repair padded with BUFx2 and
  BUFx4.
- Every round aimed at the same 10 ps, so each routed round topped up the
  ends that extraction had moved a little below it. In the partition the
  global-route and routed rounds added 942 cells for 111 ends that missed
  hold outright.

Delay cells
-----------

The four delay cells have the kit's usual pin shapes: A and Y are single
vertical M1 columns with a short stub on the input, as on BUFx2, and the
cells are four to seven sites wide. They are free for hold repair alone
(``repair_hold`` in ``flow/common/stage.tcl``); synthesis, setup repair and
the clock tree keep the platform's list. With the delay cells alone
(``hold-trial-1``) both levels routed with no violation on any routing stage,
and the partition's hold cells fell to 2,880 (195.4 um2) and the top's to
32,517 (1,996.0 um2). The repair then took mostly HB1xp67, because most of
its cells topped up ends that were a few ps short.

Margins
-------

``make hold-drift`` on ``hold-base`` gives the change of hold slack at FF
from the stage that repairs to the routed layout, in ps:

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - ends
     - count
     - p1
     - p5
     - p50
     - p95
   * - partition, from input ports (7_route, placement to extraction)
     - 1,420
     - -12.8
     - -3.3
     - -0.3
     - +1.9
   * - top, partition ``fill_data`` pins (9_hold to 10_route)
     - 4,096
     - -1.7
     - -1.6
     - 0.0
     - +0.9
   * - top, partition ``hit_data`` pins
     - 2,048
     - -1.6
     - -1.6
     - 0.0
     - +0.9
   * - top registers
     - 8,556
     - -16.9
     - -6.5
     - +0.3
     - +5.5

The repair before routing therefore aims a little above the routed round,
which mends the tail on extracted wires: 10 and 8 ps in the partition, 8
and 6 ps at the top. The routed rounds' margins cover what the later
readings take off. Sign-off read the partition's worst end 0.3 ps under the
flow in release 1.0, and flat timing reads the partition within 0.9 ps of
the flow's last figure. In shift mode flat timing reads the ingress
registers 9.1 ps under the views' figure at the top (+7.5 against +16.6 ps
on ``hold-base``), and its sign-off parasitics 2.6 ps lower again, so the
shift round aims 16 ps.

Corners
-------

The top now repairs hold at FF first, on placement estimates (9_hold) and
on the routed layout (10_eco_fast), and at SS only in the routed round that
follows (10_eco_slow), which writes the ends still under the margin at SS
to ``10_eco_slow_hold_misses.rpt``. There were none: after the FF rounds
the worst SS hold is +25.4 ps, and the ingress pins keep 43 ps or more at
SS. Before, the top repaired at SS first (8_setup) and then at FF.

The partition repairs both corners in one session. At SS its input ports'
ends need more delay than at FF (``fill_data`` at -45.1 ps against -31.5 ps
after the tree), so every one of them would fail at SS after an FF repair;
the one session gives each end the larger of the two needs at once.

Cluster outputs
---------------

Without the padding, ``hold-trial-2`` failed flat timing on the cluster
outputs: hold -17.5 ps at ``cl_data[495]`` (func, FF) and -1.3 ps in shift
mode, where the flow had read +6 ps. The constraints take these outputs at
the mean clock arrival of the registers. At the top, with the partitions as
views, those are the top's own registers; in flat timing they are mostly
the partitions', some 25 ps later. The top's hold rounds now add a second
reference for these outputs: the clock pin of the partition nearest the
partitions' mean arrival, moved by the partition's mean inner latency and
12 ps more, which is how much later than that the tree reaches the register
that flat timing chose (137.3 ps from ``u_port7/clk_x`` against 125.9 ps).
This is a setting of the flow; sign-off reads the constraints as written.

Results
-------

Hold cells by class, ``hold-base`` against ``hold-trial-3`` (the layout of
dbf407f):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - class
     - cells before
     - cells after
     - area um2 before / after
   * - top, partition ``fill_data``
     - 17,802
     - 7,545
     - 1,449.2 / 589.6
   * - top, partition ``hit_data``
     - 10,093
     - 3,461
     - 800.9 / 275.3
   * - top, partition ``hit_mask``, ``hit_header``, ``fill_header`` and
       valids
     - 2,316
     - 831
     - 188.1 / 68.0
   * - top, registers (SI and D) and logic
     - 3,226
     - 1,561
     - 250.0 / 96.5
   * - top, output ports
     - 457
     - 114
     - 34.4 / 6.8
   * - top, SRAM inputs
     - 189
     - 26
     - 14.2 / 1.8
   * - top, partition ``scan_in``
     - 11
     - 3
     - 0.9 / 0.3
   * - **top, total**
     - **34,094**
     - **13,541 (-60.3%)**
     - **2,737.7 / 1,038.2 (-62.1%)**
   * - partition, from ``fill_data``
     - 1,349
     - 521
     - 119.2 / 46.1
   * - partition, from ``hit_data``
     - 719
     - 256
     - 59.9 / 25.0
   * - partition, from other input ports
     - 136
     - 55
     - 11.9 / 4.5
   * - partition, register to scan input
     - 899
     - 541
     - 67.5 / 31.8
   * - partition, logic and registers to D
     - 575
     - 358
     - 45.4 / 21.7
   * - **partition, total**
     - **3,678**
     - **1,731 (-52.9%)**
     - **303.8 / 129.0 (-57.5%)**

By cell, the top now has 5,620 HB1xp67, 1,172 HB2xp67, 4,379 HB3xp67 and
2,370 HB4xp67 (25,444 BUFx2 and 8,650 BUFx4 before); the partition 846,
101, 482 and 267, with 24 BUFx2 and 11 BUFx4 that the repair sized (2,454
and 1,224 before). Standard cells without taps, decaps and fillers: top
86,756 to 66,455, partition 35,113 to 32,860.

By round, the top's hold cells went from 127 (8_setup, SS), 2,298 (9_hold),
8,075 (10_eco_slow), 8,698 (10_eco_fast) and 14,896 (10_eco_shift) to 502
(9_hold), 63 (10_eco_fast), none (10_eco_slow) and 12,974 (10_eco_shift).

What limits it
--------------

Nine in ten of the top's remaining hold cells are the shift round's, on
the partitions' ingress pins. In shift mode every one of the 6,640 hit and
fill pins misses hold by 15.5 to 28.7 ps after the functional rounds, and
the round adds the 16 ps margin on top, about 41 ps a pin, which the repair
supplies mostly with HB3xp67 and HB1xp67 in pairs. The margin is set by the
9.1 ps by which flat timing reads these registers below the partition's
view in shift mode; a view that matched flat timing there would let the
round aim 6 ps, some 10 ps less on each of these pins.

Checks
------

``hold-record`` is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on
dbf407f, whose layouts are those of ``hold-trial-3`` (the same hold cells at
both levels). The kernel stopped the top's sign-off twice for lack of
memory, once beside the partition's and the own checks and once alone, each
time some 8 minutes in, where the DRC deck cuts its windows while the
activity run, IR and the mutants run; with 24 GB of swap added it ran
through alone (``signoff run -j 8 --record signoff/rxb_top.toml``, 1 h 18
min, 46 GB at its peak, no swap used at the 20-second samples). Flat
timing, the layout checks and the simulation checks were then run again on
its outputs::

    SIGNOFF PASS rxb_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN rxb_top (not signed off): 28 passed; open: sdc; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``release-1.0``
     - ``hold-record``
   * - partition setup / hold (sign-off)
     - +39.2 / +9.7 ps
     - +27.6 / +4.0 ps
   * - top setup / hold (sign-off)
     - +51.6 / +14.2 ps
     - +38.1 / +1.4 ps
   * - flat setup (func SS) / hold (FF)
     - +38.1 / +4.9 ps
     - +25.6 / +1.4 ps
   * - flat insertion delay clk_x / clk_s / clk_f (SS)
     - 578.9 / 557.1 / 576.0 ps
     - 576.2 / 551.0 / 570.5 ps
   * - flat skew clk_x / clk_s / clk_f (SS)
     - 65.7 / 31.5 / 34.8 ps
     - 56.1 / 26.8 / 28.1 ps
   * - gate sets (SS / FF), worst crossing register
     - 8.7 / 5.1 ps, 24.3 ps
     - 8.7 / 5.0 ps, 25.8 ps
   * - IR partition, top VDD / VSS
     - 0.284%, 0.686% / 0.514%
     - 0.285%, 0.725% / 0.664%
   * - SLVT partition / top / flat
     - 0.62% / 0.52% / 0.59%
     - 0.62% / 1.77% / 0.85%
   * - power at TT (partition, top, top's SRAMs)
     - 8.73, 264.8, 222.1 mW
     - 8.55, 261.2, 220.7 mW
   * - hold cells' power, partition / top
     - 0.203 mW (2.3%) / 2.377 mW (0.9%)
     - 0.051 mW (0.6%) / 0.490 mW (0.2%)
   * - standard cells, partition / top
     - 35,113 / 86,756
     - 32,860 / 66,455
   * - top sign-off time (8 threads)
     - 2 h 43 min
     - 1 h 18 min

The hold cells' power is their sum in the sign-off's power table, against
the level's power; the figure before comes from a power run alone on
``hold-base`` (the top's table leaves the partitions and their 8.73 mW each
out, so its share is taken of 264.8 mW). Every own check passed: flat
timing in both modes at SS and FF with the clock report, SLVT, outline,
channels, the IR shares (1.007% and 0.949% summed), scan shift through all
three chains and four-state at both levels; ``check-exceptions`` and
``mutant-proofs`` ran in the same ``make signoff`` and passed. DRC found
nothing at either level and LVS passed at both.

The hold margin is thinner than before. Sign-off reads the top's worst end,
``u_xbar.first_beat[24]`` to ``u_xbar.second_beat[24]`` at FF, at +1.4 ps,
4.6 ps under the 6 ps that the flow's routed round left, and flat timing
reads the same. The partition's worst, ``hit_header[0]`` to
``u_hit_in.capture_header[0]``, is +4.0 ps at sign-off against the flow's
+8.2 ps. Both meet the limit. A higher routed margin was not tried, so
its cost in cells is not known. Setup fell at both levels (+27.6 and +38.1 ps) and still meets at SS in
both modes. The top's SLVT share rose from 0.52% to 1.77% of fewer cells
(1,176 cells against 451), within its 35% limit; the cause was not
looked into.
