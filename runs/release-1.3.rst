Release 1.3
===========

Release 1.3 is commit 2c2692f. It was cloned afresh into an empty folder
with an empty build tree, on a machine without swap, and built with

::

    make signoff THREADS=8
    make handoff HANDOFF_PORT_RUN=release-1.3 HANDOFF_TOP_RUN=release-1.3

without ``--record`` (``release-1.3``). A first such run, started on
2026-12-22, was ended by a stop of the machine while the top's sign-off
ran (19 checks passed, none failed by then); the run was repeated from an
empty build tree on 2026-12-23, and every figure below is that run's. The
partition's figures of the two runs are equal. Release 1.3 mends three faults of
release 1.2's RTL that were seen at the ports, adds a testbench case for
each, and lays both levels out again. The ports, the pins, the constraints
and the partition's outline are those of release 1.2.

RTL changes
-----------

Each change names its failing case in its commit, as the specification's
section on the RTL freeze requires.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - failing case
     - cause and change
     - commits
   * - replies for a cluster whose ``credit_limit`` is 0 fill the 128
       entries; ``hit_ready`` stays low and the packet that restarts the
       cluster, queued behind more replies, is never taken
     - the pick never took a stopped cluster's items. While every entry is
       taken, a limit of 0 now counts as 1 (``rxb_entry_table`` gives
       ``rxb_pick`` a full flag)
     - c2b7ecb
   * - an entry that waited more than 255 ticks with ``age_threshold`` at 0
       reads young when aging comes back on, so a younger aged entry is
       read first
     - the 8-bit tick difference wraps. The aged bit is now also set at 255
       ticks whatever the threshold, and the aged bits count only while the
       threshold is not 0
     - fbf3a9a, 6d5c511
   * - a ``rst_x_n`` assertion in mid-traffic cuts items: beat 0 leaves at
       the first edge in reset and the port carries zeros in place of
       beat 1
     - the crossbar reset its beat 0 and beat 1 selects together. The
       beat 1 select now leaves the reset
     - 44be634

The first form of the aging change, a separate expired bit per entry
(fbf3a9a), added 128 registers and their logic. Synthesis and floorplan of
that RTL gave a starting utilization of 53.29% in the fixed outline, past
the floorplan's band of 1 point around 52%::

    starting utilization 53.29% (cells 4429.0, scan twins 510.6, taps 33.1 um2)
    Error: 1_floorplan.tcl, 97 starting utilization 53.29% in the fixed outline is more than 1 point off its target of 52%

Three rewrites of that form (without the valid term, with the mark folded
into the age compare, and with the finding registered per group) gave
53.55%, 53.53% and 53.54%. The mended RTL without the aging change gave
52.01%. The form released (6d5c511) reuses the aged bit and adds no
register. It gives 52.44%. With aging off no entry counts as aged, so
release 1.2's sticky bits of entries aged before the threshold was set
to 0 no longer act while it is 0. The interface states this.

Synthesis keeps ``u_entry_table.occupied[7]``, which release 1.2 dropped as
unread, because it is now the full flag. The partition has 6,876 scan
flops (6,875).

The testbench (0e9c7c8) adds a case for each fault inside existing runs,
since each bench already holds the twelve runs that the sign-off allows.
Every case is driven at the top, and the partition's bench runs the same
cases.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - run
     - case
     - on release 1.2's RTL (dc05e01)
   * - ``starve``
     - per port, a limit of 0 for one cluster, 140 items for it at every
       clk_s edge (full replies, acknowledgements, fills, partials), then
       the packet that restores 8; the packet must be taken within 2,000
       cycles and every item returned
     - fails on every port: the packet is never taken
   * - ``config``
     - per port, an item that waits 256 to 520 ticks with aging off and a
       younger one, then a threshold of 16 to 200 (release 1.2's case on
       port 0); the older must leave first. Two more cases hold that with
       aging off an old acknowledgement still waits behind reads, and that
       an item written while aging was off ages ``4*threshold`` cycles after
       its write
     - fails on 6 ports: the younger item leaves first
   * - ``reset_x``
     - eight clk_x resets at every slot and clk_f phase with every cluster
       port busy; every item a cluster sees must be whole, no beat 0 may
       start after the third clk_x edge after ``rst_x_n`` falls, and the
       ports must be 0 from the fifth (the interface adds one cycle of wire
       to each)
     - fails with 29 errors on cut items

