Scan flop inputs by mode
========================

Release 1.1 (70fb3ed) left 13,541 hold cells at the top, 12,974 of them from
the shift round (``flow/rxb_top/10_eco_shift.tcl``). The kit's scan flop
(SDFHx1 and its sizes) gives D a setup and a hold check under ``!SE`` and SI
a pair under ``SE``, and each pin one more pair with no condition. The timer
keeps the pair with no condition whatever case analysis holds SE, so shift
mode timed every functional path into D on scan_clk, and functional mode
timed every chain into SI. The shift round padded the former.

Ends by kind in release 1.1
---------------------------

``make hold-end-kinds`` counts the hold cells that each round added and the
ends they serve, on release 1.1's databases. An end is a load that is not a
repeater, reached from an added cell; one reached by two chains counts once.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - end
     - shift round
     - top, functional rounds
     - partition rounds
   * - D of a scan flop (SE from ``scan_en``)
     - 132
     - 121
     - 1,662
   * - logic ahead of D (at the top, behind the reset synchronizer)
     - 433
     - 421
     - 24
   * - partition ``fill_data``, ``fill_header`` pins
     - 4,200
     - 0
     -
   * - partition ``hit_data``, ``hit_mask``, ``hit_header`` pins
     - 2,432
     - 21
     -
   * - partition ``hit_valid``, ``fill_valid`` pins
     - 16
     - 0
     -
   * - SI of a scan flop
     - 957
     - 305
     - 530
   * - partition ``scan_in`` pins
     - 3
     - 0
     -
   * - SE of a scan flop
     - 0
     - 0
     - 201
   * - test enable or enable of a clock gate
     - 0
     - 0
     - 0
   * - output ports (``cl_data``, ``cl_side``)
     - 49
     - 65
     -
   * - SRAM pins
     - 0
     - 26
     -
   * - cells added
     - 12,974
     - 565
     - 1,731

The functional rounds are 9_hold, 10_eco_fast and 10_eco_slow (which added
none) at the top and 7_route and 8_eco in the partition. The shift round's
6,648 partition hit and fill pins are exactly those of its own list of
misses. No end was a clock gate's pin directly.

The constraints
---------------

Each mode's constraints are now two files: the mode's own and
``LEVEL.MODE.deselected.sdc``, which the sign-off and flat timing read after
it (specification, section Timing exceptions). In functional mode the
second cuts the SI pin of every scan flop, and at the top the partitions'
``scan_in[0]`` pins. ``scan_in[1]`` and ``scan_in[2]`` reach only SI pins
too, but they link the partitions' clk_s and clk_f chains, which are the
only paths inside clk_s and clk_f that the top's sign-off sees; with them
cut, its exception audit failed on the blanket item in ``scan-record``
(``clk_s setup in func, clk_s hold in func, clk_f setup in func and 1
more: exceptions leave no path inside the clock timed against it``), as it
would for an idle clock, so they stay timed. In shift mode it cuts the D pin of every scan flop but the
three reset synchronizers' first stages, which keep the reset pins' length
bound, and at the top the partitions' pins that reach only D pins inside:
``hit_data``, ``hit_mask``, ``hit_header``, ``fill_header`` (but bits 0, 14
and 15, which the partition does not read), ``fill_data``, ``xb_valid``,
``xb_grant``, ``xb_entry``, ``crd_in`` and ``rst_x_req``. ``hit_valid`` and
``fill_valid`` also reach clock gate enables and stay timed.

Exceptions were chosen over the timer's setting that drops checks without a
condition (``sta_cond_default_arcs_enabled``) because the setting acts on
every cell, the clock gates' enables among them, and because the top reads
the partition through a view with no conditions, where only exceptions on
its pins can tell the modes apart.

``check-deselected`` lists every check that the second file takes out, per
level, mode and corner, and requires that they are exactly these pins. On
the layout of ``scan-record`` (the same counts at SS and FF, setup and hold
alike):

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
     - D of every scan flop but the 3 first stages
   * - ``rxb_top``
     - func
     - 5,472
     - SI of 5,464 scan flops, 8 partition ``scan_in[0]`` pins
   * - ``rxb_top``
     - shift
     - 12,237
     - D of 5,461 scan flops, 6,776 partition data-only pins

