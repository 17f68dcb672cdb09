Top constraint audit
====================

The sign-off's constraint audit of the top, which serves its checks sdc,
exceptions, clocks and constrained, did not finish on the layout of 710fda9
within 60 minutes (patience 3). The audit searches the paths of every port
twice, once before and once after it applies the exceptions. Its progress
file shows the first pass complete (6,689 input and 1,203 output rows) and
the second pass stopped at 1,243 rows, 1,192 of them outputs and 51 inputs
(``fill_data[1015]`` was the last). The slice budgets refer to the
partitions' clock pins, which lie behind the clock mux and the gate sets,
and a path search from a port can be slow behind such a reference. That
form was suspected and has been measured. It is not the cause.

Measurement
-----------

The routed top of 710fda9 was loaded in OpenROAD (``-threads 1``) as the
audit loads it: the SS Liberty of the cells, the partition's slow view and
the SRAMs' views, the sign-off's ``final.odb`` and ``SS.spef``, with
``PORT_VIEWS=build/rxb_port``, ``SIGNOFF_ROLE=slow``, ``::clock_tree_built``
set, clocks propagated and on-chip variation. After one full update each
port was timed alone with::

    set ends [find_timing_paths -path_delay min_max -from [get_ports $port]]

and ``-to`` for outputs. The sample is every 67th of the 6,708 inputs in
name order (101 ports), timed in CPU seconds, because other jobs kept the
machine's load between 5 and 15 on its 15 cores. The variants of the
functional constraints were these:

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - constraints
     - ``hit_data[0]``, s
     - sample, s a port
   * - as committed
     - 0.290
     - 0.367, 0.427
   * - as committed, without the three exceptions
     - 0.294
     - 0.359
   * - slice budgets on ``-clock`` alone, moved by the clock's leg from
       the partition's gate to its pin
     -
     - 0.429, 0.359
   * - the same, with the cluster and credit budgets also on ``-clock``
       (no reference pin at all)
     -
     - 0.374

With the committed constraints ``fill_data[0]`` took 0.294 s and
``crd_valid[0]`` 0.289 s. The outputs ``hit_ready[0]`` and ``fill_credit[0]``
took 6 to 7 ms and ``cl_data[0]`` under 1 ms. A full update took 26 to 30 s
at the same load, so each search from an input costs about 1% of one. The
form of the budgets and the exceptions change nothing beyond the spread of
the load. Run in pairs, the committed and the plain forms came out once
0.367 against 0.429 s and once 0.427 against 0.359 s.

Cause
-----

The audit's time is set by its number of input searches. Two passes over
6,689 inputs at 0.36 to 0.43 s take 80 to 96 minutes, against the 60
minutes that patience 3 allows. The outputs add under a minute. The rate of
about 2.7 s a port given for the second pass in the pending list divided
the pass's time by all its rows, and most of those rows are fast outputs.
The first pass took most of the hour.

The constraints are unchanged. The pending row ``rxb_top_constraint_audit``
stays until the audit is given the time that it needs.

Plain port delays for the slices
--------------------------------

A budget on ``-clock clk_s`` or ``-clock clk_f`` without a reference pin
cannot replace the committed form by adding the pin's arrival. The timer
adds the generated clock's latency at its source to such a delay, and for
every slice it takes the gate of partition 0 (510.3 ps late at SS, against
547.6 ps at partition 5's own gate). Moved by the whole arrival at the
partition pin, the slice ports' slack differed from the committed form by
up to 518 ps. Moved by each partition's leg from its own gate to its pin
(39 to 49 ps at SS), setup slack differed by -42.8 to +37.3 ps and hold
slack by -34.9 to +29.4 ps over the 6,667 timed hit, fill and scan ports
at SS. The worst cases were all in partition 5, whose gate is 37.3 ps later
than partition 0's. Measuring the pin and gate arrivals while the
constraints were read also took about 10 minutes, because the timer
searched again for each pin. This form was not pursued.

Not run
-------

The slack comparison at FF and in shift mode, the sign-off's audit and the
early run on the synthesis netlist were not run, because the constraints
were not changed. The probe and the comparison are not project checks and
are not kept in the repository.