The old runs passed because the cluster model dropped a half-received item
when the reset was asserted and judged nothing in the first 8 cycles of a
clk_x reset, every threshold was set before the items were written, and no
test gave a stopped cluster more items than there are entries. The
reference model now lets a cluster at a limit of 0 hold one item while the
port may hold all 128 entries, bounded from what the port took and what
left, and ``bank_full_case`` keeps one credit per port so that its 127
starved entries stay in under the new rule.

Each fix reverted alone fails its own run and no other; so do a limit of 0
that always counts as 1, a full flag at 127 entries, aged bits counted
while the threshold is 0, and tighter reset bounds in the bench. One hand
mutant survives, marking entries at 254 ticks instead of 255, a tick that
these runs do not resolve. Both benches pass on the released RTL in the
simulator and in the sign-off's bench (partition 17 of 17 items, top 16 of
16), and seeds 2 to 8 of all twelve runs pass too. The partition's mutant
check caught 49 of 50 before the last aging case was added; none of the
drawn mutants fell in the mended logic.

The top's credit inputs
-----------------------

The sign-off's slack check on the first layout of the mended RTL
(6d5c511) failed hold at FF by 1.3 ps on one credit input::

    FAIL  slack        35 of 36 items passed, 725 s
            fail hold/func/FF: -0.001326 ns (at least 0), crd_valid[7] to u_credit.returned[7]$_DFF_P_/D; 1 of 17931 endpoints miss, by 0.001326 ns in all

Four more credit ends read +0.9 to +2.2 ps. The routed repair had left
them at 6 ps or more on the flow's extraction. These inputs refer their
budget to the register nearest the mean clock arrival, and the sign-off's
extraction finds that register 70 ps ahead of ``u_credit.returned[7]``'s
clock. Between the trunk's branches it reads up to 16 ps more skew than the
flow's (``flow/rxb_top/config.tcl``, hold margins). The top's routed
functional repair now pads the ends of ``crd_valid``, ``crd_port`` and
``div_sync`` 16 ps beyond its margin (``flow/rxb_top/eco_inputs.sdc``,
58d9505). It added 77 hold buffers, and the slack check then passed with
hold +3.3 ps and setup +104.9 ps.

Records
-------

``runs/signoff.csv`` was renewed with ``signoff run --record --only`` on the
layout that the release rebuilds: the partition's size, placement, routing,
power and slack on 6d5c511's partition, which 58d9505 does not change, and
the top's slack on 58d9505. The top's other figures stayed
those of release 1.2, which the record check holds within 2%. The bench
figures did not move.

A first clean run of a4d58cf (``release-1.3-first``), cloned outside the
project's parent folder, was stopped after the partition's sign-off: its
lock check found no locked limits to compare there (N/A), and its record
check failed on one figure that the renewal had left out::

    FAIL  record       19 of 20 items passed, 0 s
            fail excepted_endpoints: 13761, recorded as 13759 (within 0.02)

The kept full flag is one more scan flop, and its deselected scan input one
more excepted end; the record check holds that count exactly. The
partition's timed and excepted ends were renewed with ``--record --only
exceptions,constrained`` (2c2692f), and the release was cloned beside the
project.

Verdicts
--------

The partition signs off; the top is OPEN on the sdc check alone, whose
items the pending row opens as a fault of the sign-off command, as in
releases 1.0 to 1.2::

    SIGNOFF PASS rxb_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN rxb_top (not signed off): 29 passed; open: sdc; not applicable: frozen, antenna, rebuilt, faults

The sdc check passed 17 of its 21 items at the top. The four open ones are
the input and output delays of each mode, read against the partitions'
clock pins::

    OPEN  sdc          17 of 21 items passed, 7766 s
            fail input_delay/func: fill_data[0], ... and 4229 more: [0.2373, 2.137] ns against
              the mean clock arrival at SS (min at most 0, max at least 1.9); hit_data[0], ...
              and 2437 more: [0.1967, 1.047] ns ... (min at most 0, max at least 0.85); ...

The -min read there, +0.2373 ns on ``fill_data`` and +0.1967 ns on
``hit_data``, is the partition's mean clk_f and clk_s latency at SS that
its views give for this layout (release 1.2: +0.2508 and +0.2359 ns). The
pending row of the release commit still quoted release 1.2's figures in
its reason; the row's key and the items it opens are unchanged.

The record check passed at both levels (20 of 20 items each) against the
records of 2c2692f. The top's power (261.9 mW, recorded 260.4), cell area
(7,687.6 um2, recorded 7,742.8) and wire length, which kept release 1.2's
records, lie within its 2%.

Figures
-------

