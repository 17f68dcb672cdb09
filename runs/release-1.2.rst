Release 1.2
===========

Release 1.2 is commit 7fbf12a. It was cloned afresh into an empty folder
with an empty build tree, on a machine without swap, and built with

::

    make signoff THREADS=8
    make handoff HANDOFF_PORT_RUN=release-1.2 HANDOFF_TOP_RUN=release-1.2

without ``--record`` (``release-1.2``). The commit carries in
``runs/signoff.csv`` the partition's records from ``scan-record`` and the
top's from ``scan-record-2``, the same layout signed off with ``--record``
on 3eac1aa and 19e0d30, and the sign-off's record check compared this
run's figures with them. The routed DEFs of both levels have the same MD5
sums as those of ``scan-record``.

Release 1.2 times each scan flop input only in the mode that selects it,
times the capture cycle in flat timing, and pads hold on what is then timed
(``runs/scan-modes.rst``). The function, the testbench, the reference model,
the ports, the pins and the partition's outline are those of release 1.1.

Verdicts
--------

The partition signs off. The top passes every check but sdc, whose failure
is the fault of the sign-off command that ``signoff/pending`` lists, so its
verdict is OPEN and the design is not signed off::

    SIGNOFF PASS rxb_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN rxb_top (not signed off): 29 passed; open: sdc; not applicable: frozen, antenna, rebuilt, faults
    PASS  record       20 of 20 items passed, 0 s

The sdc row was tried again and failed as in ``scan-record-2``, on the
moved budgets: in functional mode ``fill_data`` -min +0.2508 ns and
``hit_data`` +0.2359 ns at SS (and ``scan_in[1]``, which stays timed), the
outputs ``fill_credit`` and ``hit_ready`` short of their -max; in shift
mode four groups of ``fill_header`` bits at a -min of up to +0.0249 ns and
13 more groups of inputs, and ``fill_credit`` at up to -0.0232 ns and 12
more groups of outputs (the report names only the first groups). The
exception audit (exceptions, 3 of 3), clocks and constrained passed.

The record check passed at both levels (20 of 20 items each) against
``scan-record``'s figures at the partition and ``scan-record-2``'s at the
top.
Neither level was signed off with ``--release`` in this run; the top's
cannot pass while the sdc row is open.

Figures
-------

