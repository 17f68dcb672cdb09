Release 1.3
===========

Release 1.3 is commit 2c2692f. It was cloned afresh into an empty folder
with an empty build tree, on a machine without swap, and built with

::

    make signoff THREADS=8
    make handoff HANDOFF_PORT_RUN=release-1.3 HANDOFF_TOP_RUN=release-1.3

without ``--record`` (``release-1.3``). Release 1.3 mends three faults of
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

The partition signs off. The top's sign-off had passed 19 checks, none failed, when this record was written (00:05); its DRC deck, constraint audit (exceptions, constrained, clocks, sdc), mutants, gatesim, routing and record checks, the project's checks after it and ``make handoff`` had not ended, and the top's verdict is not given here. The lines so far::

    SIGNOFF PASS rxb_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    rxb_top: passed lock size structure design crossings placement rtl equiv lvs power grid parasitics electrical slack corners bench coverage macros ir; not ended: the rest

The record check passed at both levels (20 of 20 items at the partition,
not ended at the top) against the records of 2c2692f.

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
     - not read in this record
   * - IR drop (static, TT)
     - 0.270% (0.300%)
     - ir check passed; figures not read in this record
   * - power (TT, workload)
     - 8.69 mW (8.46)
     - power check passed; figure not read in this record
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
     - lvs pass; DRC not ended
   * - mutants caught
     - 29 of 30, 20 of 20 in control logic
     - not ended
   * - bench
     - 108.84 GB/s, hit 12 cycles, credit 4 cycles, random 58.57 GB/s
     - the same

Flat timing on the sign-off's netlists and parasitics (``flat-timing``):

The run on the sign-off's extraction comes after the top's sign-off and
had not run. On the flow's extraction (``make flat-timing-routed`` on the
same routed DEFs, built from 58d9505 in another build tree):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - this layout, flow's extraction
     - release 1.2, sign-off's extraction
   * - worst setup, func SS
     - +34.0 ps
     - +54.1 ps
   * - worst hold, func and capture FF
     - +6.2 ps
     - +3.8 ps
   * - worst hold, shift FF
     - +8.9 ps
     - +5.0 ps
   * - capture mode, SS setup and hold
     - +135.8 ps, +37.7 ps
     - +257.1 ps, +28.3 ps
   * - insertion delay, SS (limits 595 / 714 / 714 ps)
     - 567.8 / 528.7 / 567.8 ps
     - 594.1 / 589.4 / 594.1 ps
   * - skew within each domain, SS
     - 78.7 / 34.2 / 39.2 ps
     - 63.7 / 30.3 / 26.3 ps
   * - a partition's three clock pins
     - 8.9 ps at SS, 5.0 ps at FF
     - 9.0 ps, 5.0 ps
   * - crossing registers
     - 10,920, worst -38.2 ps, none untimed
     - 10,920, worst -12.9 ps, none untimed
   * - SRAM clocks from their writers, SS
     - -135.5 to -69.4 ps
     - -144.5 to -79.6 ps
   * - partition inner latency, SS (views)
     - 228.7 / 196.7 / 237.3 ps
     - 239.9 / 235.9 / 250.8 ps

On the flow's extraction release 1.2's layout read 580.2 ps for the clk_x
insertion delay (``runs/release-1.2.rst``), so the 594.1 ps of its
sign-off had 0.9 ps in hand; this layout reads 12.4 ps less. The
partition's clk_s and clk_f trees are 39 and 14 ps shorter.

The hold cells are counted by ``make hold-buffers`` on the layout that the
release rebuilds (the routed DEFs have the same MD5 sums). At the top
6,628 of the 7,981 sit on the partitions' ingress pins (4,096 on
``fill_data``, 2,024 on ``hit_data``), 1,068 on the top's own SI ends and
143 on output ports. The partition's fell from 2,082 to 1,749 and its SLVT
share from 2.24% to 1.88% with the new netlist; the cause was not read.

Own checks
----------

Run on this layout and passed: ``check-port-budgets`` (27 port groups,
every budget equal to its figure, and its two failing cases),
``flat-timing-routed`` (above), ``check-slvt``, ``check-outline``,
``check-channels``, ``hold-buffers`` and the partition's floorplan check
and equivalence proof (``port-eqcheck``: equivalent). Not run when this
record was written: ``flat-timing`` on the sign-off's extraction,
``check-ir``, ``sim-checks``, ``check-exceptions``, ``check-deselected`` and
``mutant-proofs``, which ``make signoff`` runs after the top's sign-off.

Time and memory
---------------

``make signoff`` started at 22:16. The layout of both levels and the
partition's sign-off ended at 22:55 (partition PASS), and the top's
sign-off at 4 jobs was still running at 00:05. Used memory, sampled every
15 s, peaked at 33,311 MiB up to then, with no swap (release 1.2: 41,468
MiB, during the top's DRC deck).

Earlier releases
----------------

Releases 1.0, 1.1 and 1.2 build from their own commits (6f7fdca, 70fb3ed
and 7fbf12a), each with the flow it was released with. This release
removed no file that they use. They were not rebuilt in this release.

Hand-off
--------

``make handoff`` comes after ``make signoff`` and had not run when this
record was written.
