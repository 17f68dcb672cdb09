Pintail-RXB specification
=========================

Pintail-RXB is the reply scheduler and read-return crossbar of one
memory-side cluster of a data-center GPU. It takes read replies, write
acknowledgements and DRAM fills from eight L2 slices on its south edge, packs
partial replies into 32-byte sectors, stores them in SRAM banks and returns
them to eight core clusters on its north edge as pairs of 128-bit beats. The
GPU carries twelve of these blocks, one per eight L2 slices. The block runs at
850 MHz in ASAP7.

The ports, packet formats, registers and the outcome of every conflict are in
the interface document (Pintail-RXB interface). This document gives the
structure that produces them, its clocking, its sizes and its floorplan.

Structure
---------

The block is built as two levels. Eight copies of the hardened partition
``rxb_port`` (``u_port0`` to ``u_port7``, port 0 at the west) each serve one
slice. The top ``rxb_top`` holds the 24 SRAMs, the read registers, the
crossbar, the credit return and the clock generator.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - unit
     - job
     - clock
   * - ``rxb_hit_in``
     - hit capture at the pins, crossing into clk_x, configuration
       registers, ``hit_ready``, reset sequencing of the partition
     - clk_s, clk_x
   * - ``rxb_fill_in``
     - fill buffer of two fills, crossing into clk_x, ``fill_credit``
     - clk_f, clk_x
   * - ``rxb_packer``
     - ``OPEN_SECTORS`` open sectors, merge, close, bypass of full sectors,
       fills and acknowledgements, arrival order at the output, tag byte of
       partial sectors
     - clk_x
   * - ``rxb_entry_table``
     - 128 entries in flops, free list per bank, ranks, age stamps,
       in-flight state, write steering
     - clk_x
   * - ``rxb_pick``
     - two-cycle pick: eligibility with credit bypass, 128 to 16 group
       winners, 16 to 1, turnaround bubble, per-cluster counts
     - clk_x
   * - ``rxb_bank_if``
     - write and read request registers at the north edge, input registers
       for the allocator's answers and for credits
     - clk_x
   * - ``rxb_clkgen``
     - scan clock mux, divider phase counter, one matched set of three clock
       gates per partition
     - clk_x
   * - ``rxb_bank``
     - two data banks and one header bank of a port behind wrappers, address
       steering, read register
     - clk_x
   * - ``rxb_xbar``
     - one least-recently-granted allocator per cluster, 8 x 8 beat
       crossbar, egress registers
     - clk_x
   * - ``rxb_credit_ret``
     - credit registers at the north pins, decode to each partition
     - clk_x
   * - ``rxb_reset_sync``
     - two-register reset synchronizer, used at both levels
     - any

SRAMs, clock gates, the clock mux and synchronizers are instantiated only
through wrappers (``rxb_sram_64x256``, ``rxb_rf_128x64``, ``rxb_clock_gate``,
``rxb_clock_mux``, ``rxb_reset_sync``), so that the kit's cells appear in
those files alone.

Pipeline
--------

The path of a full-sector hit without contention, with clk_x edges counted
from the clk_s edge that takes the hit:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - clk_x edge
     - step
   * - 0
     - hit taken into the capture register on clk_s
   * - 1
     - moved into clk_x
   * - 2
     - packer decision done; sector in the write stage
   * - 3
     - write request register at the north edge (``wr_valid``)
   * - 4
     - SRAM write; entry eligible from this edge
   * - 6 or 7
     - end of the pick slot ``P`` (``rd_valid``)
   * - P+1
     - SRAM read
   * - P+2
     - read register
   * - P+3
     - allocator answer registered; beat 0 in the crossbar register
   * - P+4, P+5
     - beats 0 and 1 launched from the egress registers

A full sector's last beat leaves 11 or 12 clk_x cycles after the hit is taken,
against the 15 allowed. A credit is registered at the north pins at edge
``C``, reaches the partition's input register at ``C+1`` and is counted by a
slot that ends at ``C+3`` or ``C+4``, against 5 allowed. The testbench
measures it at the pins as the first beat's launch edge minus 4, minus ``C``.