The cuts are right only where SE carries ``scan_en`` itself.
``check-scan-select-port`` and ``check-scan-select-top`` (run by
``check-exceptions``) trace every scan flop's SE on the routed netlist back
to the ``scan_en`` port and fail on an inverter, a tie, another cell or a
second driver; at the top they also trace every partition's ``scan_en`` pin,
and in the partition they require that each data-only input reaches only D
pins and each ``scan_in`` only SI pins. On release 1.1 the partition failed:
the placer's own electrical repair had split ``scan_en`` with 116 inverters,
in pairs, so every SE sat behind 2, 4 or 6 of them. The partition's flow now
holds ``scan_en`` whole through placement, builds its tree with the
electrical repair from buffers alone, and freezes the tree's nets, so that
no later repair inverts or pads it (``flow/rxb_port/4_global_place.tcl``).
The check then proves 6,875 of 6,875 SE pins in the partition and 5,464 of
5,464 at the top, and fails on a netlist with one SE behind an inverter,
one tied low, one with two drivers, and at the top on one SE on a constant
and one partition's ``scan_en`` through an inverter
(``check-exceptions-cases``).

The capture cycle
-----------------

With D out of shift mode, the capture cycle of a scan test (``scan_en`` low,
``test_mode`` high, scan_clk through every tree) is timed as a mode of
flat timing's own, ``capture``, from ``constraints/rxb_top.capture.sdc``,
at SS and FF, with the tester's protocol at the pins: inputs forced 5 ns
before the capture edge and held 5 ns after it, outputs strobed 1 ns before
it. The integration notes (section Scan) give the protocol and why
functional hold covers every register-to-register path of the cycle. On
release 1.1's layout capture mode read the same worst hold end as
functional mode, +1.4 ps at FF (``u_xbar.second_beat[24]``), and with the
slices' inputs changing at the capture edge it fails (-676.9 ps,
``timing-case-capture-inputs-at-edge``).

Ingress hold in flat timing
---------------------------

The first layout with the cuts (``scan-trial-1``) had 1,662 hold cells at
the top, but flat timing failed functional hold at FF by -3.9 ps on 2,773
of the partitions' ``fill_data`` registers (37 more ends on ``hit_data``
and elsewhere). The shift round's padding had covered them until then.
For the same layout, hold at each ingress pin reads at FF:

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 38

   * - pins
     - views, worst
     - flat, worst
     - views less flat, per pin
   * - ``fill_data`` (4,096)
     - +21.6 ps
     - -3.9 ps
     - 21.9 to 28.7 ps, median 24.8
   * - ``hit_data`` (2,048)
     - +22.3 ps
     - -0.6 ps
     - 19.6 to 25.6 ps, median 21.8

Flat timing refers a slice's budget to a register of the partition near the
mean arrival, through ``-reference_pin``. The timer then takes that
register's clock early and the capturing register's late along the whole
path from the ``clk_x`` pin, with no pessimism removed on the part they
share (``clock reconvergence pessimism 0.0`` in the path report: 342.1 ps
early against 399.5 ps late, of which some 42 ps on the shared trunk, gate
and partition root). The views start the budget at the partition's clock
pin and move it by the tree's mean latency. The functional hold rounds now
add 24 ps of hold uncertainty at the partitions' ``clk_s`` and ``clk_f``
pins, against which every ingress pin is checked (``flat_ingress_gap`` in
``flow/rxb_top/config.tcl``), so that a pin repaired to the routed margin
of 6 ps reads at least +1.3 ps flat. That costs 6,545 cells in 9_hold, one
on nearly every ingress pin, against about two a pin in the old shift
round.

Margins
-------

``make hold-drift`` on ``scan-trial-2`` gives the ingress pins a change of
-2.5 ps at 1 in 100 at FF from the placement round to the routed layout,
within the 8 ps and 6 ps margins. The shift round keeps 16 ps for the few
ends left to it.

The sign-off read release 1.1's worst hold end, ``u_xbar.first_beat[24]``
to ``u_xbar.second_beat[24]`` at FF, at +1.4 ps, against +17.1 ps in every
routed round of the flow (not +6 ps: the end never came near the routed
margin). Swapping one ingredient at a time between the two sessions:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - session
     - slack
     - change
   * - sign-off
     - +1.37 ps
     -
   * - sign-off with the flow's SPEF
     - +17.14 ps
     - +15.77 ps
   * - sign-off without pessimism removal
     - -5.89 ps
     - -7.26 ps
   * - sign-off without derates
     - +37.33 ps
     - +35.96 ps
   * - flow
     - +17.14 ps
     -
   * - flow with the sign-off's SPEF
     - +1.39 ps
     - -15.75 ps