Each figure beside release 1.1's, in brackets where it moved.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - ``rxb_port``
     - ``rxb_top``
   * - worst setup (func, SS)
     - +56.0 ps (+27.6), ``u_bank_if.credit[3]`` to
       ``u_pick.group_winner[5][2]``
     - +80.2 ps (+38.1), ``u_credit.returned_port[4]`` to
       ``u_port7/crd_in[1]``
   * - worst hold (func, FF)
     - +7.8 ps (+4.0), ``fill_header[12]`` to
       ``u_fill_in.buffer_cluster[1][1]``
     - +3.9 ps (+1.4), ``u_bank1.read_mask[16]`` to
       ``u_xbar.stage_side[21]``
   * - worst hold in shift mode (FF)
     - +8.3 ps (release 1.1's not recorded)
     - +12.6 ps (+1.4)
   * - timed ends, exceptions, excepted ends
     - 16,365 (30,112), 10, 13,759
     - 31,534 (49,247), 17 (13), 17,788
   * - IR drop (static, TT)
     - 0.300% (0.285%)
     - 0.575% on VDD (0.725%), 0.571% on VSS (0.664%)
   * - power (TT, workload)
     - 8.46 mW (8.55)
     - 260.4 mW (261.2), of which 219.9 mW in the SRAMs (220.7)
   * - hold cells
     - 2,082, 158.2 um2, 0.074 mW (1,731, 129.0 um2, 0.051 mW)
     - 8,226, 620.6 um2, 0.422 mW (13,541, 1,038.2 um2, 0.490 mW)
   * - standard cells, cell area
     - 32,965 (32,860), 5,517.4 um2
     - 61,369 (66,455), 7,742.8 um2 (8,092.9)
   * - SLVT share
     - 2.24% (0.62%)
     - 0.34% (1.77%); 1.88% flat (0.85%)
   * - DRC, LVS
     - pass
     - pass
   * - mutants caught
     - 29 of 30, 20 of 20 in control logic
     - 29 of 30, 19 of 20 in control logic
   * - bench
     - 108.84 GB/s, hit 12 cycles, credit 4 cycles, random 58.57 GB/s
     - the same

Flat timing on the sign-off's netlists and parasitics (``flat-timing``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - this release
     - release 1.1
   * - worst setup, func SS
     - +54.1 ps
     - +25.6 ps
   * - worst hold, func FF
     - +3.8 ps
     - +1.4 ps
   * - worst hold, shift FF
     - +5.0 ps
     - +1.4 ps
   * - capture mode, SS setup and hold
     - +257.1 ps, +28.3 ps
     - not timed
   * - capture mode, FF hold
     - +3.8 ps
     - not timed
   * - insertion delay, SS (limits 595 / 714 / 714 ps)
     - 594.1 / 589.4 / 594.1 ps
     - 576.2 / 551.0 / 570.5 ps
   * - skew within each domain, SS
     - 63.7 / 30.3 / 26.3 ps
     - 56.1 / 26.8 / 28.1 ps
   * - a partition's three clock pins
     - 9.0 ps at SS, 5.0 ps at FF
     - 8.7 ps, 5.0 ps
   * - crossing registers
     - 10,920, worst -12.9 ps, none untimed
     - 10,920, worst 25.8 ps, none untimed
   * - SRAM clocks from their writers, SS
     - -144.5 to -79.6 ps
     - -124.1 to -57.7 ps
   * - partition inner latency, SS (views)
     - 239.9 / 235.9 / 250.8 ps
     - 219.0 / 198.3 / 219.1 ps

The insertion delay of clk_x sits 0.9 ps under its limit. Its latest
register is a clk_f register of ``u_port4`` (``u_fill_in.buffer_data[0][312]``).
On the flow's extraction (``make flat-timing-routed`` on this build and on
release 1.1's layout rebuilt from 70fb3ed, run ``rebuild-1.1``) the earliest
and latest clk_x registers read 513.2 and 580.2 ps against 483.9 and 553.8:
the whole tree moved later by 27 to 29 ps, the top's own registers too,
and the sign-off's extraction adds 14 ps more here. The partition's clk_f
tree grew in the same step, its mean latency at SS from 219.1 to 250.8 ps
(226 buffers and 5 levels against 205 and 4), and the top balances its own
registers to the latency that the partition's views give. Why the clk_f
tree grew was not read; the trial below did not bring it back.

Hold cells
----------

By class (``make hold-buffers`` on the layout of ``scan-record``, which
this release rebuilds), with release 1.1's in brackets:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - class
     - cells (release 1.1)
     - area um2 (release 1.1)
   * - top, partition ``fill_data`` pins
     - 4,080 (7,545)
     - 315.9 (589.6)
   * - top, partition ``hit_data`` pins
     - 1,986 (3,461)
     - 161.9 (275.3)
   * - top, other partition pins
     - 505 (834)
     - 40.5 (68.3)
   * - top, registers and logic
     - 1,428 (1,561)
     - 88.2 (96.5)
   * - top, output ports and SRAM inputs
     - 227 (140)
     - 14.0 (8.5)
   * - top, total
     - 8,226 (13,541)
     - 620.6 (1,038.2)
   * - partition, from ``fill_data``
     - 554 (521)
     - 49.5 (46.1)
   * - partition, from ``hit_data``
     - 256 (256)
     - 24.2 (25.0)
   * - partition, from other input ports
     - 55 (55)
     - 4.7 (4.5)
   * - partition, register to scan input
     - 617 (541)
     - 36.9 (31.8)
   * - partition, logic and registers to D
     - 600 (358)
     - 43.0 (21.7)
   * - partition, total
     - 2,082 (1,731)
     - 158.2 (129.0)

By mode, from ``make hold-end-kinds``: at the top the functional rounds
added 7,188 cells (9_hold 7,093, 10_eco_fast 95, 10_eco_slow none) and the
shift round 1,030 (12,974 in release 1.1); the remaining 8 of the 8,226 are
repair buffers counted with them. In the partition 7_route added 2,078 and
8_eco 4. The ends that each round served are in ``runs/scan-modes.rst``,
section Hold cells.

By cell, the top has 1,709 HB1xp67, 3,416 HB2xp67, 3,050 HB3xp67 and 43
HB4xp67 with 5 BUFx2 and 3 BUFx4 (release 1.1: 5,620, 1,172, 4,379 and
2,370), and the partition 774, 338, 637 and 274 with 43 BUFx2 and 16 BUFx4
(846, 101, 482 and 267, with 24 and 11).

The top's hold cells fell by 39.3% and their area by 40.2%, short of the
70% aimed at. 6,571 of the 8,226 cells, 518.3 of 620.6 um2, sit on the
partitions' ingress pins, placed by 9_hold to cover the 24 ps by which flat
timing reads those pins under the partitions' views (``runs/scan-modes.rst``,
section Ingress hold in flat timing). The partition's cells rose by 20%;
section Partition placement gives the cause.

