Release 1.4
===========

Release 1.4 is commit c2b418b. It was cloned afresh into an empty folder
with an empty build tree, on a machine without swap, and built with

::

    make signoff THREADS=8
    make handoff HANDOFF_PORT_RUN=release-1.4-3 HANDOFF_TOP_RUN=release-1.4-3

without ``--record`` from 00:56 on 2026-12-24 (``release-1.4-3``). The
release mends one fault of release 1.3's RTL that was seen at the ports,
adds testbench cases for it, and lays both levels out again. The ports, the
pins, the sign-off constraints and the partition's outline are those of
release 1.3. Two earlier candidates failed the clk_x insertion delay in the
project's clock report, d05d61f (``release-1.4-first``) and 80cff21
(``release-1.4``), and the layout was changed for each (sections Layout
changes and The clock trunk's spacing).

The run signed off the partition, left the top OPEN on the sdc row alone
with the record check passed at both levels, and passed every project
check and the hand-off::

    SIGNOFF PASS rxb_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN rxb_top (not signed off): 29 passed; open: sdc; not applicable: frozen, antenna, rebuilt, faults
    clk_x_insertion_delay_ps                    571.0  <= 595         PASS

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
       later than it, and the oldest item at the packer leaves first, the
       hit first among items of one edge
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

``starve`` ends with the order case, run on all eight ports in two rounds
of four whose clusters are disjoint. One port fills its 128 entries with
full replies for a cluster at a credit limit of 1 whose credits come back
12 to 16 cycles late, a partial reply for a second cluster times out there
(open_timeout 120), and two fills for that cluster arrive. Each fill must be
back within 150 cycles of its take and the sector within 111 cycles of its
timeout, and no hit taken after either may come back first. Both directions
of the order are held: a full reply for the second cluster taken just
before the fills must come back before them, and a full reply taken at the
clk_s edge after a fill that meets a reopening of the full port must come
back after both its sectors. The order check over one port and cluster also
takes fill sectors at their take edge, and a lone partial reply must come
back ``open_timeout`` + 11 to + 12 cycles after its take. ``starve`` takes
8,879 cycles (6,835 with the case on two ports).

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

Five mutants of the new logic survived the bench of d05d61f, and four are
now caught: in the partition's draw ``due_hits_now`` inverted and
``hit_with_due`` held at 1, and in the top's ``hit_with_due`` held at 1 in
``u_port3`` (all by the timed-out sector of c4742c1), and ``reply_taken``
held at 0 into ``u_port7.u_fill_in`` (by the reopening check of a03804e,
which fails on a hand copy of that mutant with "port 7: a full reply for
cluster 2 taken at edge 8058 came back before the fill taken at edge
8056"). One survives and cannot be caught at the ports: the top's
mutant 17 inverts the slot address of slot 0's reset write in
``u_port6.u_fill_in.hits_ahead``, so that a reset leaves that slot's count
as it was. The count is read only with a held fill, and after either reset
it is reloaded before it is read: a clk_x reset leaves no hit waiting in
the first cycle, which reloads the count, and after a clk_f reset the fill
buffer is empty and each new fill loads its slot in the cycle after its
write. The sign-off's equivalence try on the survivors did not run (its
synthesis ran out of memory beside other runs), and a proof at the unit's
pins cannot hold, since there the count's inputs are free.

Layout changes
--------------

The first release run (below) failed the project's clock report on the
clk_x insertion delay, 598.9 ps at SS against the limit of 595, on a clk_f
register of ``u_port4``'s fill buffer. The packer's new netlist makes the
partition's clk_f tree longer than its clk_x tree (mean register arrival
274.8 against 254.1 ps at SS after the tree), and the delay buffer that
stood before the clk_f root to lengthen a once shorter tree put the clk_f
view at 252.7 ps against 218.9 for clk_x. 62cd7da drops that buffer; the
clk_s tree still comes out shorter and keeps its buffer. The views then
give 219.3, 222.5 and 219.4 ps for clk_x, clk_s and clk_f.

