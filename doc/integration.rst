Pintail-RXB integration notes
=============================

Pintail-RXB is placed on the GPU as one hard block, ``rxb_top``, for every
eight L2 slices. It holds eight copies of the hardened partition
``rxb_port``, 24 SRAMs and the return crossbar, and it takes one clock,
clk_x, from the fabric PLL. The divided clocks clk_s and clk_f are made
inside it. The ports and their protocol are given in the interface document
(Pintail-RXB interface), and the structure, clocking and floorplan in the
specification (Pintail-RXB specification). These notes give what the chip
needs to place, clock, reset, supply, time and test the block.

The views described here are those of release 1.4 (commit c2b418b), which
``make handoff`` built after ``make signoff`` on a clean checkout of that
commit (run ``release-1.4-3``). Measured figures are
collected in the table of measured figures at the end, each with its run and
commit, and the text refers to them by name.

Release 1.4 differs from release 1.3 in the packer, which gives its output
to the hits, fills and timed-out sectors at it in the order in which they
arrived (interface, section Packer; ``runs/release-1.4.rst``), and in the
layout of both levels. Release 1.3 mended three faults seen at the ports
(``runs/release-1.3.rst``): a cluster stopped with a credit limit of 0 can
no longer close a port, an entry's age counts its whole wait, and a clk_x
reset no longer cuts an item at a cluster port. The ports, pins,
constraints and outline are those of release 1.2, which timed each scan
flop input only in the mode that selects it and added the capture mode
(section Scan).

Hand-off views
--------------