Each figure beside release 1.2's, in brackets where it moved.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - ``rxb_port``
     - ``rxb_top``
   * - worst setup (func, SS)
     - +44.8 ps (+56.0), ``u_bank_if.credit[2]`` to
       ``u_pick.group_winner[13][13]``
     - +104.9 ps (+80.2), ``u_bank7.read_valid`` to ``u_xbar.xb_grant[2]``
   * - worst hold (func, FF)
     - +6.0 ps (+7.8), ``hit_header[0]`` to ``u_hit_in.capture_header[0]``
     - +3.3 ps (+3.9), ``u_bank1.read_mask[11]`` to
       ``u_xbar.stage_side[36]``
   * - worst hold in shift mode (FF)
     - +8.4 ps (+8.3)
     - +13.3 ps (+12.6)
   * - timed ends, exceptions, excepted ends
     - 16,367 (16,365), 10, 13,761 (13,759)
     - 31,538 (31,534), 17, 17,788
   * - IR drop (static, TT)
     - 0.270% (0.300%)
     - 0.516% on VDD (0.575%), 0.531% on VSS (0.571%); summed with the
       partition's 0.787% and 0.788% (0.872%, 0.870%)
   * - power (TT, workload)
     - 8.69 mW (8.46)
     - 261.9 mW (260.4), of which 221.8 mW in the SRAMs (219.9)
   * - hold cells
     - 1,749, 133.0 um2 (2,082, 158.2 um2)
     - 7,981, 605.4 um2 (8,226, 620.6 um2)
   * - standard cells, cell area
     - 33,145 (32,965), 5,536.7 um2 (5,517.4)
     - 60,888 (61,369), 7,687.6 um2 (7,742.8)
   * - SLVT share
     - 1.88% (2.24%)
     - 0.21% (0.34%); 1.57% flat (1.88%)
   * - starting utilization
     - 52.44% (52.06%), 6,876 scan flops
     - 
   * - DRC, LVS
     - pass
     - pass (DRC deck on 492 of 2,460 windows, 0 markers judged)
   * - mutants caught
     - 29 of 30, 20 of 20 in control logic
     - 29 of 30 (29 of 30), 20 of 20 in control logic (19 of 20); the
       RTL changes moved the draw, whose one survivor is release 1.2's
       ``top_10``, and release 1.2's control survivor ``top_93`` is not
       drawn
   * - bench
     - 108.84 GB/s, hit 12 cycles, credit 4 cycles, random 58.57 GB/s
     - the same

Flat timing on the sign-off's netlists and parasitics (``flat-timing``,
run by ``make signoff``), beside ``make flat-timing-routed`` on the flow's
extraction of the same routed DEFs (built from 58d9505 in another build
tree, before the release) and release 1.2's figures. Every mode passes at
both corners on both extractions.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - sign-off's extraction
     - flow's extraction
     - release 1.2, sign-off's
   * - worst setup, func SS
     - +42.4 ps
     - +34.0 ps
     - +54.1 ps
   * - worst hold, func and capture FF
     - +3.3 ps
     - +6.2 ps
     - +3.8 ps
   * - worst hold, shift FF
     - +7.5 ps
     - +8.9 ps
     - +5.0 ps
   * - capture mode, SS setup and hold
     - +153.0 ps, +36.9 ps
     - +135.8 ps, +37.7 ps
     - +257.1 ps, +28.3 ps
   * - insertion delay, SS (limits 595 / 714 / 714 ps)
     - 585.0 / 545.3 / 585.0 ps
     - 567.8 / 528.7 / 567.8 ps
     - 594.1 / 589.4 / 594.1 ps
   * - skew within each domain, SS
     - 76.5 / 30.0 / 35.3 ps
     - 78.7 / 34.2 / 39.2 ps
     - 63.7 / 30.3 / 26.3 ps
   * - a partition's three clock pins
     - 8.8 ps at SS, 4.9 ps at FF
     - 8.9 ps, 5.0 ps
     - 9.0 ps, 5.0 ps
   * - crossing registers
     - 10,920, worst -37.4 ps, none untimed
     - 10,920, worst -38.2 ps, none untimed
     - 10,920, worst -12.9 ps, none untimed
   * - SRAM clocks from their writers, SS
     - -134.0 to -68.2 ps
     - -135.5 to -69.4 ps
     - -144.5 to -79.6 ps
   * - partition inner latency, SS (views)
     - 228.7 / 196.7 / 237.3 ps
     - the same views
     - 239.9 / 235.9 / 250.8 ps

