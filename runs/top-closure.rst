Top closure: test pins, shift budgets and the clock tree
========================================================

The top's second sign-off (312a600, ``top-route-3``) failed hold in shift
mode and the slew of the test pins' nets, and the flat clock report missed
the insertion delay of all three clocks. This record gives what was found
and changed after it, and the trials on the top's clock tree that were not
taken. Figures at SS are with 5% derates; "estimate" means placement
parasitics in the flow, "extracted" the routed layout's own extraction.

Test pins
---------

The sign-off at 312a600 found 13 pins over the 0.32 ns slew limit at SS:
the clock mux's scan_clk input at 0.876 ns and the test enables of 12 clock
gates up to 0.683 ns. scan_clk runs 600 um from its pin on the west edge to
the mux with no buffer. Both test pins are held constant in both modes, and
the flow frees them for one electrical repair. The timer gives constant
nets no wire estimate, and the repair ran on the estimate made before they
were freed: scan_clk read 0.00 fF of wire, and nothing was repaired. With
the wires estimated again once the pins are free, the same repair on the
placement of 312a600 after the clock tree read 118.5 fF on scan_clk and
inserted 74 buffers in 20 nets. The repair now runs so at global placement
and again after the clock tree (``free_test_pins_for_repair``,
``8_setup``).

Shift-mode budgets
------------------

The shift mode's slice budgets were not moved by the partitions' inner
latency, because the sign-off configuration gave that mode no partition
views. With them (d6c9b56), the timing checks alone on the layout of
312a600 passed hold in shift mode at SS, TT and FF; only the pending row,
with nothing left under it, failed.

Early run in CI
---------------

The top's constraints read the partition's latency file, which CI's early
run on the synthesis netlist does not have, and CI failed there. The early
run now reads ``constraints/unplaced_port``, whose latencies are nil, as the
black-box partitions of that netlist have no clock tree. The early run
passed lock, exceptions, constrained and sdc in 2,246 s at 4 threads.

GDS
---

The GDS is now streamed without a write date, so a rebuilt layout streams
to the same bytes; two streams of the same layout were equal, and the top
rebuilt in a new build folder at 1c3cded, from synthesis on, was equal to
the layout of 710fda9 in DEF and GDS.

Clock tree trials
-----------------

The flat insertion delay at 312a600 was 778.6 ps for clk_x against 595.
Trials at the clock tree stage, each on the same placement with only the
tree builder's settings changed, read the late arrival at SS on placement
estimates (range over the eight partitions' clk_x pins, over the top's 5,464
registers, and over the 24 SRAM clock pins):

.. list-table::
   :header-rows: 1

   * - trial (placement of 312a600)
     - partition clk_x pins ps
     - top registers ps
     - SRAM clocks ps
     - tree buffers
   * - as built: skew limit 40 ps, slew aim 45 ps
     - 537 to 550
     - 801 to 826
     - 807 to 813
     - 1,415
   * - slew aim 60 ps
     - 544 to 561
     - 793 to 836
     - 805 to 823
     - 890
   * - 200 um between tree buffers
     - as built
     - as built
     - as built
     - 1,415
   * - skew limit 600 ps, so no branch waits for another
     - 442 to 487
     - 830 to 896
     - 769 to 870
     - 1,801
   * - skew limit 600 ps, copies of clock gates by the builder
     - 493 to 529
     - 901 to 960
     - 826 to 913
     - 506
   * - skew limit 600 ps, clusters of 64 sinks within 100 um
     - 586 to 617
     - 1,011 to 1,060
     - 910 to 988
     - 1,670
   * - skew limit 600 ps, non-default rules on every level
     - as skew limit 600 ps
     - as skew limit 600 ps
     - as skew limit 600 ps
     - 1,801
   * - skew limit 40 ps, sinks' insertion delays ignored
     - 861 to 865
     - 1,200 to 1,659
     - 865 to 948
     - 1,334

With no branch waiting for another, the partition pins came in at 442 to
487 ps and the top's own registers at 830 to 896 ps: the top's registers set
the tree's latency, and the partitions were delayed to match them. All of
them stand behind one always-enabled gate in the middle of the clock
channel, which drives some 880 synthesis clock gates and 300 registers over
the whole die, and the builder hung ten levels under it.

The next trial copies that gate before the tree is built: one copy for the
loads over each partition column and two for the top logic strip, each with
the gate's clock and test enable and an enable tied high by a cell of its
own (``flow/rxb_top/clock_setup.tcl``, ``TOP_GATE_COPIES=1``). On the
placement of 710fda9:

.. list-table::
   :header-rows: 1

   * - trial (placement of 710fda9)
     - partition clk_x pins ps
     - top registers ps
     - SRAM clocks ps
     - tree buffers
   * - as built
     - 568 to 575
     - 811 to 845
     - 823 to 835
     - 1,445
   * - copies of the top's gate
     - 469 to 489
     - 720 to 755
     - 724 to 744
     - 1,557

