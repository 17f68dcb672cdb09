Runs
====

One row per run that decided something. Timing is at the slow corner with
5% derates and 3% setup uncertainty; before the clock tree the clocks are
ideal, so hold is indicative only. Area is the placed standard-cell area
without macros. Routing figures (overflow, DRC) are empty until a level is
routed.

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

Records
-------

- ``trial-netlist.rst``: first synthesis, the choice of ``OPEN_SECTORS``, and
  both levels placed (``port-place-1`` to ``port-place-3``, ``top-place-1``).
- ``function-checks.rst``: the testbench and mutant runs, and the hit
  ingress that Yosys reads differently.
- The protocol models and the replay rule that they called for are recorded
  in the specification, section Protocol models.
