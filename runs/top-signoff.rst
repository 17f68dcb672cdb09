Top sign-off with the designed trunk
====================================

The top was signed off on the layout of 285aebf with the partition of
a8f2391 (``top-route-5``), in a detached checkout of 77e2848 whose build
folder held that layout and the partition's passing run (``port-closure-1``).
It was the first run of the top to reach its end. It ran at 8 threads with
``patience = 8`` and took 2 h 28 min of wall time (16.6 CPU hours).

Verdicts
--------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 63 s
    PASS  structure    6 of 6 items passed, 78 s
    PASS  design       14 of 14 items passed, 84 s
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 203 s
    PASS  placement    4 of 4 items passed, 282 s
    PASS  crossings    4 of 4 items passed, 326 s
    PASS  rtl          6 of 6 items passed, 356 s
    PASS  bench        16 of 16 items passed, 901 s
    PASS  coverage     3 of 3 items passed, 1002 s
    PASS  parasitics   3 of 3 items passed, 1048 s
    PASS  electrical   13 of 13 items passed, 1051 s
    PASS  slack        36 of 36 items passed, 1054 s
    PASS  corners      11 of 11 items passed, 1059 s
    PASS  grid         7 of 7 items passed, 1270 s
    PASS  lvs          7 of 7 items passed, 1506 s
    PASS  power        3 of 3 items passed, 1525 s
    PASS  macros       15 of 15 items passed, 1783 s
    PASS  gatesim      24 of 24 items passed, 1958 s
    FAIL  ir           0 of 2 items passed, 3102 s
    PASS  routing      6 of 6 items passed, 3748 s
    PASS  mutants      2 of 2 items passed, 5062 s
    PASS  drc          3 of 3 items passed, 7437 s
    PASS  exceptions   3 of 3 items passed, 8826 s
    PASS  clocks       10 of 10 items passed, 8827 s
    PASS  constrained  19 of 19 items passed, 8829 s
    FAIL  sdc          17 of 21 items passed, 8845 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL rxb_top (not signed off): 27 passed; failed: ir, sdc; not applicable: frozen, antenna, rebuilt, faults, record

The run failed on two checks, ir and sdc. The drop was 7.86% on VDD and 5.98% on VSS
against 2%, all of it in the top rows along the north edge between x = 511
and 591 um, where 412 hold buffers of the cluster outputs stood in one row::

    fail drop/VDD: 7.8594 % (at most 2), 55 mV at hold67741 (550.179, 195.75)
    fail drop/VSS: 5.9779 % (at most 2), 41.8 mV at hold66835 (587.277, 195.48)

The grid leaves its M5 straps out of the north pins' span, so the rails of
the top three rows (at y = 195.48, 195.75 and 196.02 um) have no via to the
straps over gaps of 37.8 to 43.4 um (x = 405 to 443, 551 to 594 and 691 to
735 um), against one via every 5.4 um on the rows below. At 710fda9 those
rows held few cells and the drop was 0.60%; the trunk's timing put 923
hold buffers on the cluster outputs, and the flow placed them next to their
pins. d374467 takes the three rows out, with their taps and end cells, before
placement (``top-route-6``). The ir check alone on that layout
(``signoff run --only ir``) passed::

    PASS  ir           2 of 2 items passed, 3503 s
    drop/VDD: 0.68614 % (at most 2), 4.8 mV at rebuffer35045 (606.258, 102.87)
    drop/VSS: 0.51414 % (at most 2), 3.6 mV at u_port2 (385.29, 42.633)

The sdc check failed on the port budgets of the hit, fill and scan pins::

    fail input_delay/func: fill_data[0], fill_data[1000], fill_data[1001] and 4229 more:
         [0.2195, 2.119] ns against the mean clock arrival at SS (min at most 0, max at least 1.9);
         hit_data[0] ... and 2437 more: [0.2009, 1.051] ns ... (min at most 0, max at least 0.85)
    fail output_delay/func: fill_credit[0] ... and 5 more: [-0.2195, 1.681] ns ...