The sign-off's extraction reads the clk_x tree 17 ps longer than the
flow's, and the release's 585.0 ps leaves 10 ps to the limit (release 1.2:
0.9 ps). The worst flat hold, +3.3 ps at FF, is the end that the top's
sign-off reads as its worst (``u_bank1.read_mask[11]`` to
``u_xbar.stage_side[36]``).

On the flow's extraction release 1.2's layout read 580.2 ps for the clk_x
insertion delay (``runs/release-1.2.rst``); this layout reads 12.4 ps
less there, and 9.1 ps less on the sign-off's. The partition's clk_s and
clk_f trees are 39 and 14 ps shorter.

The hold cells are counted by ``make hold-buffers`` on the layout that the
release rebuilds (the routed DEFs have the same MD5 sums). At the top
6,628 of the 7,981 sit on the partitions' ingress pins (4,096 on
``fill_data``, 2,024 on ``hit_data``), 1,068 on the top's own SI ends and
143 on output ports. The partition's fell from 2,082 to 1,749 and its SLVT
share from 2.24% to 1.88% with the new netlist; the cause was not read.

Own checks
----------

``make signoff`` ran every project check after the sign-off, and each
passed: ``flat-timing`` (above, ten timing and four clock runs),
``check-layout`` (SLVT 1.88% partition, 0.21% top, 1.57% flat; outline
139.86 x 69.93 um and starting utilization 52.44%; channels 11.772 um; IR
summed 0.787% on VDD and 0.788% on VSS), ``sim-checks`` (scan shift
through the partition's chains of 5,507, 310 and 1,059 flops and the top's
of 49,520, 2,480 and 8,472; four-state with 6 and 56 control outputs known
for 300 cycles after reset on the RTL and the netlists; each bad input
failing as it must), ``check-exceptions`` (reset paths of both levels, the
reset synchronizer's proof by k-induction, the functional ``scan_out``
ends, 6,876 of 6,876 and 5,464 of 5,464 scan flops selected from
``scan_en`` through buffers alone, 853 of 853 partition inputs reaching only
the scan flop input that their mode cuts), ``check-deselected`` (partition
13,752 and 13,746 checks removed in func and shift, top 10,944 and 24,474,
none on another end), ``check-port-budgets`` (27 port groups and its failing
cases) and ``mutant-proofs`` (``top_10``, ``top_93`` and ``port_0``: each
survivor equal to the RTL at its unit's pins, each control different).
``hold-buffers`` and the partition's ``port-eqcheck``, which ``make
signoff`` does not run, were run before the release on the same routed DEFs
(same MD5 sums) and passed.

Time and memory
---------------

``make signoff`` took 4 h 2 min of wall time at 8 threads (01:03 to 05:06)
and ended with exit 0, against 2 h 6 min for release 1.2. The layout of both
levels and the partition's sign-off took 35 minutes, the top's sign-off at 4
jobs 3 h 11 min (01:39 to 04:50; its constraint audit ended at 7,766 s and
its DRC deck at 11,436 s, against 6,055 s in release 1.2), and the project's
checks 16 minutes. The cause of the longer top sign-off was not read; the
machine ran nothing else.

The machine had 48,330 MiB of memory and no swap. Used memory, sampled
every 15 s, peaked at 37,932 MiB 27 minutes into the top's sign-off, while
two synthesis jobs (11.7 and 8.3 GiB) ran beside the DRC deck; 10,398 MiB
(21.5%) stayed free, against 10% required (release 1.2: 41,468 MiB). The
first run on 2026-12-22 peaked at 33,311 MiB before the stop ended it.

Earlier releases
----------------

Releases 1.0, 1.1 and 1.2 build from their own commits (6f7fdca, 70fb3ed
and 7fbf12a), each with the flow it was released with. This release
removed no file that they use. They were not rebuilt in this release.

Hand-off
--------

``make handoff`` wrote 781 MB into ``build/handoff`` (791 MB for release
1.2), the same files as release 1.2's, with this manifest head::

    commit      2c2692f 2026-12-22
    checkout    2c2692f, 0 tracked files changed
    rxb_port    sign-off PASS, on 32 inputs that match the files and the commit; run release-1.3
    rxb_top     sign-off OPEN, on 36 inputs that match the files and the commit; run release-1.3
    abstract    PASS, every item met (abstract.txt)

The abstract check found the LEF's size, the GDS outline and the 1,207 pin
names, directions and layers and the 1,231 pin shapes equal to the
routed DEF's.