Peak return is eight ports times 32 bytes per two cycles at 850 MHz, 108.8
GB/s. The sustained workload sends full sectors spread so that in each slot the
eight ports address eight different clusters, and must reach 108.5 GB/s over
its steady part.

Partition inside
----------------

The partition splits into an ingress side (``rxb_hit_in``, ``rxb_fill_in``,
``rxb_packer``) and a store side (``rxb_entry_table``, ``rxb_pick``,
``rxb_bank_if``). They meet at the sector stream, in clk_x:

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - signal
     - width
     - meaning
   * - ``sec_valid``
     - 1
     - a closed item is offered
   * - ``sec_ready``
     - 1
     - from a register of the store side: an offered item is taken in this
       cycle
   * - ``sec_data``
     - 256
     - data as returned, tag byte included
   * - ``sec_mask``
     - 32
     - byte mask (all ones for a full sector, 0 for an acknowledgement)
   * - ``sec_cluster``
     - 3
     - destination cluster
   * - ``sec_tag``
     - 11
     - tag
   * - ``sec_full``
     - 1
     - full read sector
   * - ``sec_ack``
     - 1
     - write acknowledgement

The ingress side also gives the store side the configuration
(``cfg_credit_limit`` as 8 x 4 bits, ``cfg_age_threshold``,
``cfg_open_timeout`` to the packer) and the internal clk_x reset
``x_rst``. ``sec_ready`` is low whenever the store side cannot take an item in
that cycle, and the packer then holds its output; the hit path backs up into
``hit_ready``.

The packer gives its output to the items at it in the order in which they
arrived (Pintail-RXB interface, section Packer). At most two hits wait ahead of it,
one in the reply register and one in the capture register, so each fill in
the buffer counts in two bits the hits that arrived no later than it and have
not yet left, and each timed-out sector counts both those hits and the fills
ahead of it. An item goes ahead of the reply once its count of hits is zero.
The head fill's order reaches the packer from a clk_x register, so that the
enables of the open sectors' registers hold no term of clk_s or clk_f and
synthesis keeps their clock gates. The order costs 18 registers in
``rxb_top``'s partition.

Write steering: the entry table keeps the lowest free row of each bank ready
in registers. In a cycle in which the pick reads a data bank, a sector goes to
the other bank, and waits if that bank is full. An acknowledgement may use a
row of either bank. The entry becomes eligible when its SRAM write has
happened.

The pick's first cycle forms, for each entry, a key of ``{not aged, kind
differs from the last sent, rank}`` (aged entries use ``{0, 0, rank}``) and
reduces the 128 eligible keys to 16 group winners in registers. The second
cycle reduces them to one, applies the bubble and loads the read request
register. The per-cluster counts, the in-flight bits and the last kind are
updated at the end of the slot.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 24 24 24

   * - clock
     - period
     - setup / hold uncertainty
     - insertion delay limit
     - source
   * - clk_x
     - 1.176 ns
     - 35.3 ps / 8 ps
     - 595 ps
     - pin, from the fabric PLL
   * - clk_s
     - 2.352 ns
     - 70.6 ps / 8 ps
     - 714 ps
     - clock gate, every second clk_x edge
   * - clk_f
     - 4.704 ns
     - 141.2 ps / 8 ps
     - 714 ps
     - clock gate, every fourth clk_x edge
   * - scan_clk
     - 10 ns
     - 300 ps / 8 ps
     -
     - pin, shift only

``rxb_clkgen`` passes clk_x, or scan_clk when ``test_mode`` is high, through
one mux and then to eight matched sets of three identical clock gates, one set
at the clock pins of each partition. The clk_x gate is always enabled; the
clk_s and clk_f gates take their enables from registered copies of the phase
counter next to them. All three clocks of a partition therefore leave through
the same cell type from the same root, and the divider adds no skew at the
crossing registers. In the constraints clk_s and clk_f are generated clocks on
the gate outputs, with edges 1, 2, 5 and 1, 2, 9 of clk_x.