The top has no clk_s or clk_f register of its own, so these budgets count
from the partitions' registers, as the specification requires (Clocks and
modes): each is set at the partition's clock pin and moved by the inner
latency that its view gives, 219.5 ps for clk_f and 200.9 ps for clk_s at
SS. The sign-off cannot see registers inside a hardened block, so it takes
the pin as the clock's arrival and reads the move as part of the budget.
Setting the budgets from the pin instead would judge every hit and fill
input's hold some 200 ps early and pad each of them accordingly. The check
stays open as a ``tool:`` row (``rxb_top:sdc:*_delay/*``); the project's flat
timing, which refers each budget to a register of its partition near the
clock's mean arrival, stands in and passes. The audit's other three checks,
exceptions, clocks and constrained, passed.

Time and memory
---------------

The checks ran in this order of finishing time (seconds from the start):
lock 0, size 63, structure 78, design 84, equiv 203, placement 282, crossings
326, rtl 356, bench 901, coverage 1,002, parasitics 1,048, electrical 1,051,
slack 1,054, corners 1,059, grid 1,270, lvs 1,506, power 1,525, macros 1,783,
gatesim 1,958, ir 3,102, routing 3,748, mutants 5,062, drc 7,437, then the
four checks of the constraint audit, levels and record.

- The DRC deck read 492 of the die's 2,460 windows of 10 um. A window's GDS
  holds every shape that touches it at its full length (window 0 of
  710fda9: 139,274 shapes spanning the whole die), and one window alone took
  123 s of CPU and 450 MB. Its logs hold nothing but the deck's last line.
  The windows started 29 minutes into the run and took 124 minutes, at 4
  to 5 windows a minute once the heavier checks had ended.
- The constraint audit took 87 minutes in functional mode and about 125 in
  shift mode, both started 18 minutes into the run: each path search from an
  input takes about 0.4 s and the audit makes two over each of the 6,689
  inputs (``top-constraint-audit.rst``). ``patience = 8`` gives it 160
  minutes.
- The machine's used memory peaked at 45.1 GB while the mutants' proofs
  (two Yosys sessions of 12 GB each), the sign-off's own 9 GB and the timing
  sessions ran together. At 8 threads the top's sign-off needs the machine
  to itself; a second top mutant run beside it brought the free memory to
  2 GB.

Own checks
----------

Flat timing and the clock report on ``top-route-6`` (the layout with the
north rows taken out), routed and extracted, SS:

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-route-6`` (d374467)
     - limit
   * - insertion delay clk_x / clk_s / clk_f ps
     - 557.6 / 536.4 / 554.2
     - 595 / 714 / 714
   * - skew clk_x / clk_s / clk_f ps
     - 71.1 / 35.8 / 36.8
     - 100
   * - gate set alignment ps
     - 8.7
     - 10
   * - worst crossing-register skew ps
     - -25.9
     - 100
   * - SRAM clocks against their writers ps
     - -124.0 to -57.8
     - about -60
   * - worst flat setup ps
     - +30.0 (func SS)
     - 0
   * - worst flat hold ps
     - +7.5 (shift FF)
     - 0
   * - hold buffers at the top
     - 34,094
     -

Not run
-------

- The whole sign-off of ``top-route-6``; only its ir check and the flat
  checks above ran on it. The release run later built the same layout from
  a clean checkout and signed it off whole (``release-1.0.rst``).
- ``check-ir`` read the partition's report of ``port-closure-1`` and the
  report of that ir run on ``top-route-6``, which is a partial run: 0.284% +
  0.686% = 0.970% on VDD and 0.284% + 0.514% = 0.798% on VSS, against 3%.
  It has not read a whole run's report of the top.
- On ``top-route-6`` the SLVT share (0.52% top, 0.59% flat), the channels
  (11.772 um), the scan shift through all three chains (49,512, 2,480 and
  8,472 flops, on the netlist that the ir run wrote) and the four-state run
  (56 control outputs known after reset) passed.