Extraction makes the whole difference. The sign-off's extraction keeps each
long trunk wire as one resistor with all its coupling at the load end,
where the flow's spreads it along 79 pieces; resistance agrees within 1%.
The skew between the trunk's two branches then grows by 15.4 ps, and the
two registers hang off different branches. Over the 4,890 ends that the
flow read under 30 ps, the sign-off is lower by 0.57 ps at the median, 3.2
ps at 1 in 100 and up to 16.0 ps (``u_xbar`` beat and stage registers).
Every end that drifts that far sat at 16 ps or more in the flow, and an
18 ps routed margin would pad about 8,300 ends, so the routed margin stays
6 ps and the comment in ``flow/rxb_top/config.tcl`` gives these figures.

SLVT
----

The top's SLVT cells rose from 455 to 1,177 in release 1.1. The hold and
ECO stages never change the count; 799 of the 1,177 were made SLVT by the
setup repair of 8_setup and 280 by that of 5_global_place, 93 are the clock
trunk and 5 come from synthesis. Before detailed routing the layout
program's setup repair resizes the whole design for slack and area, on
paths that meet too, and often takes a smaller SLVT cell for a larger RVT
one (``RSZ-0051 Resized 10447 instances ... 1192 VT`` with no end failing).
Release 1.1's partition views left the top's 8_setup with no failing end,
so the lighter pass made 795 cells SLVT; with release 1.0's views one end
failed and the fuller pass moved 1,281 SLVT cells away. All 799 sat on
paths with 176 ps or more of setup slack after routing. The routed top now
returns each SLVT cell to RVT where setup at SS keeps 100 ps through it and
through its drivers (``flow/rxb_top/11_finish.tcl``); the flavours share
every shape but the implant, so no wire moves.

The partition's SLVT cells are not returned. They rose from 0.62% in
release 1.1 to 2.24% (738 of 32,965 cells) on ``scan-record``, by the same
whole-design resizing (``RSZ-0051 ... 11483 VT`` at global placement,
``16242 VT`` at routing). This layout took more of them than release 1.1's
because its placement was driven by a false slack on the unbuffered
``scan_en`` net (``runs/release-1.2.rst``, section Partition placement). Flat, the share is 1.88% (0.85%), against a limit of
35%.

Hold cells
----------

``scan-record`` is the layout of 3eac1aa built from an empty build tree on
a machine without swap, and signed off with ``--record``
(``make signoff THREADS=8 SIGNOFF_FLAGS=--record``). ``make
hold-end-kinds`` on it gives the ends that each round served:

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - end
     - 9_hold
     - 10_eco_fast
     - 10_eco_shift
     - 7_route (partition)
     - 8_eco (partition)
   * - D of a scan flop (SE from ``scan_en`` through buffers)
     - 98
     - 5
     - 0
     - 1,793
     - 5
   * - partition ``fill_data`` pins
     - 4,080
     - 0
     - 0
     -
     -
   * - partition ``hit_data`` pins
     - 1,986
     - 0
     - 0
     -
     -
   * - partition ``hit_mask``, ``hit_header``, ``fill_header`` pins
     - 478
     - 0
     - 0
     -
     -
   * - partition ``hit_valid``, ``fill_valid`` pins
     - 0
     - 0
     - 16
     -
     -
   * - partition ``scan_in`` pins
     - 1
     - 0
     - 3
     -
     -
   * - SI of a scan flop
     - 331
     - 10
     - 948
     - 596
     - 0
   * - SE of a scan flop
     - 0
     - 0
     - 0
     - 0
     - 0
   * - output ports (``cl_data``, ``cl_side``)
     - 84
     - 77
     - 55
     -
     -
   * - SRAM pins
     - 3
     - 0
     - 0
     -
     -
   * - logic
     - 18
     - 1
     - 0
     - 65
     - 0
   * - cells added
     - 7,093
     - 95
     - 1,030
     - 2,078
     - 4

10_eco_slow added none. The shift round now pads the chains and the
ingress pins that stay timed in shift mode, 1,030 cells against 12,974.
The partition's SE pins need no padding any more (201 ends in release 1.1),
since no repair buffers the frozen tree. The functional rounds at the top
still leave ``scan_en`` free, as they did, so they pad 341 SI ends against
clk_x; whether the shift round alone would pad the same ends was not tried.

``make hold-buffers`` on ``scan-record``, with power at TT on the workload
from the sign-off's instance table, beside release 1.1:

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