The crossings between clk_s or clk_f and clk_x are synchronous and timed on
plain registers. No multicycle path is used.

Clock trees. Each partition's three trees start at its clock pins in the
middle of the north edge and are built from RVT buffers (BUFx8 to BUFx24) to
about 200 to 220 ps at SS. At the top the trunk is built by design: from the
clk_x pin and the clock mux at the junction of the pin's channel and the
clock channel, a binary trunk of SLVT buffers along the clock channel reaches
one tap per partition through the same number of cells and the same length
of wire. Each tap drives the partition's gate set, whose three gates share
that net and reach the pins through equal drivers, so the three pins leave
within 10 ps of each other, which the partition's constraints carry as
inter-clock uncertainty on its crossing paths. Copies of the top's gate at
the taps carry the top's registers, and delay buffers bring them to the
partitions' registers.

The SRAM clocks branch from the partition's clk_x gate output as planned,
through a buffer of their own, and are not brought into the balance: they
come ahead of the partition registers that write them by about 100 to 125 ps
for the data banks and 60 ps for the header bank, which is more than the
60 ps planned. The lead costs the write paths setup that they have to spare
and saves hold buffers on the SRAM inputs (209 at the top against 314 when
the SRAM clocks came level with their writers).

Resets
------

``rst_x_n`` is synchronized once in the top. The request passes one register
stage in the top to every partition, whose input register takes it, so that
every partition releases clk_x in the same cycle and starts its slot counter
with the same phase. ``rst_s_n`` and ``rst_f_n`` are synchronized in each
partition on clk_s and clk_f. Reset state crosses between the related clocks
on timed paths.

In the partition, a reset request first closes ``hit_ready`` (and holds back
new fill credits); the internal reset of clk_s or clk_x is asserted only after
a clk_s edge at which ``hit_ready`` was low. The fill buffer and its pointers
are reset by the clk_f reset alone. The top's clk_x registers take the top's
synchronized reset directly.

Every register that is scanned has a synchronous reset, because the kit's
scan flip-flops have none. Registers without a reset hold data only, behind a
valid bit that has one.

Timing exceptions
-----------------

Each level is timed in functional mode (``func``) and in scan shift
(``shift``), from its own constraints in ``constraints/``. The table gives
every case analysis and path exception in them. Clock definitions,
uncertainties, derates and port budgets are not exceptions and are left
out. Neither level has a multicycle path or a clock group, because every
crossing between clk_x, clk_s and clk_f is timed as a synchronous path.

For a false path whose start and end are in one clock, the last column names
the proof or the testbench assertion that covers it, or says that there is
none. The make targets named there read the routed netlists, and
``check-exceptions`` runs them all. Sign-off figures are those of release 1.0
(``release-1.0``, commit 6f7fdca).