``make handoff`` copies the views of both levels from a build tree into
``build/handoff`` and writes a manifest. It rebuilds nothing and fails when
an input is missing. ``HANDOFF_FROM`` names the build tree,
``HANDOFF_COMMIT`` the commit that the layouts were built from (whose
constraints are taken), and ``HANDOFF_PORT_RUN`` and ``HANDOFF_TOP_RUN`` the
runs of the run table that they belong to.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - folder
     - contents
   * - ``gds/``
     - ``rxb_port.gds`` and ``rxb_top.gds``. The top's GDS holds the
       partitions' drawn layouts and empty cells for the SRAMs.
   * - ``lef/``
     - ``rxb_port.lef``, the partition's abstract, the same file that the
       top was laid out and signed off with
   * - ``lib/``
     - ``rxb_port_slow.lib``, ``_typical.lib`` and ``_fast.lib``, the
       partition's timing views, each written with one corner loaded
   * - ``netlist/``
     - the sign-off's netlists of both levels, without (``.v``) and with
       (``.pg.v``) supply pins
   * - ``spef/``
     - the sign-off's parasitics of both levels for the slow, typical and
       fast corners
   * - ``sdc/``
     - the constraints of both levels for each mode, each with its
       deselection file (``LEVEL.MODE.deselected.sdc``, to be read after
       the mode's own file; section Scan), the top's capture mode with its
       own, and the partition's latency files that the top's constraints
       read
   * - ``MANIFEST``, ``SHA256SUMS``
     - commit, each level's sign-off verdict, and each file's size, date,
       checksum, source and the step that wrote it
   * - ``abstract.txt``
     - the abstract check of the partition's LEF against its routed DEF and
       GDS

The manifest takes a level's verdict from its sign-off report, and says
whether the report's recorded inputs match the files handed over and the
sources of the commit. A level without a report is marked ``not judged``.
The abstract check compares the LEF's size, pin names, directions, layers
and shapes with the routed DEF, and its outline with the GDS cell. ``make
check-abstract-cases`` shows it failing on a copy of the LEF with ``clk_x``
moved by two M5 tracks and on a missing DEF.
ASAP7 has one set of wire values, so the three SPEF files of a level are the
same file.

The constraints source the sign-off command's helper for ``at_mean_arrival``
(section Port budgets), which is not part of the hand-off. A timer outside
this project needs its own equivalent of that procedure, or the constraints
as written out by a timer that has read them. The top's constraints also
read the partition's latency at the corner in hand. ``PORT_VIEWS`` must name
the folder that holds ``rxb_port_latency_<corner>.tcl``, and the Tcl variable
``timing_corner`` (or ``SIGNOFF_ROLE`` in the environment) must be
``slow``, ``typical`` or ``fast``. Without ``PORT_VIEWS`` the latency is
taken as zero, which is right only for the synthesis netlist, whose
partitions have no clock tree.

Outline and pins
----------------

The partition's outline was fixed with the RTL. The derivation of both
outlines is in the specification, section Sizes and floorplan.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - item
     - ``rxb_top``
     - ``rxb_port``
   * - die
     - 1,225.48 x 196.02 um
     - 139.86 x 69.93 um
   * - routing layers
     - M1 to M7
     - M1 to M6, all of them closed to the top over the whole outline
   * - supply pins
     - M7 straps (section Power)
     - M6 straps (section Power)
   * - placement
     - one per eight L2 slices
     - eight copies ``u_port0`` to ``u_port7``, orientation N, at
       x = 12.096 + 151.632 i um, y = 8.64 um

The partitions stand in one row along the south edge, 11.772 um apart. Each
port's SRAM column stands over its partition, and the logic strip with the
crossbar runs along the north edge.

Top pins
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 48

   * - interface
     - edge
     - layers
     - place
   * - hit and fill ingress of slice ``i`` (``hit_*``, ``fill_*``)
     - south
     - M5, M7
     - straight below the partition pin that each feeds, within the span of
       partition ``i``, alternately on M5 and M7
   * - ``rst_x_n``, ``rst_s_n``, ``clk_x``, ``rst_f_n``, ``div_sync``
     - south
     - M5
     - x = 608.9 to 616.6 um, in that order from the west, in the channel
       between partitions 3 and 4 where the clock trunk starts
   * - cluster port ``c`` (``cl_data``, ``cl_side``, ``crd_valid``,
       ``crd_port``)
     - north
     - M5, M7
     - the middle third of the edge in cluster order, cluster ``c`` within
       x = 408.5 + 51.06 c to 459.6 + 51.06 c um
   * - ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - west
     - M4
     - y = 12.5 to 74.7 um, in that order from the south, level with the
       partition row
   * - ``VDD``, ``VSS``
     - over the die
     - M7
     - section Power

Signal pins are 0.5 um deep from the die edge.

Partition pins
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 10 10 46

   * - interface
     - edge
     - layer
     - place
   * - hit and fill ingress (836 pins)
     - south
     - M5
     - x = 2.1 to 137.8 um in byte lanes, each lane's ``hit_data``,
       ``fill_data`` sector 0 and sector 1 bits side by side, with the
       header, valid, ready and credit pins in the middle
   * - ``wr_data`` and ``wr_header`` lanes 0 to 15, then ``wr_valid``,
       ``wr_entry``, ``wr_data_en``, ``wr_header[63:32]`` and the read
       request
     - north
     - M5
     - x = 28.0 to 68.4 um
   * - ``clk_x``, ``clk_s``, ``clk_f``
     - north
     - M5
     - x = 69.42, 69.95 and 70.43 um
   * - allocator answers, credits, ``rst_x_req``, then write lanes 16 to 31
     - north
     - M5
     - x = 71.5 to 111.8 um
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``rst_s_n``,
       ``rst_f_n``
     - west
     - M4
     - y = 19.2 to 50.7 um, in that order from the south
   * - ``VDD``, ``VSS``
     - over the core
     - M6
     - section Power

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - clock
     - period
     - source
   * - clk_x
     - 1.176 ns
     - top pin, from the fabric PLL
   * - clk_s
     - 2.352 ns
     - clock gates in the top, every second clk_x edge
   * - clk_f
     - 4.704 ns
     - clock gates in the top, every fourth clk_x edge
   * - scan_clk
     - 10 ns
     - top pin from the tester, asynchronous, shift only

The chip gives the block clk_x alone, and keeps it running through every
reset, since each reset pin is taken in through registers. ``scan_clk`` is
held low outside test, and clk_x is held low while the chains shift. The
constraints state both as case analysis (Pintail-RXB specification, section
Timing exceptions).

Divider and div_sync
~~~~~~~~~~~~~~~~~~~~

``u_clkgen`` in the top passes clk_x, or scan_clk when ``test_mode`` is
high, through one clock mux to eight matched sets of three clock gates, one
set at the clock pins of each partition, and to the top's own gate. A two-bit
phase counter on clk_x drives the enables of the clk_s and clk_f gates
through registers of each set. The counter has no reset, so clk_s and clk_f
run whenever clk_x runs, with an undefined phase until the first accepted
``div_sync`` pulse.

``div_sync`` aligns the phase with the neighbours, which derive their own
clk_s and clk_f from the same pulse. It is a one-cycle pulse launched by a
clk_x register of the neighbours, with the input budget of a credit (section
Port budgets). It is taken only while ``rst_s_n`` and ``rst_f_n`` are both
asserted, as seen through two-register clk_x synchronizers in ``u_clkgen``,
and is refused at any other time. A pulse taken at clk_x edge ``k`` makes
``k+2`` the first clk_s edge and ``k+4`` the first clk_f edge (Pintail-RXB
interface, section Clocks and divider phase). Edge ``k+1`` still follows the
old phase, so clk_s and clk_f may each have one short period at the
alignment, and both domains must be in reset by then. A partition's clk_s
reset is asserted at most 9 clk_x cycles after the pin: up to one cycle of
wire, up to two to its first clk_s edge and three more clk_s edges. Its clk_f
reset follows within the same 9 cycles. The pulse must therefore be sampled
at least eight clk_x cycles after both pins are asserted, and before either
is released. The testbench's ``divsync`` run
sends three pulses off the phase in mid-traffic, outside any reset, and
judges the traffic on the phase from before them.

The south ports are timed to the phase that the pulse sets. The slices and
the memory controller must therefore pulse ``div_sync`` once during the
power-on reset.

Clock structure
~~~~~~~~~~~~~~~

clk_x enters on the south edge between partitions 3 and 4. A buffer at the
pin drives the channel up to the clock mux, which stands where that channel
meets the clock channel above the partitions. From the mux a binary trunk
runs along the clock channel to one tap per partition: every way passes five
SLVT BUFx24 and the same length of wire, routed on M5 to M7 at the
default width and twice the spacing. Each tap drives the partition's gate set, three SLVT
ICGx4 side by side over the partition's clock pins with their clock inputs
on that one net, each reaching its pin through an equal SLVT BUFx16f. The
partition's clk_x, clk_s and clk_f pins therefore leave together; the flat
clock report holds them within 10 ps, the inter-clock uncertainty that the
partition's constraints carry on every path between two of its clocks.

The top's own registers hang from copies of the top's always-enabled gate at
each tap, one for every 400 registers of the column over that partition, and
the tree builder builds the leaves under each copy. Delay buffers at each
copy's input bring its registers to the partitions' mean register arrival.
The data banks' clocks leave the partition's clk_x gate through a buffer of
their own and come ahead of the registers that write them (see the table of
measured figures). The script is ``flow/rxb_top/clock_trunk.tcl``, and the
run record Top clock structure gives the figures before and after.

Each partition's three trees start at its clock pins in the middle of its
north edge and take about 200 to 220 ps at SS (its views' inner latency).

Resets
------

Each domain has its own reset pin, active low and asynchronous at the pin.
Each pin is taken into two-register synchronizers of its own domain, so both
its assertion and its release act on clock edges, and the clocks must run
while it is asserted. A pin is held asserted for at least 16 clk_x cycles
(Pintail-RXB interface, section Resets).

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - pin
     - sequence
     - alone, at the ports
   * - ``rst_x_n``
     - synchronized once in the top (``u_reset_sync``), which resets the
       top's own clk_x registers. One register stage per partition passes
       the request to each partition's input register, so every partition
       releases clk_x in the same cycle and shares the slot phase. A
       partition holds back ``hit_ready`` and new fill credits as soon as
       its input register takes the request, and asserts its internal clk_x
       reset four clk_x cycles later.
     - ``hit_ready`` low, no new ``fill_credit``, ``cl_side`` and
       ``cl_data`` 0 once an item whose beat 0 has left is completed. Fills already granted wait in the fill buffer and are
       written after the release. The clusters clear their return buffers.
   * - ``rst_s_n``
     - synchronized in each partition on clk_s. ``hit_ready`` falls at the
       first clk_s edge that sees the request, and the clk_s reset follows
       two clk_s edges later. The top also sees the pin on clk_x, for
       ``div_sync`` alone.
     - ``hit_ready`` low. clk_x and clk_f traffic goes on.
   * - ``rst_f_n``
     - synchronized in each partition on clk_f, which resets the fill
       buffer, and on clk_x, which closes ``fill_credit`` early. The top
       also sees the pin on clk_x, for ``div_sync`` alone.
     - ``fill_credit`` low, then two initial credits after the release.
       Fills in the buffer are lost, and the memory controller clears its
       credit count. Hit traffic goes on.

The closing times, what is lost and what is kept are specified in the
interface document (section Resets), and the testbench's ``reset_x``,
``reset_s`` and ``reset_f`` runs check each reset alone in mid-traffic, with
an access in the first cycle after the release.

At power-on the testbench holds all three pins asserted with clk_x running,
pulses ``div_sync`` at clk_x edge 8 and releases the three pins together at
edge 40. ``hit_ready`` opens at the first clk_s edge after every domain
behind it is out of reset, and the initial fill credits follow once clk_f
and clk_x are both out of reset.

Port budgets
------------

Every functional port of the top meets a register near its pin, in the top
or in the partition below it. The budgets below are the
input and output delays of the top's constraints, outside the
block, in ps. The minimum delays are 0, so that the block takes no credit for
the chip's wires in hold. Every input is driven by a BUFx4 in the
constraints, and every output drives 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 8 10 12 40

   * - ports
     - dir
     - clock
     - budget
     - counted from
   * - ``hit_valid``, ``hit_data``, ``hit_mask``, ``hit_header``
     - in
     - clk_s
     - 850
     - the mean clock arrival at the clk_s registers of the slice's
       partition
   * - ``hit_ready``
     - out
     - clk_s
     - 850
     - as above
   * - ``fill_valid``, ``fill_header``, ``fill_data``
     - in
     - clk_f
     - 1,900
     - the mean clock arrival at the clk_f registers of the slice's
       partition
   * - ``fill_credit``
     - out
     - clk_f
     - 1,900
     - as above
   * - ``cl_data``, ``cl_side``
     - out
     - clk_x
     - 520
     - the mean clock arrival at the top's own clk_x registers
   * - ``crd_valid``, ``crd_port``, ``div_sync``
     - in
     - clk_x
     - 470
     - as above
   * - ``scan_in``
     - in
     - chain's clock
     - 350
     - partition 0's registers of that clock
   * - ``scan_out``
     - out
     - chain's clock
     - none
     - cut in functional mode
   * - every signal port, shift mode
     - both
     - scan_clk
     - 3,900
     - the partition's registers for slice and scan ports, the top's own
       for the rest
   * - ``rst_x_n``, ``rst_s_n``, ``rst_f_n``
     - in
     - none
     - 1,176
     - pin to the first synchronizer stage, as a maximum delay, with no hold
       check

The top's registers and the partitions' registers lie behind different
trees, so each budget is counted from the registers that the port meets. A
slice budget is set at the partition's clock pin and moved by the mean
latency of the partition's own tree at the corner in hand, which the
partition writes beside its views (the latency files of the hand-off). The
procedure ``at_mean_arrival`` refers a budget to the register whose clock
arrival is nearest the mean of its clock. A budget therefore includes none
of the block's insertion delay, and the chip's clock plan must account for
it at each interface (rows of flat insertion delay).

The partition's own budgets, from which its views and sign-off are made, are
counted from the mean clock arrival at the partition's registers. They are
the top's budgets plus its port buffer and wire, or the top's paths to the
banks, the allocator and the credit return.

.. list-table::
   :header-rows: 1
   :widths: 44 8 10 14

   * - ports
     - dir
     - clock
     - budget
   * - ``hit_valid``, ``hit_data``, ``hit_mask``, ``hit_header``,
       ``hit_ready``
     - both
     - clk_s
     - 890
   * - ``fill_valid``, ``fill_header``, ``fill_data``, ``fill_credit``
     - both
     - clk_f
     - 1,940
   * - ``wr_*``, ``rd_*``
     - out
     - clk_x
     - 200
   * - ``xb_*``, ``crd_in``, ``rst_x_req``, ``test_mode``, ``scan_en``
     - in
     - clk_x
     - 400
   * - ``scan_in``, ``scan_out``
     - both
     - chain's clock
     - 400
   * - every signal port, shift mode
     - both
     - scan_clk
     - 4,000
   * - ``rst_s_n``, ``rst_f_n``
     - in
     - none
     - 600 maximum delay

Power
-----

The block has one supply, ``VDD`` and ``VSS``. The top's supply pins are its
M7 straps, 114 for each net, 0.544 um wide at a 10.8 um pitch, running the
full height of the die. M8 is the first layer that the block leaves to the
chip. Below them
the top has M5 and M6 straps and M1 and M2 rails, and its M7 straps cross
the partitions' supply pins, which are M6 straps (13 for each net, 0.288 um
wide at a 5.4 um pitch, from x = 1.08 to 138.78 um), with V6 vias. The SRAMs
are fed by M5 straps across their M4 rails.

The static IR drop limit of 3% per rail is shared between the levels,
because a partition's drop adds to the top's at every cell: 1% for the
partition and 2% for the top. Each level's drop is computed with ideal
supplies at its own pins, so the drop of the chip's grid above the top's M7
pins comes on top of both. The partition's analysis takes its own power on
the testbench's workload at the typical corner. The top's takes each
partition's power from that same workload and adds 5 mW to each data bank
and 2 mW to each header bank on top of their Liberty power. The figures are
in the rows of IR drop and workload power.

Scan
----

Every register is a scan flop, on one chain per functional clock. Each
partition has three chains (clk_x, clk_s and clk_f registers), and the top
joins them in partition order into its three chains, ``scan_in[i]`` to
``scan_out[i]``. As built, the top's own registers (all on clk_x) follow the
last partition's clk_x chain, so that no partition input is rewired. The
chain lengths are in the rows of scan chains.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - pin
     - use
   * - ``test_mode``
     - static, 1 in test. It selects scan_clk at the clock mux and opens
       every clock gate, so all three clock pins of each partition carry
       scan_clk.
   * - ``scan_en``
     - 1 shifts the chains
   * - ``scan_clk``
     - shift clock, 100 MHz, 3,900 ps of each period for the tester on
       either side of the chains
   * - ``scan_in[2:0]``, ``scan_out[2:0]``
     - chains of the clk_x, clk_s and clk_f registers

A load of the longest chain takes as many scan_clk cycles as it has flops.
Every register that is scanned has a synchronous reset, because the kit's
scan flops have none, so a reset asserted in test acts only on a clock edge.

A scan test repeats three steps with ``test_mode`` at 1 throughout. The
tester must keep to the following at the pins.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - step
     - ``scan_en``
     - tester
   * - shift
     - 1
     - Pulses scan_clk once per flop of the longest chain. ``scan_in``
       changes 0 to 3.9 ns after the clock's mean arrival at the
       registers, and ``scan_out`` is strobed within the last 3.9 ns before
       the next arrival, as for every port in shift mode.
   * - switch
     - 1 to 0, 0 to 1
     - ``scan_en`` changes at least 5 ns away from every rising edge of
       scan_clk. It is a constant in each timed mode, so the time that its
       buffer tree takes is not timed.
   * - capture
     - 0
     - Forces the functional inputs 5 ns before the capture edge at the
       scan_clk pin and holds them until 5 ns after it, strobes the outputs
       1 ns before that edge, and pulses scan_clk once. The resets stay
       inactive.

Sign-off times shift, in which every scan flop takes SI, and functional
mode, in which it takes D. Each mode's constraints take out the check on
the flop input that the mode deselects, since the kit's scan flop also
carries one without a condition that the timer would otherwise keep
(``LEVEL.MODE.deselected.sdc``, read after each mode's own file). At the
top, functional mode keeps the partitions' ``scan_in[1]`` and
``scan_in[2]`` pins timed: the links of the clk_s and clk_f chains between
partitions are the only paths inside those clocks that the top's timing
sees through the partitions' views.

The capture cycle takes D on scan_clk. It is covered as follows:

- Register to register, by functional hold. In capture, scan_clk reaches
  every register through the same clock mux, the same matched gates (open
  by their test enables) and the same trees as clk_x does in functional
  mode. The launching and capturing clock paths part behind the mux in both
  modes, and the data paths are the same, so the hold check of each path
  compares the same delays. Every crossing between clk_x, clk_s and clk_f
  is checked on one edge in functional mode, as every path is in capture.
- What does not carry over: the mux's two inputs, whose delays are common
  to both ends of every path and drop out, and the ports, which capture
  times to the tester's protocol above.
- Flat timing times the capture cycle as a mode of its own (``capture``),
  at SS and FF across both levels, from ``constraints/rxb_top.capture.sdc``
  with the tester's protocol at the ports.

SRAM views
----------

The data banks (16 of ``fakeram7_64x256``) and the header banks (8 of
``fakeregfile_128x64``) are the ASAP7 platform's example memories. They have
a typical Liberty view only, an abstract and no drawn layout. It follows
that:

- the top's timing at SS and FF reads the typical SRAM timing with twice the
  derate (0.90 early, 1.10 late),
- the SRAM cells in the top's GDS are empty,
- the header banks are laid out from a copy of the kit's abstract whose M4
  rails and blockage start 0.24 um in from the pin edge, with the kit's pins,
  size and function,
- the banks' power in the top's analysis is their Liberty power plus the
  fixed 5 mW and 2 mW above.

Every figure that involves an SRAM is therefore an estimate: the top's and
the flat timing of paths to and from the banks, the SRAM clock offsets, and
the top's power and IR drop.

Measured figures
----------------

SS is 0.63 V and 100 C with 5% derates and 3% setup uncertainty. Every figure
comes from the run ``release-1.4-3`` of commit c2b418b (``runs/release-1.4.rst``)
unless another run is named. Flat timing reads the sign-off's netlists and
parasitics.

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - figure
     - value
     - source
   * - partition sign-off
     - PASS, 28 checks passed; worst setup +53.0 ps (func, SS), worst hold
       +6.0 ps (func, FF)
     - sign-off
   * - top sign-off
     - OPEN on sdc alone, 29 checks passed; worst setup +88.1 ps (func,
       SS), worst hold +4.2 ps (func, FF)
     - sign-off
   * - top port budgets
     - every budget equal to its figure in both modes, before the
       partitions' latency
     - ``check-port-budgets``
   * - flat setup and hold, functional, shift and capture mode, SS and FF
     - worst setup +45.4 ps (func, SS), worst hold +3.9 ps (func and
       capture, FF), +7.7 ps in shift (FF)
     - ``flat-timing``
   * - flat insertion delay, SS
     - clk_x 571.0 ps (limit 595), clk_s 562.4 ps, clk_f 561.7 ps (limit 714)
     - ``flat-timing``
   * - flat skew within each domain, SS
     - clk_x 64.9 ps, clk_s 23.3 ps, clk_f 30.8 ps
     - ``flat-timing``
   * - a partition's three clock pins
     - within 7.7 ps at SS and 4.6 ps at FF (limit 10 ps)
     - ``flat-timing``
   * - crossing registers
     - 10,920, worst skew 11.1 ps, no untimed crossing
     - ``flat-timing``
   * - SRAM clock minus its writers, SS
     - -123.3 to -58.0 ps (about -60 planned)
     - ``flat-timing``
   * - partition inner latency (mean register clock arrival from its pin)
     - slow 219.3 / 222.5 / 219.4 ps (clk_x / clk_s / clk_f)
     - partition views
   * - clk_x pin to the partitions' clock pins, SS
     - 317.0 to 331.4 ps
     - ``flat-timing`` (gate sets)
   * - checks that each mode's deselection file removes
     - partition 6,894 SI (func) and 6,891 D (shift); top 5,472 (func)
       and 12,237 (shift)
     - ``check-deselected``
   * - power, TT, workload
     - partition 8.77 mW; top 265.6 mW, the partitions and SRAMs included
     - sign-off
   * - IR drop
     - partition 0.297% (VDD) and 0.245% (VSS); top 0.637% and 0.541%;
       summed 0.934% and 0.785% (limits 1%, 2%, 3%)
     - sign-off, ``check-ir``
   * - scan chains, top
     - 49,664, 2,480 and 8,472 flops, intact
     - ``sim-scan-top``
   * - channels between partitions
     - 11.772 um (limit 12 um)
     - ``check-channels``
   * - abstract against the routed partition
     - size, GDS outline, 1,207 pin names, directions and layers, and
       1,231 pin shapes agree
     - ``make handoff``

Open items
----------

The block is not signed off. The items below stand in ``signoff/pending``
or in the README's list of open items, and each is recorded with its
figures in the run records.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - state
   * - top sign-off
     - OPEN on one check. The sign-off reads the hit, fill and scan budgets
       from the partitions' clock pins, which it fails as a fault of the
       command (``rxb_top:sdc:*_delay/*``), and the row opens every budget
       of the top. ``check-port-budgets`` holds each budget to its figure,
       and flat timing times the paths against them; both pass.
   * - hold cells at the top
     - 8,029 (13,541 in release 1.1), 6,488 of them on the partitions'
       ingress pins for the gap by which flat timing reads those pins under
       the partitions' views; 40.7% fewer, against 70% aimed at. Hold is met
       by +4.2 ps at the top's worst end
   * - partition placement
     - a trial that holds ``scan_en`` at 0 during the timing-driven
       placement (``runs/release-1.2.rst``, section Partition placement) is
       not in this release
   * - SRAM clocks
     - up to 123 ps ahead of their writers, against about 60 ps planned
   * - header bank abstract
     - laid out from a copy of the kit's abstract with its rails pulled back
   * - size
     - the partition is about a quarter larger than the 22,000 instances
       estimated
   * - reset synchronizer proof
     - assumes that a reset pin holds each level for at least three edges;
       that nothing outside the block reads ``scan_out`` in functional mode
       is not checked
