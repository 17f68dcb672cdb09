Runs
====

One row per run that decided something. Timing is at the slow corner with
5% derates and 3% setup uncertainty, hold at the worse of SS and FF; before
the clock tree the clocks are ideal, so hold is indicative only. Routed rows
give sign-off's figures where it ran, else the flow's own. Area is the
standard-cell area without macros, fill and taps. DRC counts the router's
markers.

.. list-table::
   :header-rows: 1
   :widths: 16 9 10 13 8 8 8 8 6 10

   * - run
     - commit
     - level
     - stage reached
     - WNS ps
     - TNS ps
     - hold ps
     - overflow
     - DRC
     - area um2
   * - ``port-place-1``
     - before 0311fac
     - ``rxb_port``
     - detailed placement
     - -104.2
     - -1,061
     -
     -
     -
     -
   * - ``port-place-2``
     - 0311fac
     - ``rxb_port``
     - detailed placement
     - 0 (+59.7)
     - 0
     - +20.2
     -
     -
     - 5,525
   * - ``port-place-3``
     - fad6217
     - ``rxb_port``
     - detailed placement
     - 0 (+63.6)
     - 0
     - +20.2
     -
     -
     - 5,074
   * - ``top-place-1``
     - fad6217
     - ``rxb_top``
     - detailed placement
     - 0 (+141.3)
     - 0
     - -16.2
     -
     -
     - 6,684
   * - ``port-route-1``
     - 54c9f5d
     - ``rxb_port``
     - GDS, sign-off PASS
     - 0 (+28.3)
     - 0
     - +8.4
     - none
     - 0
     - 5,743
   * - ``top-route-1``
     - f3c5d61
     - ``rxb_top``
     - detailed route
     -
     -
     -
     - none
     - 2,202
     -
   * - ``top-route-2``
     - 54c9f5d
     - ``rxb_top``
     - GDS; sign-off stopped after 63 min with crossings, equiv, rtl,
       electrical and slack failing
     - 0 (+115.6 flow, SS)
     - 0
     - -16.4 (FF)
     - none
     - 0
     -
   * - ``port-route-2``
     - 312a600
     - ``rxb_port``
     - GDS, sign-off PASS on the final testbench
     - 0 (+28.3)
     - 0
     - +8.4
     - none
     - 0
     - 5,743
   * - ``top-route-3``
     - 312a600
     - ``rxb_top``
     - GDS; sign-off not finished when this landed
     - 0 (+135.5 flow, SS)
     - 0
     - +45.9 flow, SS
     - none
     - 0
     -
   * - ``port-route-3``
     - 710fda9
     - ``rxb_port``
     - GDS, sign-off PASS (27 passed); the same layout as ``port-route-2``
     - 0 (+28.3)
     - 0
     - +8.4
     - none
     - 0
     - 5,743
   * - ``top-route-4``
     - 710fda9
     - ``rxb_top``
     - GDS; sign-off: 22 checks passed, the constraint audit timed out,
       drc not finished when this landed
     - 0 (+80.1)
     - 0
     - +14.3 (shift FF)
     - none
     - 0
     -
   * - ``top-gate-copies``
     - 1c3cded, ``TOP_GATE_COPIES=1``
     - ``rxb_top``
     - GDS, flat timing and clock report on its own extraction; not taken
     - 0 (+19.2 flat)
     - 0
     - -11.2 (flat, FF)
     - none
     - 0
     -
   * - ``port-closure-1``
     - a8f2391
     - ``rxb_port``
     - sign-off PASS (26 passed, lock not applicable in its worktree)
     - 0 (+39.2)
     - 0
     - +9.7 (func FF)
     - none
     - 0
     - 5,709
   * - ``top-trunk-1``
     - 8a4436d, partition of 710fda9
     - ``rxb_top``
     - GDS, flat timing and clock report on its own extraction; gate sets
       10.8 ps apart
     - 0 (+19.2 flat)
     - 0
     - +2.3 (flat, shift FF)
     - none
     - 0
     -
   * - ``top-trunk-2``
     - ce85f40 and the SRAM tap, partition of 710fda9
     - ``rxb_top``
     - GDS, flat timing and clock report; gate sets 12.4 ps apart
     - 0 (+30.0 flat)
     - 0
     - +4.8 (flat, func FF)
     - none
     - 0
     -
   * - ``top-trunk-3``
     - 285aebf, partition of a8f2391
     - ``rxb_top``
     - GDS, flat timing and clock report; every clock figure met
     - 0 (+30.0 flat)
     - 0
     - +8.3 (flat, shift FF)
     - none
     - 0
     -
   * - ``top-route-5``
     - layout of 285aebf, sign-off at 77e2848
     - ``rxb_top``
     - sign-off FAIL: 27 passed, ir and sdc failed
     - 0 (+151.5)
     - 0
     - +15.7 (FF)
     - none
     - 0
     - 9,911
   * - ``top-route-6``
     - d374467
     - ``rxb_top``
     - GDS; ir check alone PASS, flat timing, clock report and own checks
       PASS; its whole sign-off is that of ``release-1.0``, whose layout is
       the same
     - 0 (+30.0 flat)
     - 0
     - +7.5 (flat, shift FF)
     - none
     - 0
     -
   * - ``release-1.0``
     - 6f7fdca, clean checkout
     - ``rxb_port``
     - sign-off PASS, 27 passed; own checks PASS; also PASS with
       ``--release`` (28 passed) on the same layout
     - 0 (+39.2)
     - 0
     - +9.7 (FF)
     - none
     - 0
     - 5,709
   * - ``release-1.0``
     - 6f7fdca, clean checkout
     - ``rxb_top``
     - sign-off OPEN, 28 passed, sdc open (tool: row); flat timing, clock
       report, own checks and hand-off PASS
     - 0 (+51.6; +38.1 flat)
     - 0
     - +14.2 (shift FF; +4.9 flat)
     - none
     - 0
     - 9,936
   * - ``hold-base``
     - fb07352
     - both
     - GDS; hold cells 3,678 in the partition and 34,094 at the top, as in
       ``release-1.0``; the base of ``hold-drift`` and ``hold-buffers``
     - 0 (+30.0 / +50.1)
     - 0
     - +10.0 / +47.1 (SS)
     - none
     - 0
     - 5,709 / 9,936
   * - ``hold-trial-1``
     - fb07352 with the delay cells free for hold repair
     - both
     - GDS, no router violation on any stage; hold cells 2,880 (195.4 um2)
       and 32,517 (1,996.0 um2)
     -
     -
     -
     - none
     - 0
     -
   * - ``hold-trial-2``
     - as ``hold-trial-3`` without the outputs' second reference
     - both
     - GDS; hold cells 1,731 and 13,349; flat hold failed on ``cl_data``
       (-17.5 ps func FF, -1.3 ps shift FF)
     -
     -
     - -17.5 (flat)
     - none
     - 0
     -
   * - ``hold-trial-3``
     - dbf407f
     - both
     - GDS; hold cells 1,731 (129.0 um2) and 13,541 (1,038.2 um2); flat
       timing on the flow's extraction PASS
     - 0 (+16.3 flat)
     - 0
     - +6.7 (flat, FF)
     - none
     - 0
     - 5,515 / 8,093
   * - ``hold-record``
     - dbf407f
     - ``rxb_port``
     - sign-off PASS, 27 passed, with ``--record``; own checks PASS
     - 0 (+27.6)
     - 0
     - +4.0 (FF)
     - none
     - 0
     - 5,515
   * - ``hold-record``
     - dbf407f
     - ``rxb_top``
     - sign-off OPEN, 28 passed, sdc open (tool: row), with ``--record``;
       flat timing, clock report and own checks PASS
     - 0 (+38.1; +25.6 flat)
     - 0
     - +1.4 (FF; +1.4 flat)
     - none
     - 0
     - 8,093
   * - ``release-1.1``
     - 70fb3ed, clean checkout
     - ``rxb_port``
     - sign-off PASS, 28 passed, record passed; own checks PASS; the layout
       of ``hold-record`` (same MD5)
     - 0 (+27.6)
     - 0
     - +4.0 (FF)
     - none
     - 0
     - 5,515
   * - ``release-1.1``
     - 70fb3ed, clean checkout
     - ``rxb_top``
     - sign-off OPEN, 29 passed, sdc open (tool: row), record passed; flat
       timing, clock report, own checks and hand-off PASS
     - 0 (+38.1; +25.6 flat)
     - 0
     - +1.4 (FF; +1.4 flat)
     - none
     - 0
     - 8,093
   * - ``scan-trial-1``
     - before 86d8b1e, without the ingress hold uncertainty
     - ``rxb_top``
     - GDS; hold cells 1,662; flat hold failed at FF in functional mode
       (-3.9 ps on 2,773 ``fill_data`` ends)
     -
     -
     - -3.9 (flat, FF)
     - none
     - 0
     -
   * - ``scan-trial-2``
     - 86d8b1e
     - both
     - GDS; hold cells 2,082 and 8,218 (flow's counts); flat timing on the
       flow's extraction PASS in func, shift and capture
     - 0 (+43.6 flat)
     - 0
     - +6.6 (flat, shift FF)
     - none
     - 0
     -
   * - ``scan-record``
     - 3eac1aa, empty build tree, no swap
     - ``rxb_port``
     - sign-off PASS, 27 passed, with ``--record``
     - 0 (+56.0)
     - 0
     - +7.8 (FF)
     - none
     - 0
     - 5,517
   * - ``scan-record``
     - 3eac1aa, empty build tree, no swap
     - ``rxb_top``
     - sign-off FAIL, 27 passed, with ``--record``: exceptions failed its
       blanket item on clk_s and clk_f, sdc open (tool: row); peak memory
       46,139 of 48,330 MiB at 6 jobs
     - 0 (+80.2)
     - 0
     - +3.9 (FF)
     - none
     - 0
     - 7,743
   * - ``scan-record-2``
     - 19e0d30, the layout of ``scan-record``
     - ``rxb_top``
     - sign-off OPEN, 28 passed, sdc open (tool: row), with ``--record``;
       flat timing on the flow's extraction PASS in every mode; peak memory
       44,718 MiB at 6 jobs
     - 0 (+80.2; +43.6 flat)
     - 0
     - +3.9 (FF; +6.6 flat)
     - none
     - 0
     - 7,743
   * - ``release-1.2``
     - 7fbf12a, clean checkout, no swap
     - ``rxb_port``
     - sign-off PASS, 28 passed, record passed; own checks PASS; the layout
       of ``scan-record`` (same MD5)
     - 0 (+56.0)
     - 0
     - +7.8 (FF)
     - none
     - 0
     - 5,517
   * - ``release-1.2``
     - 7fbf12a, clean checkout, no swap
     - ``rxb_top``
     - sign-off OPEN, 29 passed, sdc open (tool: row), record passed; flat
       timing in func, shift and capture, clock report, own checks and
       hand-off PASS; peak memory 41,468 MiB at 4 jobs
     - 0 (+80.2; +54.1 flat)
     - 0
     - +3.9 (FF; +3.8 flat)
     - none
     - 0
     - 7,743
   * - ``rebuild-1.0``
     - 6f7fdca, empty build tree
     - both
     - GDS of both levels rebuilt (34,094 hold cells at the top, as
       released); not signed off again
     -
     -
     -
     -
     -
     -
   * - ``rebuild-1.1``
     - 70fb3ed, empty build tree
     - both
     - GDS of both levels rebuilt (13,541 hold cells at the top, as
       released); flat timing on the flow's extraction: clk_x registers
       483.9 to 553.8 ps at SS (this release's layout: 513.2 to 580.2)
     - 0 (+16.3 flat)
     - 0
     - +6.7 (flat, FF)
     - none
     - 0
     -
   * - ``port-scan-en-held``
     - after 7fbf12a, ``PLACE_SCAN_EN_HELD=1``
     - both
     - GDS, not signed off: partition 1,511 hold cells, SLVT 0.54%, inner
       latency 228.9 / 203.9 / 249.2 ps, SE proof 6,875 of 6,875; top 7,693
       hold cells; flat timing on the flow's extraction missed shift hold
       at FF on 7 ``cl_data`` outputs, clk_x insertion 578.6 ps
     - 0 (+30.6 flat)
     - 0
     - -1.0 (flat, shift FF)
     - none
     - 0
     -
   * - ``area-aging``
     - fbf3a9a and three rewrites
     - ``rxb_port``
     - floorplan stopped: starting utilization 53.29% (53.55, 53.53,
       53.54%) with an expired bit per entry, 52.01% without the aging
       change, 52.44% in the released form (6d5c511)
     -
     -
     -
     -
     -
     - 4,429 synthesized
   * - ``trial-1.3``
     - 6d5c511
     - both
     - GDS; partition sign-off slack PASS (setup +44.8, hold +6.0 ps), flat
       timing on the flow's extraction PASS in three modes, clk_x insertion
       567.8 ps; the top's sign-off slack FAIL, hold -1.3 ps at FF on
       ``crd_valid[7]``
     - 0 (+34.0 flat)
     - 0
     - -1.3 (FF)
     - none
     - 0
     - 7,687
   * - ``top-credit-hold``
     - 58d9505
     - ``rxb_top``
     - GDS from 10_eco_fast with the credit inputs padded 16 ps more (77
       hold buffers); sign-off slack PASS
     - 0 (+104.9)
     - 0
     - +3.3 (FF)
     - none
     - 0
     -
   * - ``release-1.3-first``
     - a4d58cf, clean checkout outside the project's folder
     - ``rxb_port``
     - stopped after the partition's sign-off: FAIL on record
       (``excepted_endpoints`` 13,761 against 13,759 recorded), lock N/A
     - 0 (+44.8)
     - 0
     - +6.0 (FF)
     - none
     - 0
     - 5,537
   * - ``release-1.3``
     - 2c2692f, clean checkout, no swap
     - ``rxb_port``
     - sign-off PASS, 28 passed, record passed
     - 0 (+44.8)
     - 0
     - +6.0 (FF)
     - none
     - 0
     - 5,537
   * - ``release-1.3``
     - 2c2692f, clean checkout, no swap
     - ``rxb_top``
     - sign-off OPEN on sdc alone, 29 passed, record passed; flat timing
       PASS in three modes
     - 0 (+104.9; +42.4 flat)
     - 0
     - +3.3 (FF; +3.3 flat)
     - none
     -
     - 7,688

   * - ``packer-order-1``
     - d1bebdb
     - ``rxb_port``
     - routed, sign-off slack and power; the packer without clock gates
     - 0 (+43.6)
     - 0
     - +7.3 (FF)
     - none
     - 0
     - 5,609
   * - ``packer-order-2``
     - 0de8b2f
     - ``rxb_port``
     - routed, sign-off slack PASS after the shift hold round
     - 0 (+63.3)
     - 0
     - +7.5 (FF)
     - none
     - 0
     - 5,570
   * - ``release-1.4-first``
     - d05d61f, clean checkout, no swap
     - ``rxb_port``
     - sign-off PASS, 28 passed, record passed
     - 0 (+63.3)
     - 0
     - +7.5 (FF)
     - none
     - 0
     - 5,570
   * - ``release-1.4-first``
     - d05d61f, clean checkout, no swap
     - ``rxb_top``
     - sign-off OPEN on sdc alone, 29 passed, record passed; own clock
       report FAIL (clk_x insertion 598.9 ps, limit 595)
     - 0 (+92.1)
     - 0
     - +5.9 (FF)
     - none
     -
     - 7,711
   * - ``clock-root-1``
     - 62cd7da
     - ``rxb_top``
     - routed on the partition without its clk_f root buffer; flat timing
       on the flow's extraction FAIL on ``rst_f_n`` to ``u_port0`` (setup
       -45.9 ps), clock report PASS (clk_x 558.0 ps)
     - -45.9 (flat)
     -
     -
     - none
     -
     -
   * - ``reset-bound-1``
     - f6e0dfd
     - ``rxb_top``
     - routed; flat timing on the flow's extraction PASS in every mode
       (clk_x 580.4 ps); sign-off slack FAIL on one hold end (-1.3 ps, FF)
     - 0 (+36.6 flat)
     - 0
     - -1.3 (FF)
     - none
     -
     - 8,312
   * - ``beat-hold-1``
     - e6cd721
     - ``rxb_top``
     - routed, sign-off slack PASS (36 of 36), recorded in 80cff21
     - 0 (+86.7)
     - 0
     - +1.5 (FF)
     - none
     -
     - 8,312
   * - ``beat-hold-1``
     - e6cd721
     - ``rxb_port``
     - routed, sign-off slack PASS (30 of 30), recorded in 80cff21
     - 0 (+53.0)
     - 0
     - +6.0 (FF)
     - none
     - 0
     - 5,577
   * - ``release-1.4``
     - 80cff21, clean checkout, no swap
     - ``rxb_port``
     - sign-off PASS, 28 passed, record passed
     - 0 (+53.0)
     - 0
     - +6.0 (FF)
     - none
     - 0
     - 5,577
   * - ``release-1.4``
     - 80cff21, clean checkout, no swap
     - ``rxb_top``
     - sign-off OPEN on sdc alone, 29 passed, record passed; flat timing
       PASS in three modes; own clock report FAIL (clk_x insertion 608.7
       ps, limit 595)
     - 0 (+86.7; +45.4 flat)
     - 0
     - +1.5 (FF; +1.5 flat)
     - none
     -
     - 8,312
   * - ``trunk-spacing-1``
     - 1f45213
     - ``rxb_top``
     - routed with the trunk at twice the spacing; sign-off slack PASS,
       recorded in 95ba8cd; clock report PASS on the sign-off's extraction
       of the top (clk_x insertion 571.0 ps), flat timing PASS in three
       modes
     - 0 (+88.1; +36.6 flat)
     - 0
     - +4.2 (FF; +3.9 flat)
     - none
     - 0
     - 8,449
   * - ``release-1.4-3``
     - c2b418b, clean checkout, no swap
     - ``rxb_port``
     - sign-off PASS, 28 passed, record passed
     - 0 (+53.0)
     - 0
     - +6.0 (FF)
     - none
     - 0
     - 5,577
   * - ``release-1.4-3``
     - c2b418b, clean checkout, no swap
     - ``rxb_top``
     - sign-off OPEN on sdc alone, 29 passed, record passed; flat timing
       PASS in three modes; own clock report PASS (clk_x insertion 571.0
       ps); every own check and the hand-off PASS
     - 0 (+88.1; +45.4 flat)
     - 0
     - +4.2 (FF; +3.9 flat)
     - none
     - 0
     - 8,449
Releases
--------

A release is named by its commit. Its figures come from ``make signoff`` and
``make handoff`` on a clean checkout of that commit, without ``--record``:
the commit already carries, in ``runs/signoff.csv``, the records of the
layout that it builds, and the sign-off's record check compares the two.

.. list-table::
   :header-rows: 1
   :widths: 10 14 46 30

   * - release
     - commit
     - verdicts
     - record
   * - 1.0
     - 6f7fdca
     - built with ``--record``: partition PASS (27 passed), top OPEN (28
       passed, sdc open as a ``tool:`` row). Built from the commit without
       ``--record``, the top is FAIL on record, because the commit's
       ``runs/signoff.csv`` holds the figures of ``top-route-5`` (setup
       0.1515 ns against the release's 0.0516 ns); the release's records
       were committed after it, in b3fff7a
     - ``release-1.0.rst``
   * - 1.1
     - 70fb3ed
     - built without ``--record``: partition PASS (28 passed), top OPEN (29
       passed, sdc open as a ``tool:`` row), record passed at both levels;
       own checks and hand-off PASS
     - ``release-1.1.rst``, ``hold-repair.rst``
   * - 1.2
     - 7fbf12a
     - built without ``--record`` on a machine without swap: partition PASS
       (28 passed), top OPEN (29 passed, sdc open as a ``tool:`` row), record
       passed at both levels; own checks, flat timing in three modes and
       hand-off PASS
     - ``release-1.2.rst``, ``scan-modes.rst``
   * - 1.3
     - 2c2692f
     - built without ``--record`` on a machine without swap: partition PASS
       (28 passed), top OPEN (29 passed, sdc open as a ``tool:`` row), record
       passed at both levels; own checks, flat timing in three modes and
       hand-off PASS
     - ``release-1.3.rst``
   * - 1.4
     - c2b418b
     - built without ``--record`` on a machine without swap: partition PASS
       (28 passed), top OPEN (29 passed, sdc open as a ``tool:`` row), record
       passed at both levels; own checks, flat timing in three modes, the
       clock report and hand-off PASS. The candidates d05d61f and 80cff21
       failed the clock report on the clk_x insertion delay (598.9 and
       608.7 ps, limit 595)
     - ``release-1.4.rst``

Records
-------

- ``trial-netlist.rst``: first synthesis, the choice of ``OPEN_SECTORS``, and
  both levels placed (``port-place-1`` to ``port-place-3``, ``top-place-1``).
- ``function-checks.rst``: the testbench and mutant runs, and the hit
  ingress that Yosys reads differently.
- ``first-full-pass.rst``: both levels to GDS and sign-off, the clock tree
  trials, the header bank's pins, the top's hold and the fixes after the
  first top sign-off (``port-route-1``, ``top-route-1`` onwards).
- ``top-closure.rst``: the test pins' slew, the shift mode's budgets, the
  early run in CI, and the trials on the top's clock tree (``port-route-3``,
  ``top-route-4``, ``top-gate-copies``).
- ``top-constraint-audit.rst``: the time of the top's constraint audit,
  measured port by port, and why the form of the budgets is not its cause.
- ``port-closure.rst``: the partition's fixed outline, crossing uncertainty
  and matched inner trees (``port-closure-1``).
- ``top-clock-trunk.rst``: the designed clock trunk of the top, its figures
  before and after, and the hold buffers by class (``top-trunk-1`` to
  ``top-trunk-3``).
- ``top-signoff.rst``: the top's first whole sign-off, its time and memory,
  the IR miss in the north rows and its fix, and the port budgets that the
  sign-off reads from the partitions' pins (``top-route-5``,
  ``top-route-6``).