.. list-table::
   :header-rows: 1
   :widths: 11 9 22 30 28

   * - level
     - mode
     - exception
     - reason
     - covered by
   * - ``rxb_port``
     - func
     - ``set_case_analysis 0`` on ``test_mode`` and ``scan_en``
     - The inner clock gates take their functional enables and every scan
       flop its functional input.
     - The shift mode times the other value. The testbench holds both pins
       at 0 in every run.
   * - ``rxb_port``
     - shift
     - ``set_case_analysis 1`` on ``test_mode`` and ``scan_en``
     - Every inner clock gate is open and the chains are selected while they
       shift.
     - The scan shift simulation of the sign-off netlist (``sim-scan-port``).
   * - ``rxb_port``
     - both
     - ``set_max_delay 600 -ignore_clock_latency -from {rst_s_n rst_f_n}``
     - The raw reset pins enter two-register synchronizers (``rst_s_n`` on
       clk_s, ``rst_f_n`` on clk_f and on clk_x, where a second synchronizer
       closes ``fill_credit`` early). The first stage may go metastable by
       design, so the wire to it is bounded in length instead of timed to an
       edge.
     - The sign-off's crossing check finds both pins entering
       ``rxb_reset_sync`` only (3 crossings, functional mode).
   * - ``rxb_port``
     - both
     - ``set_false_path -hold -from {rst_s_n rst_f_n}``
     - As above. A hold check on an asynchronous input to a synchronizer
       judges nothing. The path lies in one clock for ``rst_s_n`` to clk_s
       and ``rst_f_n`` to clk_f in functional mode, and for both pins in
       shift mode.
     - ``check-reset-exception``. On the routed partition each pin reaches
       only the D pins of its synchronizers' first stages, through buffers
       and inverters. The scan enable reaches each first stage's SE without
       inversion, so D is deselected in shift mode, and each first stage
       feeds only its second stage and, through SI, its chain. A proof by
       induction on ``rxb_reset_sync`` shows that when the first stage takes
       either level at the edge where the pin changes, the output changes
       exactly once, at the second or third edge after the pin. The proof
       assumes that the pin holds each level for at least three edges of the
       synchronizer's clock and that a metastable first stage resolves
       within one period.
   * - ``rxb_top``
     - func
     - ``set_case_analysis 0`` on ``test_mode`` and ``scan_en``
     - ``test_mode`` selects clk_x at the clock mux and closes the clock gates'
       test enables, and ``scan_en`` deselects the chains.
     - The shift mode times the other value. The testbench holds both pins
       at 0 in every run.
   * - ``rxb_top``
     - func
     - ``set_case_analysis 0`` on ``scan_clk``
     - scan_clk idles low while clk_x runs, and the mux never passes it then.
     - Not a path exception. The chip must hold scan_clk low outside test.
   * - ``rxb_top``
     - both
     - ``set_case_analysis 0`` on ``u_port*/wr_header[48]`` to ``[63]``
       (128 pins)
     - The interface holds these bits at 0, and the partition's timing view
       has no arc that says so.
     - The partition's sign-off finds the 16 outputs constant (structure
       check, listed as allowed) and proves the netlist equal to the RTL.
   * - ``rxb_top``
     - shift
     - ``set_case_analysis 1`` on ``test_mode`` and ``scan_en``
     - test_mode selects scan_clk at the mux and opens every clock gate, and
       the chains are selected while they shift.
     - The scan shift simulation of the sign-off netlists
       (``sim-scan-top``).
   * - ``rxb_top``
     - shift
     - ``set_case_analysis 0`` on ``clk_x``
     - clk_x idles low while the chains shift, and the mux never passes it
       then.
     - Not a path exception. The tester must hold clk_x low while it shifts.
   * - ``rxb_top``
     - func
     - ``set_false_path -to [get_ports {scan_out[*]}]``
     - The chains end in port 7 at the east end, and ``scan_out`` leaves at
       the west edge about 1,100 um away, which no clk_x cycle covers. Only
       the tester reads ``scan_out``, and only while the chains shift. The
       paths lie in one clock: ``scan_out[0]`` from the top's last clk_x
       chain register, ``scan_out[1]`` and ``[2]`` from partition 7's clk_s
       and clk_f chains, each against an output delay on its own clock.
     - ``check-scan-out-exception``. On the routed top each ``scan_out``
       bit is driven through buffers only from the end of its chain (the
       top's last clk_x chain register, and partition 7's ``scan_out[1]``
       and ``[2]``), and nothing in the top reads it, so the cut removes only
       the chain's tail to the pin. That no reader outside the block samples
       ``scan_out`` in functional mode rests on the interface, which defines
       it on scan_clk alone, and is not checked. Shift mode times the same
       paths at the scan_clk period, and the top's sign-off passed setup and
       hold in shift mode at SS, TT and FF. The scan shift simulation
       flushes every chain to ``scan_out``.
   * - ``rxb_top``
     - both
     - ``set_max_delay 1176 -ignore_clock_latency -from {rst_x_n rst_s_n
       rst_f_n}``
     - Each raw reset pin enters two-register synchronizers of its own
       domain, at the top (``u_reset_sync`` for clk_x, ``u_clkgen.u_sync_s``
       and ``u_sync_f`` on clk_x for the divider) and in every partition. The
       wire is bounded to one clk_x cycle.
     - The top's sign-off crossing check (4 of 4 items, 19 crossings in
       functional mode, 16 of them into the partitions, which the partition's
       own check covers).
   * - ``rxb_top``
     - both
     - ``set_false_path -hold -from {rst_x_n rst_s_n rst_f_n}``
     - As above. The paths into the top's synchronizers lie in clk_x in
       functional mode, and every path lies in scan_clk in shift mode.
     - ``check-reset-exception``, as for the partition. On the routed top
       each pin reaches only the first stage of its top synchronizer and the
       same pin of all eight partitions, behind which the partition's run
       looks.
   * - ``rxb_port``
     - func
     - ``set_false_path -to`` the SI pin of every scan flop
       (``rxb_port.func.deselected.sdc``)
     - ``scan_en`` is 0, so every scan flop takes D. The kit's scan flop
       gives SI a setup and a hold check without a condition beside those
       under SE, and the timer keeps them under any case analysis, so the
       chains would be timed, and padded, as functional paths.
     - ``check-scan-select-port`` proves on the routed netlist that every scan
       flop's SE is driven from ``scan_en`` through buffers only, so SI
       cannot reach Q in this mode. ``check-deselected`` lists every check
       that the cut removes, at SS and FF, and finds only these SI pins.
       Shift mode times the chains.
   * - ``rxb_port``
     - shift
     - ``set_false_path -to`` the D pin of every scan flop but the first
       stages of the reset synchronizers (``rxb_port.shift.deselected.sdc``)
     - ``scan_en`` is 1, so every scan flop takes SI, and the check on D
       without a condition would time the functional paths on scan_clk. The
       first stages keep the reset pins' length bound.
     - As above, with the D pins. The capture cycle, which takes D on
       scan_clk, is covered as the integration notes say (section Scan).
   * - ``rxb_top``
     - func
     - ``set_false_path -to`` the SI pin of every scan flop of the top and
       the partitions' ``scan_in[0]`` pins (``rxb_top.func.deselected.sdc``)
     - As for the partition. Behind each partition's ``scan_in`` pins lie
       only the SI pins of its chains' first flops. ``scan_in[1]`` and
       ``scan_in[2]`` stay timed: they link the partitions' clk_s and clk_f
       chains, the only paths inside those clocks that the top's sign-off
       sees, and its exception audit takes a clock with all of them cut for
       an idle clock.
     - ``check-scan-select-top`` on the routed top, for the top's flops and
       the partitions' ``scan_en`` pins, and ``check-scan-select-port`` on
       the partition for what its ``scan_in`` pins reach. ``check-deselected``, as for the partition.
   * - ``rxb_top``
     - shift
     - ``set_false_path -to`` the D pin of every scan flop of the top but
       the reset synchronizers' first stages, and the partitions'
       data-only input pins (``hit_data``, ``hit_mask``, ``hit_header``,
       ``fill_header``, ``fill_data``, ``xb_valid``, ``xb_grant``,
       ``xb_entry``, ``crd_in``, ``rst_x_req``) (``rxb_top.shift.deselected.sdc``)
     - As for the partition. The partition pins listed reach only D pins of
       its scan flops. ``hit_valid`` and ``fill_valid`` also reach the
       enables of clock gates and stay timed.
     - As above, with the D pins and the data-only pins.