On that layout flat timing on the flow's extraction failed setup at SS by
45.9 ps from ``rst_f_n`` to ``u_port0``'s first synchronizer stage, through
27 buffers (1,183.2 ps), where the flow read 155.9 ps to spare. The views
credit the partition's clock tree to the setup arcs of the reset pins,
which ``-ignore_clock_latency`` does not grant in flat timing, so the top's
setup repair had let the reset net grow. f6e0dfd bounds the partitions'
reset pins in the top's setup rounds one mean tree latency and 13 ps
shorter than the clk_x cycle (943.6 ps for ``rst_f_n``); the path then
took 647.6 ps to the pin, and flat timing on the flow's extraction passed
every mode at SS and FF with the clock report at 580.4 ps (crossing skew
10.5 ps, against 38.6 on d05d61f).

The sign-off's slack check on that layout failed hold at FF by 1.3 ps from
``u_bank2.read_cluster[3]`` to ``u_xbar.first_beat[26]``, an end that the
banks feed across the trunk's branches, where the sign-off's extraction
reads up to 16 ps under the flow's. e6cd721 pads the crossbar's 128 beat
registers 12 ps more in the routed hold round at FF; the slack check then
passed 36 of 36 items, with the worst hold +1.5 ps on
``u_bank2.read_cluster[3]`` to ``u_xbar.gen_alloc[3].ahead[1]``.

The later clk_f view moves the fill ingress budgets, and the top's cell
area rose from 7,710.7 to 8,311.7 um2; the hold cells by class were not
counted before the release (section Release figures).

The clock trunk's spacing
~~~~~~~~~~~~~~~~~~~~~~~~~

The second release run, on 80cff21 (section The second release run),
failed the clock report again: clk_x insertion 608.7 ps, on ``u_port4``'s
registers, with the trunk reaching ``u_port4`` and ``u_port5`` some 36 ps
later than on d05d61f. The trunk's cells and wire lengths were the same on
both halves; its wires were not. The trunk's non-default rule asked for
twice the width and spacing on M5 to M7. The router draws no wire wider
than the default on those layers, and it wrote every trunk segment at the
default width and without the rule's spacing, so the trunk took whatever
neighbours the channel gave it. East of the clock pin, where the channel
carries more signal wire, M6 held about 1,860 to 2,370 um of other nets
within 1 um of the trunk's track in each 100 um of the die's width, against
1,100 to 1,200 um to the west. On the flow's extraction of 80cff21 the
segments of equal length read:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - net, SS
     - west
     - east
     - east, 1f45213
   * - repeater output, 154 um
     - 22.4 fF
     - 32.2 fF
     - 20.6 fF (west 19.9)
   * - second level, 303 um
     - 44.4 fF
     - 58.4 fF
     - 41.2 fF (west 38.5)
   * - tap net of two partitions, 178 um (west), 173 um (east)
     - 19.4 fF
     - 24.6 fF
     - 23.7 fF (west 19.6)
   * - clk_x at the partitions' pins
     - 324.4 to 338.2 ps
     - 350.2 to 369.1 ps
     - 316.8 to 330.5 ps (all eight)

1f45213 gives the trunk's rule twice the spacing at the default width, which
the router keeps (285 um of the trunk's wire, near pins, is still written
without it, against all of it before). Only the top's stages from the
clock tree on were run again; detailed routing ended with no violation.
On the sign-off's extraction of the top (``signoff run --only slack``) and
the flow's of the partition, the clock report (``trunk-spacing-1``) gave:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure, SS
     - 80cff21 (``release-1.4``)
     - 1f45213 (``trunk-spacing-1``)
   * - clk_x insertion (limit 595 ps)
     - 608.7 ps
     - 571.0 ps
   * - clk_s and clk_f insertion (limit 714 ps)
     - 606.3 and 605.5 ps
     - 562.1 and 561.8 ps
   * - skew clk_x / clk_s / clk_f
     - 90.5 / 56.9 / 64.4 ps
     - 64.9 / 23.1 / 30.5 ps
   * - crossing registers, worst skew
     - 11.1 ps
     - 10.5 ps
   * - gate set alignment (limit 10 ps)
     -
     - 7.7 ps