Routed and extracted, the two layouts read in the flat clock report and flat
timing (``make flat-timing-routed``, SS):

.. list-table::
   :header-rows: 1

   * - layout
     - clk_x insertion ps
     - clk_s ps
     - clk_f ps
     - skew x / s / f ps
     - worst flat hold ps
   * - as built (710fda9)
     - 774.7
     - 734.9
     - 751.2
     - 87.9 / 48.1 / 57.6
     - +9.7 (shift FF)
   * - copies of the top's gate
     - 697.8
     - 654.7
     - 664.6
     - 81.7 / 38.5 / 39.9
     - -11.2 (func and shift FF)

The copies take 77 ps off clk_x and bring clk_s and clk_f under their 714 ps
limit. They were not taken, for the one hold miss: in partition 5, from
``u_fill_in.read_pointer[1]`` (clk_x) to ``u_fill_in.read_seen[1]`` (clk_f),
-11.2 ps at FF in both modes. The builder balances each partition's three
clock pins against the views' inner latencies (222.4, 172.5 and 217.2 ps at
SS for clk_x, clk_s and clk_f), so a partition's pins do not arrive together
as in its own sign-off, and a crossing path inside it loses hold margin that
no top-level check sees. The plan wants the three gates of a set side by
side with equal delay. The next step is to hold each set's three pins
together (or to give the partition's crossing paths more hold margin) and
then to take the copies.

Two faults were met on the way. In the first trial with copies the builder
also copied the clock mux, which split scan_clk ahead of the tree: partition
5's clk_x and clk_f pins were reached through different copies, and flat hold
in shift mode missed by 62.9 ps on 40 paths. The trial now forbids copies of
gates in the clock network. Placing the mux by hand at the junction of the
clk_x pin's channel and the clock channel changed nothing, because the
builder places it again.

Flat timing's slice references
------------------------------

Flat timing refers each slice budget to a register of its partition near
the mean arrival of that clock. Found by clock, the clk_x candidates included
the registers behind the clk_s and clk_f gates, which clk_x passes too, and
on the layout of 710fda9 one of those was taken as clk_x's reference with no
latency: hold on scan_in[0] read -324.7 ps at FF. The candidates are now the
registers in the fanout of the partition's clock pin, in both modes, and the
same timing run read +10.5 ps.

Sign-off at 710fda9
-------------------

The partition, on the same layout as at 312a600, passed again::

    SIGNOFF PASS rxb_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The top's run at 5 threads (``top-route-4``), as far as it had come when
this landed::

    PASS  equiv        6 of 6 items passed, 193 s
    PASS  rtl          6 of 6 items passed, 1044 s
    PASS  crossings    4 of 4 items passed, 1171 s
    PASS  lvs          7 of 7 items passed, 1972 s
    PASS  electrical   13 of 13 items passed, 2032 s
    PASS  slack        36 of 36 items passed, 2034 s
    PASS  gatesim      24 of 24 items passed, 4371 s
    PASS  ir           2 of 2 items passed, 4809 s
    ERROR sdc          0 of 1 items passed, 5645 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
    ERROR exceptions   0 of 1 items passed, 5645 s
    ERROR clocks       0 of 1 items passed, 5645 s
    ERROR constrained  0 of 1 items passed, 5645 s
    PASS  routing      6 of 6 items passed, 5755 s
    PASS  mutants      2 of 2 items passed, 6584 s

Lock, size, design, structure, placement, grid, parasitics, corners, bench,
power, coverage and macros passed as well. The worst slack was +80.1 ps of
setup (func SS) and +14.3 ps of hold (shift FF); the drop was 0.60% on VDD
and 0.69% on VSS. The four checks in ERROR share one constraint audit, whose
log shows its second pass over the ports at about 2.7 s a port (1,243 of
7,892 after 60 minutes). The DRC deck had read 158 of its 492 windows after
about 100 minutes, so drc, levels and record had not finished, and the run's
report, which check-ir reads, was not written.

The project's checks on the sign-off outputs of 710fda9 (``flat-timing``,
``check-slvt``, ``check-outline``, ``check-channels``, ``sim-checks``):
flat setup and hold met in both modes at SS and FF (worst setup +26.1 ps at
func SS, worst hold +6.9 ps at shift FF); insertion delay 780.7, 738.9 and
750.7 ps for clk_x, clk_s and clk_f (missed); skew 86.5, 44.7 and 47.3 ps;
crossing registers within 23.7 ps; no untimed crossing; SRAM clocks -0.5 to
+9.6 ps from their writers; SLVT 0.72% partition, 0.10% top, 0.57% flat;
outline, utilization and channels as before; scan chains of 49,512, 2,480
and 8,472 flops intact; no control output unknown after reset. check-ir was
not run.