The sign-off's exception check passed on both levels in ``scan-record``
and ``scan-record-2``: 10 exceptions on the partition and 17 on the top,
each with its reason and each matching a path (8 and 13 in ``release-1.0``
and ``release-1.1``, before the deselection files). It leaves the false
paths inside one clock of the deselection files to the project's proofs
(``check-scan-select-port``, ``check-scan-select-top``,
``check-deselected``).

The layout flow lifts the case analysis on the free test pins (``scan_en``,
and ``test_mode`` at the partition) for its own repair steps, so that the
scan enable gets a buffer tree and the shift paths get hold repair. The
constraints that sign-off reads and the hand-off carries keep it.

Hold is padded with the kit's RVT delay cells (HB1xp67 to HB4xp67), which
no other step may take, and only at ends that miss the margin. The margins
cover how far hold moves from the estimates that a repair works on to the
routed layout, and what sign-off and flat timing read below the flow: 10 ps
before routing and 8 ps on the routed partition, 8 ps and 6 ps at the top,
and 16 ps for the top's shift round, where flat timing reads the ingress
registers 9.1 ps under the partition's view. The top repairs at FF first and
at SS only where hold still fails on the routed layout. The partition
repairs both corners together, because its input ports need more delay at
SS than at FF. For its cluster outputs the top's hold rounds add the
partitions' mean clock arrival as a second reference, since flat timing
takes their budget there and not at the top's own registers
(``runs/hold-repair.rst``).