Flat timing of the top on the same inputs passed in every mode at SS and
FF, with the worst setup +36.6 ps (func SS) and the worst hold +3.9 ps
(func FF); the sign-off's slack check passed with setup +88.1 ps and hold
+4.2 ps. The top's cell area rose from 8,311.7 to 8,448.6 um2.

Records
-------

``runs/signoff.csv`` was renewed with ``signoff run --record --only``: on
the layout of e6cd721 (80cff21) the partition's size, placement, routing,
power, slack, constrained and exceptions, and on the layout of 1f45213
(95ba8cd) the top's size, placement, routing and slack. The top's power and
ends keep their earlier records. The release run rebuilt both levels byte
for byte (the MD5 sums of both routed DEFs are those of the recorded
layouts).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - ``rxb_port`` (release 1.3)
     - ``rxb_top`` (release 1.3)
   * - worst setup (func, SS)
     - +53.0 ps (+44.8)
     - +88.1 ps (+104.9)
   * - worst hold (FF)
     - +6.0 ps (+6.0)
     - +4.2 ps (+3.3)
   * - power (TT, workload)
     - 8.77 mW (8.69); 9.25 mW on d1bebdb without the packer's clock gates
     - not renewed
   * - synthesized cells, cell area
     - 28,097 (27,804), 5,576.7 um2 (5,536.7)
     - 17,647, 8,448.6 um2 (7,742.8)
   * - timed and excepted ends
     - 16,403 and 13,797 (16,367, 13,761)
     - not renewed

The first release run
---------------------

``release-1.4-first`` built d05d61f from 10:07 to 13:41 (3 h 34 min) and
ended before the machine's stop, which an earlier note of this record had
taken to have ended it; its log was read only afterwards. ``make signoff``
failed on one own check, and ``make handoff`` passed::

    SIGNOFF PASS rxb_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN rxb_top (not signed off): 29 passed; open: sdc; not applicable: frozen, antenna, rebuilt, faults
    clk_x_insertion_delay_ps                    598.9  <= 595         FAIL
    failed: clocks-rxb_top-SS

Both record checks passed (20 of 20), the top's DRC deck passed in
10,402 s, and the ten flat timing runs passed. The mutant checks caught 28
of 30 and 19 of 20 at the partition and 26 of 30 (86.7%) and 19 of 20 at
the top, with the bench of d05d61f. Used memory peaked at 45,173 MiB of
48,330 with no swap, while a sign-off run of the bench's mutants ran
beside the top's sign-off.

The second release run
----------------------

``release-1.4`` built 80cff21 on a clean checkout from 17:46 to 22:02 on
2026-12-23, with ``make signoff THREADS=8`` and ``make handoff``. It
signed off the partition, left the top OPEN on the sdc row alone with the
record check passed at both levels, and failed the project's clock
report::

    SIGNOFF PASS rxb_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN rxb_top (not signed off): 29 passed; open: sdc; not applicable: frozen, antenna, rebuilt, faults
    clk_x_insertion_delay_ps                    608.7  <= 595         FAIL
    failed: clocks-rxb_top-SS

It rebuilt both levels byte for byte (the routed DEFs of both have the MD5
sums of the recorded layout) and gave these figures, release 1.3's in
brackets:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``rxb_port``
     - ``rxb_top``
   * - sign-off
     - PASS, 28 passed
     - OPEN on sdc alone, 29 passed
   * - worst setup, hold (sign-off)
     - +53.0 ps, +6.0 ps (+44.8, +6.0)
     - +86.7 ps, +1.5 ps (+104.9, +3.3)
   * - power, TT, workload
     - 8.77 mW (8.69)
     - 264.9 mW (261.9), 222.4 mW in the SRAMs
   * - IR drop
     - 0.297% (0.270%)
     - 0.624% (0.531%)
   * - mutants
     - 29 of 30, 20 of 20 (29, 20)
     - 28 of 30, 20 of 20 (29, 20); survivors 10 and 17
   * - DRC
     - 0
     - 0, deck in 11,811 s (10,402 s for d05d61f)