Partition placement
-------------------

The partition's hold cells (2,082 against 1,731), its SLVT share (2.24%
against 0.62%) and its trees' latency (239.9 / 235.9 / 250.8 ps against
219.0 / 198.3 / 219.1 at SS) rose together, and the logs of this run give
the cause. Release 1.2 keeps ``scan_en`` whole and free until the
electrical repair builds its tree of buffers (``runs/scan-modes.rst``,
section The constraints), so during global placement one unbuffered net
drives 6,875 SE pins, and the timing-driven placement reads it as failing:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - in 4_global_place and after (flow's figures)
     - release 1.2
     - release 1.1
   * - placer's worst slack, each timing-driven pass
     - -9.30 ns, -8.45 ns
     - +60.7 ps, +58.4 ps
   * - placer's total negative slack, first pass
     - -41,166,520 ps
     - 0
   * - cells resized by the setup repair after placement (of them VT)
     - 14,421 (11,483)
     - 8,222 (6,566)
   * - clock buffers built for clk_x, clk_s, clk_f
     - 488, 61, 226
     - 540, 30, 205
   * - hold ends found by 7_route's first round, cells added
     - 2,217, 1,727
     - 1,934, 1,393

The placer weights the nets on its worst paths, which here all end on that
one net, so the placement was not driven by the real critical paths; the
setup repair then made more cells faster, which needs more hold padding.

A trial (``port-scan-en-held``, ``PLACE_SCAN_EN_HELD=1`` on the partition's
flow, off by default) holds ``scan_en`` at 0 by case analysis while the
placer runs, and frees it before the electrical repair builds the tree.
The placer then read +121.7 ps, and the routed partition had 1,511 hold
cells, 0.54% SLVT, 32,473 standard cells and an inner latency of 228.9 /
203.9 / 249.2 ps, with the flow's setup +30.6 ps and hold +5.6 ps;
``check-scan-select-port`` proved 6,875 of 6,875 SE pins through buffers
alone on it. The top built on its views had 7,693 hold cells (8,226), and
flat timing on the flow's extraction read clk_x's insertion delay at 578.6
ps (580.2) but missed hold in shift mode at FF by 1.0 ps on 7 ``cl_data``
output ends. Neither level was signed off; the trial is not part of this
release.

Removed checks
--------------

``check-deselected`` in this run, each count the same at SS and FF and for
setup and hold:

.. list-table::
   :header-rows: 1
   :widths: 16 10 16 58

   * - level
     - mode
     - checks removed
     - pins
   * - ``rxb_port``
     - func
     - 6,875
     - SI of every scan flop
   * - ``rxb_port``
     - shift
     - 6,872
     - D of every scan flop but the 3 reset synchronizers' first stages
   * - ``rxb_top``
     - func
     - 5,472
     - SI of 5,464 scan flops, 8 partition ``scan_in[0]`` pins
   * - ``rxb_top``
     - shift
     - 12,237
     - D of 5,461 scan flops, 6,776 partition data-only pins

No check was gained or narrowed at any level, mode or corner, and every
removed check lies on a deselected scan flop input or partition pin.

Own checks
----------

Every project check that ``make signoff`` runs passed, on the sign-off's
netlists and parasitics of both levels.

- ``flat-timing``: the figures above, in functional, shift and capture mode
  at SS and FF, and the partition alone in functional and shift mode (hold
  +7.8 and +8.3 ps at FF).
- ``check-layout``: SLVT 2.24% partition, 0.34% top, 1.88% flat; outline
  139.86 x 69.93 um with starting utilization 52.06%; channels 11.772 um;
  IR 0.298% + 0.575% = 0.872% on VDD and 0.300% + 0.571% = 0.870% on VSS
  (1.007% and 0.949%).
- ``sim-checks``: scan shift through all three chains at both levels,
  four-state with 56 and 6 control outputs known after reset, and the cut
  chain and the inputs without a reset failing as they must.
- ``check-exceptions``: the reset pins and ``scan_out`` at both levels, the
  synchronizer's proof, and the scan select proofs: 6,875 of 6,875 SE pins
  in the partition and 5,464 of 5,464 at the top from ``scan_en`` through
  buffers alone, the 8 partitions' ``scan_en`` pins, and 853 of 853
  partition inputs reaching only the scan flop input that their mode cuts.
- ``check-deselected``: the table above.
- ``mutant-proofs``: the three survivors equal to the RTL at their units'
  pins, and their controls differing.

Time and memory
---------------

``make signoff`` took 2 h 6 min of wall time at 8 threads (04:45 to 06:51)
and ended with exit 0, against 1 h 43 min for release 1.1. The layout of
both levels and the partition's sign-off took 19 minutes, the top's
sign-off at 4 jobs 1 h 41 min (its DRC deck ended at 6,055 s), and the
project's checks 6 minutes. ``make handoff`` took 5 seconds.

The machine had 48,330 MiB of memory and no swap. Used memory, sampled
every 15 s, peaked at 41,468 MiB 17 minutes into the top's sign-off, while
the DRC deck cut its windows beside the mutant proofs; 6,862 MiB (14%)
stayed free, against 10% required. Release 1.1's top sign-off at 6 jobs had
needed 47.8 GB and swap; at 6 jobs this layout peaked at 46,139 MiB
(``scan-record``).

Earlier releases
----------------

Releases 1.0 and 1.1 still build from their commits: 6f7fdca and 70fb3ed,
each cloned into an empty build tree, built both levels to GDS
(``make top-gds``) with 34,094 and 13,541 hold cells at the top, as
released (``rebuild-1.0``, ``rebuild-1.1``). They were not signed off
again.

Hand-off
--------

``make handoff`` wrote 791 MB into ``build/handoff`` (794 MB for release
1.1): the files of release 1.1 and each level's and mode's deselection
file, and the top's capture mode with its own, with this manifest head::

    commit      7fbf12a 2026-12-22
    checkout    7fbf12a, 0 tracked files changed
    rxb_port    sign-off PASS, on 32 inputs that match the files and the commit; run release-1.2
    rxb_top     sign-off OPEN, on 36 inputs that match the files and the commit; run release-1.2
    abstract    PASS, every item met (abstract.txt)

The abstract check found the LEF's size, the GDS outline and the 1,207 pin
names, directions and layers and the 1,231 pin shapes equal to the
routed DEF's.