Sizes and floorplan
-------------------

The figures below come from the trial netlist at ``OPEN_SECTORS = 2`` (run
records in ``runs/``). Synthesis counts are at the slow corner, before scan
replacement.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - item
     - planned
     - ``rxb_port``
     - ``rxb_top``
   * - cells after synthesis
     - 22,000 / 18,000
     - 27,433
     - 17,635
   * - registers
     - 6,400
     - 6,875
     - 5,464
   * - cell area after synthesis
     - 3,600 um2
     - 4,318 um2
     - 29,615 um2 with macros
   * - instances placed
     -
     - 31,589
     - 73,491 (21,469 taps)
   * - die
     - 118 x 59 / 1,064 x 186 um
     - 139.86 x 69.93 um
     - 1,225.48 x 196.02 um

``OPEN_SECTORS`` was set from the first synthesis, which gave 27,433 cells at
2 open sectors, 29,812 at 4 and 31,485 at 6. Two comes nearest the planned
22,000. The partition is still about a quarter above the plan, because the
exact arrival ranks of the 128 entries cost about 4,100 cells and the age
stamps about 2,600, and synthesis adds 1,100 clock gates. Only the packing
rate of partial replies depends on the setting.

Partition outline. Starting utilization is the standard-cell area after scan
replacement, taps included, over the core area at the floorplan: 4,318 um2 of
cells, 501 um2 more for the scan twins and 33 um2 of taps give 4,852 um2, so a
52% start needs a core of 9,332 um2. Twice as wide as tall, on 0.27 um rows,
that is a core of 137.70 x 67.77 um (251 rows) and, with a 1.08 um margin, a
die of 139.86 x 69.93 um. The hit and fill pins (836) lie on M5 along the
south edge in slice bit order, 0.16 um apart on average. The bank, crossbar
and credit pins lie on M5 in the middle 60% of the north edge around the three
clock pins, and the test and reset pins on M4 at the west edge. Routing uses
M1 to M6, with the supply pins on the M6 straps.