The sdc row's items read a -min of up to +0.2194 ns on ``fill_data`` and
+0.2225 ns on ``hit_data``, the partition's clk_f and clk_s latency at SS,
and up to +0.044 ns in shift mode.

Flat timing on the sign-off's extraction met setup and hold in every mode
at SS and FF: setup +45.4 ps (func SS), hold +1.5 ps (func and capture FF),
+4.5 ps in shift (FF). The clock report failed one item:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure, SS
     - ``release-1.4``
     - on the flow's extraction of f6e0dfd
   * - clk_x insertion (limit 595 ps)
     - **608.7 ps**, ``u_port4/u_entry_table.rank[39][0]``
     - 580.4 ps
   * - clk_s and clk_f insertion (limit 714 ps)
     - 606.3 and 605.5 ps
     - 575.5 and 575.2 ps
   * - skew clk_x / clk_s / clk_f
     - 90.5 / 56.9 / 64.4 ps
     - 83.8 / 50.5 / 57.8 ps
   * - crossing registers, worst skew
     - 11.1 ps
     - 10.5 ps

The partitions' clock pins, as the report's gate sets give them, show
where the delay grew. The partition's own clk_x tree is unchanged (219.3 ps
in the views, 218.9 for d05d61f), but the trunk reaches the east half
later:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - clk_x at the pin, SS
     - d05d61f (sign-off)
     - 80cff21 (sign-off)
     - f6e0dfd (flow)
   * - ``u_port0`` to ``u_port3``
     - 324.2 to 336.0 ps
     - 327.2 to 335.9 ps
     - 303.3 to 315.7 ps
   * - ``u_port4``, ``u_port5``
     - 339.3, 335.7 ps
     - 375.2, 372.7 ps
     - 345.0, 342.8 ps
   * - ``u_port6``, ``u_port7``
     - 325.0, 324.3 ps
     - 353.5, 351.6 ps
     - 328.8, 328.0 ps

The first layout of 62cd7da, built before the bound on the reset pins,
read 558.0 ps on the flow's extraction; the trunk's branches to the east
half grew with the top's placement of f6e0dfd. The 28 ps between the
sign-off's column and the flow's compare two layouts: on the flow's
extraction of 80cff21 itself the trunk reached ``u_port4`` at 369.1 ps,
6.1 ps under the sign-off's reading. Why the branches grew is given in
section The clock trunk's spacing.

Own checks of the second run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran every project check after the sign-off. Every one
passed except the clock report above: the ten flat timing runs,
``check-layout`` (starting utilization 52.86%, channels 11.772 um),
``sim-checks`` (scan shift through the partition's chains of 5,525, 310 and
1,059 flops and the top's of 49,664, 2,480 and 8,472; four-state with 6 and
56 control outputs known for 300 cycles after reset; each bad input
failing as it must), ``check-exceptions``, ``check-deselected`` (every
item of both levels in both modes), ``check-port-budgets`` and
``mutant-proofs``. ``make handoff`` then passed, with the abstract check
met::

    rxb_port    sign-off PASS, on 32 inputs that match the files and the commit; run release-1.4
    rxb_top     sign-off OPEN, on 36 inputs that match the files and the commit; run release-1.4
    abstract    PASS, every item met (abstract.txt)

