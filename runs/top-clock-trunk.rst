Top clock structure: a designed trunk
=====================================

At 710fda9 the top's clock tree was the one that the tree builder makes from
stock settings. It balanced every branch to the top's own registers, which
all stood behind one always-enabled gate in the middle of the clock channel
with some 880 synthesis clock gates and 300 registers spread over the die
under it, ten levels deep. The partitions' pins were delayed to match, so
the flat insertion delay was 780.7 ps for clk_x against 595, and the tree
set each partition's three clock pins up to 45 ps apart because it balanced
them against the views' unequal inner latencies. The settings trials and the
copies of the top's gate (``runs/top-closure.rst``, ``top-gate-copies``)
were the first attempt; this record is the second.

Structure
---------

``flow/rxb_top/clock_trunk.tcl`` builds the structure before the tree
builder runs, finding every object by query, and marks it so that later
repairs keep it. The figures below are from the flow's run at 285aebf
(``top-trunk-3``) with the partition of a8f2391, routed and extracted.

- clk_x enters on the south edge between partitions 3 and 4. A buffer at the
  pin drives the 80 um up the channel to the clock mux, which stands at the
  junction with the clock channel.
- A binary trunk runs along the middle of the clock channel: one buffer at
  the mux, one over the middle of each half and each quarter, with a
  repeater wherever a run is longer than 160 um. Every way from the mux to a
  partition passes five buffers and the same length of wire. The buffers
  are SLVT BUFx24, the wires are routed on M5 to M7 at twice the width and
  spacing, and the mux is an SLVT AO22x2.
- The run that reaches a partition is its tap. It drives the partition's
  gate set, three SLVT ICGx4 side by side over the clock pins with their
  clock inputs on that one net, and the column's copies of the top's gate.
  Each gate reaches its partition pin through an equal SLVT BUFx16f, because
  the partition's clk_x, clk_s and clk_f pins take 5.9, 11.2 and 2.3 fF,
  which left the clk_f pin 7.6 ps early with the gates alone.
- The top's registers hang from copies of its always-enabled gate, one for
  every 400 registers of a column, split from south to north. A synthesis
  gate whose registers spread over more than 100 um (13 of them, among them
  each bank's read-register gates) gets a copy in each column that it
  reaches. The tree builder then builds the leaves under each copy as a
  clock of its own, which balances the branches behind the synthesis gates
  against the rest of that copy's tree, with wires estimated at the clock
  layer's resistance rather than the platform's 51 ohm/um.
- The data banks' clocks leave the clk_x gate of their partition through the
  smallest buffer, so that the gate's load stays close to its neighbours'.
  The header bank's two gates take the trunk's size, since its clock pins
  take some 25 fF each.
- Delay buffers at each branch's input bring every copy's mean register
  arrival to the latest partition's (the pin's arrival plus the view's inner
  latency), in two rounds at the slow corner on placement estimates: 19
  BUFx2 in this run.

Before and after
----------------

Flat clock report, routed and extracted, SS unless named:

.. list-table::
   :header-rows: 1

   * - figure
     - 710fda9 (stock tree)
     - 285aebf (trunk)
     - limit
   * - clk_x insertion delay ps
     - 780.7
     - 546.7
     - 595
   * - clk_s insertion delay ps
     - 738.9
     - 525.6
     - 714
   * - clk_f insertion delay ps
     - 750.7
     - 543.3
     - 714
   * - skew clk_x / clk_s / clk_f ps
     - 86.5 / 44.7 / 47.3
     - 64.8 / 26.2 / 27.2
     - 100
   * - worst crossing-register skew ps
     - 23.7
     - -25.5
     - 100
   * - gate set alignment ps (SS / FF)
     - 59.8 / not run
     - 8.5 / 8.1
     - 10
   * - clk_x pin to partition pins ps
     - 478 to 514
     - 298 to 316
     -
   * - SRAM clocks against their writers ps
     - -0.5 to +9.6
     - -124.0 to -58.0
     - about -60
   * - hold buffers at the top
     - 35,818
     - 32,313
     -

The partition's registers arrive between 499.4 and 546.7 ps for clk_x, and
the top's own between 482.0 and 538.7. Flat setup and hold were met in both
modes at SS and FF: the worst setup slack was +30.0 ps (func SS), the worst
hold +8.3 ps (shift FF, ``fill_data[2224]`` into partition 4).

The gate sets' figure is, for each ordered pair of a set's pins, the
launching pin's late arrival against the capturing pin's early one from the
gates' common input net on; the partition's constraints allow 10 ps there.
The data banks' clocks come 100 to 124 ps ahead of their writers and the
header bank's 58 to 62 ps, more than the 60 ps planned for the data banks:
the balancing reads placement estimates, and routed the SRAM branch came out
faster than its estimate.

Hold buffers
------------

``make hold-buffers`` counts the top's hold buffers by the pins that each
chain feeds:

.. list-table::
   :header-rows: 1

   * - class
     - 710fda9
     - 285aebf
   * - partition fill_data
     - 20,992
     - 16,504
   * - partition hit_data, hit_mask, hit_header, hit_valid
     - 8,864
     - 10,607
   * - partition fill_header and fill_valid
     - 561
     - 404
   * - top registers (D and SI)
     - 4,812
     - 3,410
   * - SRAM inputs
     - 314
     - 209
   * - output ports
     - 0
     - 923
   * - top logic and scan_in
     - 275
     - 256

Nine in ten pad the partitions' ingress pins. A slice budget counts from
the partition's own clock pin, and its hold check compares the input delay
launched on the early arrival at that pin with the capture on the late
arrival at the same pin, so the whole trunk's derate is lost without credit:
at FF, 28.5 ps on partition 0's clk_f pin, which arrives at 193.4 ps early
and 221.9 ps late. On top of that the partition's view asks for 92.9 ps of
hold at ``fill_data`` against the 125.9 ps of mean inner latency that the
budget moves by. The shorter trunk cut the derate by about 40% and the
fill_data buffers by 4,488, but the hit buffers rose by 1,743 and the
cluster outputs, which had none, took 923, so the total fell by only 3,505. The constraint is right as it stands: the external
register that launches a hit or a fill shares no clock path with the
partition's, so no credit is due.

Open
----

- The SRAM clocks lead by more than planned; see above.
- The hold buffers on the ingress pins remain.
