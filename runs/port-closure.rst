Partition closure: fixed outline, crossing uncertainty and inner trees
======================================================================

Three changes to the partition followed the sign-off at 710fda9. The
outline, fixed at RTL freeze, became a setting of the flow (1077000). Paths
between two of the partition's clocks now carry the 10 ps by which the top
may bring the three clock pins apart (ba2af20). The three inner trees,
whose mean register arrivals lay up to 50 ps apart, were brought together
(a8f2391). The partition was then built from synthesis to GDS and timing
views in one run (``port-closure-1``) and signed off.
Figures at SS are with 5% derates. "Views" means the mean register arrival
that the timing views give the top, with an ideal edge at the clock pin;
"with driver" means the same arrival with the constraints' BUFx4 at the pin,
as the sign-off reads it.

Outline
-------

The floorplan used to size the die from the netlist, searching for the row
count that gave 52% starting utilization at 2 to 1. It now takes the die of
139.86 x 69.93 um from the settings and checks the starting utilization
against its target within 1 point, the tolerance of the floorplan check.
On 710fda9's netlist the floorplan's DEF came out the same byte for byte.
On the netlist that the new constraints gave (27,381 cells, from 27,454)
the die, the 251 rows and all 1,205 pins are the same as at 710fda9, and
the start is 52.06%. An outline of 142.02 x 71.01 um stops the floorplan::

    starting utilization 50.40% (cells 4318.4, scan twins 501.2, taps 33.6 um2)
    Error: 1_floorplan.tcl, 97 starting utilization 50.40% in the fixed outline is more than 1 point off its target of 52%

The floorplan check now holds the outline setting and the placed die to the
fixed outline. With the same setting it fails::

    FAIL  outline        die 139.860 x 69.930 um, 2.000 to 1 (setting 142.02 71.01, fixed 139.86 69.93)

Crossing uncertainty
--------------------

The top will bring each partition's clk_x, clk_s and clk_f pins within 10 ps
of each other. In functional mode each ordered pair of different clocks now
has an inter-clock uncertainty, which replaces the single-clock value for
that pair:

.. list-table::
   :header-rows: 1

   * - capture clock
     - setup ps
     - hold ps
   * - clk_x
     - 45.3
     - 18
   * - clk_s
     - 80.6
     - 18
   * - clk_f
     - 151.2
     - 18

On the routed layout of 710fda9 the timer reported the new values on the
crossing paths, which kept at least 51.0 ps of hold and 178.7 ps of setup at
SS. There are no paths between clk_s and clk_f. In shift mode scan_clk
reaches all three pins, so no clock pair exists there. The paths between
registers of different pins are the functional crossings, which carry the
18 ps in functional mode. On the new layout their hold in shift mode read
exactly 10.0 ps more than in functional mode at both corners (worst 27.9 ps
at FF, clk_s to clk_x, against 17.9 ps), so a spread of 10 ps between the
pins leaves them at least 17.9 ps in shift mode too.

Inner trees
-----------

At 710fda9 the views gave 222.4, 172.5 and 217.2 ps at SS for clk_x, clk_s
and clk_f. Most registers sit behind one of the 979 ICGx1 clock gates, and
the builder put a buffer, mostly a BUFx24, behind 618 of them to meet the
45 ps slew aim, so the gated branch (root, one or two levels, gate, buffer)
set each tree's latency. clk_x, with 5,506 registers, had one level more than clk_s
with 310 and clk_f with 1,059.

Each idea was judged at the tree stage on the placement of this run, with
the flow's own tree step and its placement estimate (mean register arrival
with driver, SS, and the tree's buffers):

.. list-table::
   :header-rows: 1

   * - trial
     - clk_x ps
     - clk_s ps
     - clk_f ps
     - buffers
   * - as at 710fda9: slew aim 45 ps
     - 262.7
     - 218.9
     - 269.8
     - 968
   * - clock wire values of M5 (``set_wire_rc -clock``)
     - 262.7
     - 218.9
     - 269.8
     - 968
   * - slew aim 50 ps
     - 258.3
     - 212.5
     - 271.8
     - 890
   * - slew aim 55 ps
     - 246.9
     - 215.3
     - 228.9
     - 775
   * - slew aim 60 ps
     - 286.5
     - 224.7
     - 266.3
     - 745
   * - 55 ps, BUFx4f and BUFx6f added to the buffers
     - 255.8
     - 245.8
     - 244.7
     - 1,160
   * - 55 ps, BUFx12 alone
     - 276.3
     - 230.8
     - 277.1
     - 834
   * - 55 ps, clusters of 30 sinks
     - 256.7
     - 215.3
     - 274.1
     - 842
   * - 55 ps, clusters within 20 um
     - 297.0
     - 252.2
     - 254.4
     - 997
   * - 55 ps, clock routing on M5 and M6
     - 251.8
     - 209.5
     - 227.7
     - 831
   * - 55 ps, clock gates swapped to ICGx4
     - 242.1
     - 200.9
     - 206.7
     - 231
   * - 55 ps, BUFx24 after the clk_s root, BUFx24 before the clk_f root
     - 246.9
     - 246.9
     - 237.0
     - 775