Hold cells, counted by ``make hold-buffers`` on the same routed DEFs:
partition 1,481 (115.8 um2; 1,749 in release 1.3), top 8,086 (615.0 um2;
7,981), 4,037 of them on ``fill_data`` and 1,973 on ``hit_data``, 40.3%
fewer than release 1.1's 13,541 against the 70% aimed at. The partition's
``port-eqcheck`` on the same netlist passed ("rxb_port netlist equals the
RTL"). Neither is run by ``make signoff``.

Time and memory of the second run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` took 4 h 15 min of wall time at 8 threads (17:46 to
22:02) and ended with exit 2 for the failed clock report; the top's DRC
deck took 11,811 s. The machine had 48,330 MiB of memory and no swap. Used
memory, sampled every 15 s, peaked at 41,586 MiB during the top's
sign-off, 14.0% free against the 10% required; nothing else ran beside it.

The release run
---------------

``release-1.4-3`` built c2b418b from 00:56 to 04:43 (``make signoff``, 3 h
47 min at 8 threads, exit 0) and ran ``make handoff`` after it (exit 0).
Both levels were rebuilt byte for byte from the empty build tree: the
routed DEFs have the MD5 sums of the layouts built for the records
(``9_finish.def`` 2d7315c1..., ``11_finish.def`` 759a01e6...).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``rxb_port`` (release 1.3)
     - ``rxb_top`` (release 1.3)
   * - sign-off
     - PASS, 28 passed
     - OPEN on sdc alone, 29 passed
   * - worst setup, hold (sign-off)
     - +53.0 ps, +6.0 ps (+44.8, +6.0)
     - +88.1 ps, +4.2 ps (+104.9, +3.3)
   * - power, TT, workload
     - 8.77 mW (8.69)
     - 265.6 mW (261.9)
   * - IR drop, VDD
     - 0.297% (0.270%)
     - 0.637% (0.531%)
   * - coverage, lines and branches
     - 100%
     - 100%
   * - mutants, all and control
     - 29 of 30, 20 of 20 (29, 20); survivor 0
     - 28 of 30, 19 of 20 (29, 20); survivors 10, 17 and 93
   * - DRC
     - 0
     - 0, deck in 10,593 s (11,811 s on 80cff21)

The sdc row's items read a -min of up to +0.2194 ns on ``fill_data`` and
+0.2225 ns on ``hit_data``, the partition's clk_f and clk_s latency at SS,
and up to +0.020 ns in shift mode (+0.044 ns on 80cff21). The top's
control draw holds survivor 93, the packer's output fields loading on every
advance, which release 1.3's draw did not hold and the second release run
did not report; ``mutant-proofs`` proves it equal to the RTL at the
packer's pins (``tests/mutants/top_93_survivor.diff``) and its control
different. The sign-off did not try the survivors for differences that no
output uses ("the design is too large"). Survivor 17 has no proof (section
Testbench).

Flat timing on the sign-off's extraction met setup and hold in every mode
at SS and FF: setup +45.4 ps (func SS, in a partition), hold +3.9 ps (func
and capture FF), +7.7 ps in shift (FF). The clock report passed every
item:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure, SS
     - ``release-1.4-3``
     - ``release-1.3``
   * - clk_x insertion (limit 595 ps)
     - 571.0 ps
     - 585.0 ps
   * - clk_s and clk_f insertion (limit 714 ps)
     - 562.4 and 561.7 ps
     - 545.3 and 585.0 ps
   * - skew clk_x / clk_s / clk_f (limit 100 ps)
     - 64.9 / 23.3 / 30.8 ps
     - 76.5 / 30.0 / 35.3 ps
   * - crossing registers, worst skew
     - 11.1 ps
     - 37.4 ps
   * - a partition's three clock pins (limit 10 ps)
     - 7.7 ps (4.6 ps at FF)
     - 8.8 ps (4.9 ps at FF)
   * - clk_x at the partitions' pins
     - 317.0 to 331.4 ps
     -
   * - SRAM clocks ahead of their writers
     - 58.0 to 123.3 ps
     - 68.2 to 134.0 ps

Own checks
~~~~~~~~~~

``make signoff`` ran every project check after the sign-off, and every one
passed: the ten flat timing runs and the four clock reports,
``check-layout`` (SLVT 2.31% partition, 0.17% top, 1.91% flat; starting
utilization 52.86%; channels 11.772 um; IR summed 0.934% VDD and 0.785%
VSS), ``sim-checks`` (scan shift through the partition's chains of 5,525,
310 and 1,059 flops and the top's of 49,664, 2,480 and 8,472; four-state
with 6 and 56 control outputs known for 300 cycles after reset; each bad
input failing as it must), ``check-exceptions`` (6,894 of 6,894 and 5,464
of 5,464 scan flops take their select from ``scan_en`` through buffers;
the reset synchronizer proved by k-induction), ``check-deselected``
(partition 6,894 SI checks in func and 6,891 D checks in shift, top 5,472
and 12,237, nothing else removed), ``check-port-budgets`` and
``mutant-proofs`` (``top_10``, ``top_93`` and ``port_0`` equal to the RTL at
their unit's pins, their controls different). ``make handoff`` then passed,
with the abstract check met (1,207 pin names, 1,231 pin shapes)::

    rxb_port    sign-off PASS, on 32 inputs that match the files and the commit; run release-1.4-3
    rxb_top     sign-off OPEN, on 36 inputs that match the files and the commit; run release-1.4-3
    abstract    PASS, every item met (abstract.txt)

Hold cells, counted by ``make hold-buffers`` on the same routed DEFs after
the run: partition 1,481 (115.8 um2; 1,749 in release 1.3), top 8,029
(611.8 um2; 7,981), 4,026 of them on ``fill_data`` and 1,971 on
``hit_data``, 40.7% fewer than release 1.1's 13,541 against the 70% aimed
at. Standard cells: partition 33,066, top 62,413. ``make hold-buffers`` is
not run by ``make signoff``.

Time and memory
~~~~~~~~~~~~~~~

The top's sign-off took 2 h 57 min (01:28 to 04:25), its DRC deck 10,593 s.
The machine had 48,330 MiB of memory and no swap. Used memory, sampled
every 10 s, peaked at 36,810 MiB during the top's sign-off, 23.8% free
against the 10% required; nothing else ran beside it.

Not run
-------

``make ci`` on the release commit took 27 min 52 s on a clean clone, more
than release 1.3's 23 minutes; section CI time gives the change made after
the release and its times. Releases
1.0 to 1.3 build from their own commits; this work removed no file that
they use. No ECO or metal change script is left over: every repair is a
stage of both levels' flows.

CI time
-------

CI is not part of the release build, and its order was changed after the
release. All times below are of ``.ci/run`` on a clean clone from an empty
HOME, with nothing else running on the machine, unless said otherwise.

======== ============================================================ ===========
commit   order                                                        time
======== ============================================================ ===========
c2b418b  the top's mutant check beside its bench and coverage, the    27 min 52 s
         top's early run after the partition's layout
034a855  as c2b418b, the top's early run beside the partition's       27 min 44 s
         layout
0dc38e7  as 034a855 (CI on landing)                                   1,352 s
371a7db  the two longest runs first, every other run at a lower       24 min 42 s
         priority on 5 threads, the top's mutants on 10 threads
cb7e5e6  as 371a7db, the other runs on 3 threads each                 21 min 18 s
cb7e5e6  the same commit again                                        19 min 5 s
7870f55  as cb7e5e6, a comment and the documents changed              19 min 27 s
======== ============================================================ ===========

Two runs wait on one core for most of their time: the top's mutant check,
whose model for the mutants' proofs took 16.6, 16.3, 15.3, 13.5 and 13.8
minutes in the runs of 034a855, 371a7db, cb7e5e6 (twice) and 7870f55, and
the top's early run, whose constraint audit in shift mode took 23.8, 21.5,
18.9, 13.7 and 13.9 minutes. Alone on an idle machine, repeated from its command file of the
034a855 run, the audit took 13 min 0 s with a peak of 616 MiB. Priority
did not help it: with the other runs at a lower priority on 5 threads it
still took 21.5 minutes, and with them on 3 threads 18.9, 13.7 and 13.9, which
points to the machine's memory rather than its cores as what they share.
The partition's function run, the longest of the others, ended at 739 and
746 s on 3 threads.

The two rows of cb7e5e6 differ by 2 min 13 s with nothing else changed, so
a figure within about two minutes of another does not rank them. CI keeps
1.7 to 3.9 minutes of the 23 minutes in hand, and the top's mutant check
(1,231, 1,125 and 1,150 s in the last three rows) sets its floor.