Top outline. The eight partitions stand in one row 11.77 um apart, with
12.10 um at each end, so the die is 2 x 12.10 + 7 x 151.63 + 139.86 = 1,225.48
um wide. Each port's column of SRAMs (two data banks of 33.25 um facing each
other across a 20.16 um pin channel, then 16.20 um and the 8.36 um header
bank) is 111.22 um wide and stands over its partition. The gap before the
header bank gives the router room to turn the bank's pins, which sit on every
third M4 track of its west edge, up to M5. The height is 8.64 um of
port-buffer strip, 69.93 um of partition, a 12.15 um channel for the clock
trunk and the credit return, the SRAM row of 46.80 um with its halos, and a
54.13 um logic strip, sized for the 1,184 beat bits that run to the crossbar
in the middle at 60% of the M4 and M6 tracks: 196.02 um in all. The strip is
a multiple of 2.16 um, the common multiple of the row height and the M4
pitch, so that the partitions' west pins on M4 lie on the top's tracks. The
die is about 15% wider than planned, because the partition is larger.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - budget
     - limit
     - plan
     - measured
   * - insertion delay, clk_x
     - 595 ps
     - 370 ps top, 200 ps partition
     - 578.9 ps flat at SS (``release-1.0``), about 300 to 316 ps to the
       partition pins and 218 ps in the partition
   * - hit reply to last beat
     - 15 cycles
     - 11 or 12
     - 12 (``latency`` run)
   * - credit to pick
     - 5 cycles
     - 3 or 4
     - 4 (``latency`` run)
   * - sustained return
     - 108.5 GB/s
     - 108.8 GB/s peak
     - 108.84 GB/s (``workload`` run)
   * - static IR drop
     - 3%
     - 1% partition, 2% top
     - 0.284% partition; 0.686% VDD and 0.514% VSS at the top
       (``release-1.0``)

The IR budget is split because the partition's drop adds to the top's at
every cell. The top's analysis takes each partition's own power from its
sign-off workload, and adds 5 mW to each data bank and 2 mW to each header
bank on top of their Liberty power.

RTL freeze
----------

The RTL is frozen as of commit 65540df, whose change to the configuration
write of the hit ingress was the last that the first full pass called for.
The partition outline is fixed with it:

.. list-table::
   :header-rows: 1
   :widths: 40 30

   * - item
     - value
   * - die
     - 139.86 x 69.93 um, 9,780.4 um2
   * - core
     - 137.70 x 67.77 um, 9,331.9 um2
   * - starting utilization
     - 51.99% (target 52%)
   * - aspect
     - 2.000 to 1
   * - routing layers
     - M1 to M6, supply pins on M6

After the freeze an RTL change needs a reason from a report, a review or a
failing test, and its commit names that reason.

Protocol models
---------------

The read return protocol between the partitions, the read registers, the
allocator and the clusters was model-checked before the pick was written, in
two Murphi models in ``model/`` (``make model``, outside CI).

``return_protocol.m`` takes reads, answers, beats and credits as messages that
may be taken in any order, with two ports, two entries each and one credit to
one cluster, and one clk_x reset that the top enters and leaves before the
partitions. An answer for an entry that is not in flight is an error. It checks
that the outstanding count and the cluster's buffer stay within the limit,
that every outstanding credit is accounted for, that no item is delivered
twice, and that there is no deadlock. It explores about 91,000 states in a
second.

``return_pipeline.m`` is the same path cycle by cycle, with two ports on one
slot phase, two entries each, a credit limit of two and one cluster: the
two-cycle pick with the credit bypass, the read at ``P+1``, the read register
at ``P+2``, the answer at ``P+3`` and ``P+4``, the least-recently-granted
allocator, the refusal of a cluster busy with beat 1, and the credit loop
through the pin register. It checks the same limits, that answers match the
entries in flight and that a refused item is refused at most twice with one
rival. It explores about 1.2 million states in 15 seconds, and 1.9 million with
the two ports on opposite phases, where only the limits are checked.

The pipeline model found that the least-recently-granted allocator alone does
not bound a refused item's wait: the port's own younger item for the same
cluster wins alone, and the refused item then meets its rival first at every
replay. The replay rule in the interface's section on reading and replay
closes this, and the ``contend`` run repeats the counterexample. The model also
shows that the bound depends on the shared slot phase.

Both models leave out data, the packer, the banks and the header bank, the
turnaround bubble and aging (which change only which eligible item is picked),
the clk_s and clk_f domains, and more than two ports or one cluster.