The tool prices clock wires by the layers that they will be routed on and
ignores ``set_wire_rc -clock`` (EST-0326), so the wire setting changed
nothing. A slew aim of 55 ps left the buffer out behind 130 more gates and
took a level off clk_f. Stronger clock gates removed most of the tree's
buffers, but shortened clk_s and clk_f, not clk_x. The platform keeps ICGx2
and larger out of layout, so they were not taken. No setting shortened clk_x
by more than about 20 ps, and at 55 ps both other trees came out shorter
than clk_x's, so they were lengthened to it. A BUFx24 after the root buffer
added 31.6 ps to clk_s, and one before the root added 8.1 ps to clk_f. A
BUFx4f before the root would have matched clk_f better (+19.5 ps). The
BUFx24 was taken for its input, which equals that of the other roots, but
the pins' loads are set mostly by the wire to the first cell, which the
builder places near the middle of its registers. Routed, the clk_x, clk_s
and clk_f pins take 5.3, 10.6 and 1.7 fF (6.0, 9.3 and 11.3 fF at 710fda9),
since only the clk_f buffer stands at its pin. A BUFx24 at each pin would
give all three about 1.7 fF.

Results
-------

Before is the layout of 710fda9 with its sign-off; after is the layout
built from a8f2391 (``port-closure-1``) with its sign-off. The views'
arrivals are those of the views' latency files; the arrivals with driver and
the slack, skew, slew, area and power figures are the sign-off's. A session
of the flow on its own extraction read the arrivals with driver within 2 ps
of these.

.. list-table::
   :header-rows: 1

   * - figure
     - 710fda9
     - a8f2391
   * - views, SS: clk_x / clk_s / clk_f ps
     - 222.4 / 172.5 / 217.2
     - 218.0 / 200.9 / 219.5
   * - views, FF: clk_x / clk_s / clk_f ps
     - 128.0 / 101.8 / 126.4
     - 125.1 / 116.7 / 125.9
   * - with driver, SS: clk_x / clk_s / clk_f ps
     - 244.1 / 204.3 / 252.5
     - 239.2 / 233.1 / 230.0
   * - with driver, FF: clk_x / clk_s / clk_f ps
     - 136.7 / 113.7 / 139.4
     - 133.9 / 128.3 / 130.9
   * - tree buffers
     - 970
     - 777
   * - hold buffers (routing and ECO stages)
     - 3,477
     - 3,678
   * - clock skew ps
     - 58.2
     - 22.3
   * - port skew ps
     - 42.8
     - 12.4
   * - clock-pin slew at TT ps (limit 60)
     - 31.0
     - 40.5
   * - setup slack, func SS / shift SS ps
     - +28.3 / +529.0
     - +39.2 / +513.4
   * - hold slack, func SS / func FF ps
     - +38.0 / +10.0
     - +31.1 / +9.7
   * - hold slack, shift SS / shift FF ps
     - +31.7 / +8.4
     - +32.9 / +10.1
   * - cells after synthesis
     - 27,454
     - 27,381
   * - cells placed (sign-off count)
     - 34,724
     - 35,113
   * - cell area um2
     - 5,743.3
     - 5,709.0
   * - utilization
     - 61.9%
     - 61.5%
   * - power mW (clock)
     - 9.12 (3.98)
     - 8.73 (3.59)

The flow's own final report (both corners in one session, functional
constraints with the test pins free) read +29.96 ps of setup and +10.01 ps
of hold, against +19.24 and +10.07 at 710fda9. In sessions of one corner on
the flow's extraction, functional mode read +30.0 ps setup and +31.2 ps hold
at SS and +537.7 and +10.0 ps at FF, and shift mode +512.3 and +29.8 ps at
SS and +555.9 and +10.0 ps at FF.

The 201 more hold buffers come from the new constraints and the netlist
that synthesis made with them, not from the trees. The same netlist and
constraints with the tree settings of 710fda9 took 3,748 in a trial build to
the ECO stage.

Sign-off
--------

The sign-off ran on a detached checkout of a8f2391 whose build folder was
this run's, with ``--record`` at 4 threads, and took 70 minutes. Every check
that applies passed. Lock was not applicable, because the checkout had no
locked copies beside it, and record only wrote the figures::

    figures: bench_cycles=829 bench_throughput_gbps=108.84 bench_hit_latency_cycles=12 bench_credit_latency_cycles=4 bench_random_throughput_gbps=58.57 synth_cells=27381 die_area_um2=9780.4 core_area_um2=9331.9 cell_area_um2=5709 wire_length_um=2.2307e+05 power_mw=8.7292 period_ns=1.176 setup_slack_ns=0.039223 hold_slack_ns=0.009741 timed_endpoints=30112 exceptions=8 excepted_endpoints=12 max_delays_ns=0.6
    SIGNOFF PASS rxb_port: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

The die area goal of the locked limits (9,780.0 to 9,781.0 um2) passed at
9,780.41 um2. Power fell 4.3%, more than the record's 2%, so the partition's
rows of ``runs/signoff.csv`` must be renewed from this run before a sign-off
without ``--record`` can pass. The floorplan check and the equivalence of
the placed netlist with the RTL passed on this layout.

Not checked
-----------

The top was not rebuilt against these views, and flat timing and the flat
clock report were not run, so the pins' 10 ps and the flat insertion delay
are not measured here. With the driver the three trees lie within 9.2 ps of
each other at SS, but in the views they lie 18.6 ps apart, because the
first stage of each tree takes the pin's edge differently. Which spread the
top's ICGx1 gives is known only from flat timing.