- ``hold-repair.rst``: hold repair with the kit's delay cells, the margins
  from the measured drift, the corners, the cluster outputs' reference, and
  the hold cells by class and cell before and after (``hold-base`` to
  ``hold-record``).
- ``scan-modes.rst``: each scan flop input timed only in the mode that
  selects it, the scan select proofs, the capture cycle, the ingress hold
  gap in flat timing, the margins, the SLVT cells and the hold cells by
  round and kind (``scan-trial-1`` to ``scan-record-2``).
- ``release-1.4.rst``: release 1.4, the packer's arrival order and its
  clock gates, the partition's shift hold round, the testbench cases and
  the mutant that no port input reaches, the first release run and its
  clock insertion miss, the layout changes for it (the clk_f root buffer,
  the bound on the partitions' reset pins, the beat registers' hold), the
  second release run and the trunk's spacing rule that the router dropped,
  the records, and the figures of ``make signoff`` and ``make handoff`` on
  a clean checkout of c2b418b (``packer-order-1``, ``packer-order-2``,
  ``release-1.4-first``, ``clock-root-1``, ``reset-bound-1``,
  ``beat-hold-1``, ``release-1.4``, ``trunk-spacing-1``,
  ``release-1.4-3``).
- ``release-1.3.rst``: release 1.3, the three RTL faults and their mends,
  the starting utilization of the first aging mend, the testbench cases,
  the top's credit inputs at sign-off, the records, and the figures of
  ``make signoff`` and ``make handoff`` on a clean checkout of 2c2692f
  without swap: both levels' verdicts, the figures beside release 1.2's,
  flat timing on both extractions, time and memory, and the hand-off
  (``area-aging``, ``trial-1.3``, ``top-credit-hold``,
  ``release-1.3-first``, ``release-1.3``).
- ``release-1.2.rst``: release 1.2, ``make signoff`` without ``--record``
  and ``make handoff`` on a clean checkout of 7fbf12a without swap, with
  both levels' verdicts, the changed figures beside release 1.1's, the hold
  cells by class, mode and cell, the removed checks, the partition's
  placement and the trial ``port-scan-en-held``, time and memory, and the
  hand-off (``release-1.2``).
- ``release-1.1.rst``: release 1.1, ``make signoff`` without ``--record``
  and ``make handoff`` on a clean checkout of 70fb3ed, with both levels'
  verdicts, the changed figures beside release 1.0's, time and memory, and
  the hand-off (``release-1.1``).
- ``release-1.0.rst``: release 1.0, ``make signoff`` and ``make handoff``
  on a clean checkout of 6f7fdca, with both levels' verdicts, worst paths,
  time and memory, and the hand-off files (``release-1.0``).
- The protocol models and the replay rule that they called for are recorded
  in the specification, section Protocol models.