By cell, the top has 1,709 HB1xp67, 3,416 HB2xp67, 3,050 HB3xp67 and 43
HB4xp67 with 5 BUFx2 and 3 BUFx4, and the partition 774, 338, 637 and 274
with 43 BUFx2 and 16 BUFx4. Their power at TT is 0.422 mW at the top
(0.490) and 0.074 mW in the partition (0.051).

The top's hold cells fell by 39.3% and their area by 40.2%, short of the
70% aimed at (at most 4,062 cells and 311.5 um2). What limits it is the
ingress: 6,571 cells, 518.3 um2, sit on the partitions' pins, nearly all
placed by 9_hold to cover the 24 ps by which flat timing reads those pins
under the partitions' views (section Ingress hold in flat timing). Without
that gap the top needed 1,662 cells (``scan-trial-1``) and flat hold
failed. Closing the gap needs flat timing to remove the pessimism on the
clock path that the reference register and the capturing register share,
or a repair that reads flat timing; neither was tried.

The partition's cells rose by 20% (1,731 to 2,082), from 358 to 600
cells on logic and registers to D and from 541 to 617 to SI. The
partition's flow changed only in how it builds the ``scan_en`` tree, and
that is the cause: kept whole and unbuffered during global placement, the
net misled the timing-driven placer (``runs/release-1.2.rst``, section
Partition placement).

Sign-off of the layout
----------------------

``scan-record`` signed off both levels with ``--record`` on 3eac1aa, from
an empty build tree on a machine without swap. ``scan-record-2`` signed off
the top again with ``--record`` on 19e0d30, after the functional cut of the
partitions' ``scan_in[1]`` and ``[2]`` was taken back; the layouts are the
same, since the flow does not read the functional deselection file.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure
     - ``rxb_port``, ``scan-record``
     - ``rxb_top``, ``scan-record``
     - ``rxb_top``, ``scan-record-2``
   * - verdict
     - PASS, 27 passed
     - FAIL, 27 passed; exceptions failed (blanket), sdc open
     - OPEN, 28 passed; sdc open (the ``tool:`` row)
   * - worst setup, func SS
     - +56.0 ps (+27.6)
     - +80.2 ps
     - +80.2 ps (+38.1)
   * - worst hold, func FF
     - +7.8 ps (+4.0)
     - +3.9 ps
     - +3.9 ps (+1.4); shift +12.6 ps
   * - exceptions, excepted ends, timed ends
     - 10 (8), 13,759 (12), 16,365 (30,112)
     - 17, 17,804, 31,518
     - 17 (13), 17,788 (79), 31,534 (49,247)
   * - power at TT on the workload
     - 8.46 mW (8.55)
     -
     - 260.4 mW (261.2), 219.9 mW of it in the SRAMs (220.7)
   * - standard cell area
     - 5,517.4 um2 (5,514.6)
     -
     - 7,742.8 um2 (8,092.9)
   * - time at 6 jobs, peak memory
     - 14 min, beside the top's layout
     - 73 min, 46,139 MiB
     - 80 min, 44,718 MiB

Release 1.1's figures are in brackets. The sdc items failed as before, on
the moved budgets (-min +0.2508 ns on ``fill_data`` and +0.2359 ns on
``hit_data`` at SS, up to +0.025 ns in shift mode), since the partition's
inner latency grew from 219.0, 198.3 and 219.1 ps to 239.9, 235.9 and 250.8
ps (clk_x, clk_s, clk_f at SS); ``signoff/pending`` gives the new figures.

Flat timing on the flow's extraction of the same layout (``make
flat-timing-routed``) passed every mode at SS and FF: worst setup +43.6 ps
(func SS), worst hold +6.6 ps (shift FF), +6.9 ps (func and capture FF) and
+7.8 ps inside the partition (func FF); insertion delay 580.2, 573.8 and
580.2 ps (limits 595, 714, 714), skew 67.0, 32.8 and 29.7 ps, no crossing
register over 100 ps, and the SRAM clocks 80.5 to 145.5 ps ahead of their
writers.

Memory
------

The machine has 48,330 MiB and no swap. At 6 jobs the top's sign-off
peaked at 46,139 MiB (``scan-record``) and 44,718 MiB (``scan-record-2``),
both 12 to 13 minutes in, when two mutant proofs (yosys, 11 to 12 GiB each)
ran beside the sign-off's own process (13 to 16 GiB while it cut the DRC
windows) and an IR or power job (6.7 to 7.6 GiB). A tenth of the memory
free means at most 43,497 MiB, so ``make signoff`` now gives the top's
sign-off 4 jobs (``SIGNOFF_TOP_JOBS``); the peak and time at 4 are those of
the release run.
