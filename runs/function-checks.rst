Function checks
===============

The testbench and the mutant runs of sign-off, at both levels, on the RTL of
20a00b4 (``signoff run ... --only lock,design,bench,mutants``).

Testbench
---------

All twelve runs pass at both levels, in Verilator as sign-off builds it::

    PASS  bench        17 of 17 items passed, 134 s
    figures: bench_throughput_gbps=108.84 bench_hit_latency_cycles=12
             bench_credit_latency_cycles=4 bench_random_throughput_gbps=58.57

Mutants
-------

The first mutant run stopped before drawing anything, because the ``config``
run failed on the RTL as Yosys reads it although it passes on the RTL as
written::

    error run: with no mutant on, run test=config of rxb_tb does not pass on
    the RTL as Yosys reads it: BENCH ERROR at edge 489: 0 items left once the
    count was under the lowered limit, expected 1

Each unit was then read by Yosys on its own and simulated in place of its
RTL: the pick, the entry table, the bank interface, the packer, the fill
ingress, the crossbar and the credit return passed the ``config`` run that
way, and so did the hit ingress on its own. A scratch mutant run named the
hit ingress as the module whose reading differs. It is now simulated as
written in the mutant runs (``[[mutants.keep]]``), and the difference stays
open in ``signoff/pending`` until its cause is found.

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control logic
     - time
   * - ``rxb_top``
     - 21 of 30 (70%, at least 85%)
     - 17 of 20 (85%, at least 70%)
     - 1,515 s
   * - ``rxb_port``
     - 25 of 30 (83.3%, at least 85%)
     - passed
     - 171 s

Survivors at the top include the tag byte and the zeroed bytes of partial
sectors (``rxb_packer``), the replay rule's winner flag (``rxb_pick``), the
clk_x synchronizer that closes the fill credits (``rxb_fill_in``), and rank
updates on a free (``rxb_entry_table``). At the partition they include one
group's stored key and kind preference, the refused flag of one entry, one
rank read and one aging phase. Each wants a sharper test; none has been
answered yet.

After the testbench was sharpened (b34f1de: take order and kind order at the
end of every run, every entry of every port in the starve run), both levels
pass their mutant bars:

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control logic
   * - ``rxb_top``
     - 86.7% (at least 85%)
     - 95% (at least 70%)
   * - ``rxb_port``
     - 86.7% (at least 85%)
     - 95% (at least 70%)

The figures above the table are from 20a00b4 and are kept as the record of
that run.

The partition's next mutant run passed both bars and left five survivors.
Each was applied to a scratch copy of the RTL and the testbench was run on it
in Verilator. Four are now caught by sharper checks inside the existing runs,
so the bench keeps its twelve runs, and all twelve still pass on the RTL as
committed.

.. list-table::
   :header-rows: 1

   * - survivor
     - behaviour
     - run and check
   * - 9, ``refused[68]`` stuck at 1 in the pick's eligibility
     - While a partition holds a refused item for a cluster, it picks only
       refused items for that cluster.
     - ``contend``: the victim's acknowledgement is refused because a
       rival's item asks in the same cycle. Reads to another cluster follow,
       then a read for the shared cluster that must not leave before the
       acknowledgement, although reads go first by kind. One more blocker
       per round (118 rounds) moves the items through the entries.
   * - 11, the rank of entry 127 read from entry 125
     - Items leave in arrival order, kept exactly for every entry.
     - ``starve``: every port holds its own cluster's credits until all 128
       entries are occupied, with aging off, then streams 264 items through
       the full table. They must leave in the order taken.
   * - 25, entry 58 checked at the wrong age phase
     - Every entry is aged between ``4*age_threshold`` and
       ``4*age_threshold+4`` cycles after its write.
     - ``config``: at a threshold of 4 and a credit limit of 1, a credit
       released before the older of two fresh reads can be aged, and one
       released after the younger must be aged, must both take the older
       read. Blockers at a limit of 0 grow by one per round (125 rounds).
   * - 102, ``~f_request_x`` stuck at 1 in the fill credit grant
     - ``fill_credit`` is low within 8 cycles after ``rst_f_n`` is asserted.
     - ``reset_f``: twelve more clk_f resets, three at each clk_x edge of the
       clk_f period, while every fill buffer drains a sector at a time into a
       full entry table.
   * - 0, the key register of group 12 loaded in both cycles of the slot
     - none at the top's pins
     - not answered, see below

The first failing line of each on its mutant::

    contend, 9:  BENCH ERROR at edge 4569: port 6, round 62: a read for
                 cluster 6 taken at edge 4546 left at edge 4559, ahead of the
                 refused acknowledgement taken at edge 4536
    starve, 11:  BENCH ERROR at edge 955: port 0 through a full table: an
                 item was passed by 1 younger items of its port and cluster
    config, 25:  BENCH ERROR at edge 7323: port 2, round 57, before aging:
                 item 8183 taken at edge 7304 left at edge 7321 ahead of item
                 8182 taken at edge 7302
    reset_f, 102: BENCH ERROR at edge 1003: fill_credit 00001000 during a
                 clk_f reset

Survivor 0 loads a group's key again at the end of the slot's second cycle.
The key is loaded once more at the end of the next first cycle, before the
second cycle reads it, so every pick is unchanged. Only ``rd_entry`` and
``rd_data_en`` of the partition differ, in cycles with ``rd_valid`` low,
where the interface leaves them undefined and the top's banks do not use
them. No pin of ``rxb_top`` differs, and the mutant passed all twelve runs.
It can be answered only by a rule for those ports while ``rd_valid`` is low,
which the interface does not give.

.. list-table::
   :header-rows: 1

   * - run
     - cycles before
     - cycles after
   * - ``config``
     - 2,951
     - 12,751
   * - ``contend``
     - 1,805
     - 7,267
   * - ``starve``
     - 3,531
     - 4,419
   * - ``reset_f``
     - 621
     - 2,263
   * - all twelve
     - 15,429
     - 33,221

The runs on mutants used a Verilator build with C++ optimization off, and the
runs on the committed RTL one at ``-O1``, both outside sign-off. Sign-off's
mutant check and its bench and gate-level checks were not repeated on the new
testbench, and the survivors of the top's run were not examined again.

Hit ingress as Yosys reads it
-----------------------------

The difference lay in the configuration write of the hit ingress, where one
credit limit was written through a variable part-select
(``cfg_credit_limit[4*config_address[1][2:0] +: 4]``). Yosys reads that
write as a shifted bit mask and a select of the 4-bit value whose base is the
negative offset of the field, written out as
``value[$signed(offset) +: 32]``. Verilator evaluates that select as if its
base were 0, so the value lands in bits 3 to 0 while the mask enables the
addressed field. Every limit except cluster 0's was therefore written as 0,
which stops the cluster. The ``config`` run lowers the limit of cluster 5 at
port 2 to 2 and found no item leaving at edge 489. Icarus simulates the same
Yosys output correctly.

The two readings of the unit were run side by side in Verilator for 4,000
random cycles with configuration packets. The limits differed from the first
write to a cluster other than 0 on (``88886888`` as written, ``88880888`` as
read, for a limit of 6 to cluster 3). Age threshold, open timeout,
``hit_ready`` and ``reply_valid`` agreed throughout.

Each limit is now written through a constant part-select in a loop over the
eight clusters, and addresses 8 and 9 are compared directly. Yosys proves the
new unit equal to the old one (``equiv_induct``, 713 of 713 points). The
``[[mutants.keep]]`` blocks for the hit ingress and its ``signoff/pending``
row were removed with the fix.

.. list-table::
   :header-rows: 1

   * - hit ingress
     - ``config`` run
     - all twelve runs
   * - as written, before
     - passed
     - not repeated
   * - Yosys reading, before
     - ``BENCH FAIL: 7 errors in test config``
     - not run
   * - as written, after
     - passed
     - 12 of 12 passed
   * - Yosys reading, after
     - passed
     - 12 of 12 passed

These runs used the testbench in Verilator, built outside sign-off with C++
optimization off. The partition's bench check of sign-off then passed on the
tree of 65540df (``--only bench``)::

    PASS  bench        17 of 17 items passed, 309 s

The mutant runs have not been repeated, so the figures in
the tables above still leave out the hit ingress. Synthesis, the equivalence
check of its netlist and the simulator's runs were not repeated on the new
unit.

Top mutants on the final testbench
----------------------------------

The top's sign-off at 710fda9 ran the mutant check on the final testbench
and passed both bars: 26 of 30 mutants caught over all modules (86.7%, at
least 85%) and 18 of 20 in control logic (90%, at least 70%). Six survived:

.. list-table::
   :header-rows: 1

   * - survivor
     - draw
     - change
   * - 7
     - all
     - ``rxb_reset_sync``: ``u_port3.u_hit_in.u_s_sync.stage1`` stuck at 0
   * - 10
     - all
     - ``rxb_clock_gate``: ``u_port3.u_bank_if.wr_valid`` stuck at 1 at the
       enable of ``u_bank3.u_write_gate``
   * - 20
     - all
     - ``rxb_pick``, line 285: the ``winner_refused`` term stuck at 0 in
       ``u_port7``
   * - 27
     - all
     - ``rxb_pick``, line 118: bit 0 of the constant inverted in
       ``answer_cluster == 3`` of ``u_port7``'s replay group 6
   * - 90
     - control
     - ``rxb_hit_in``, line 162: ``u_port5.u_hit_in.s_hold`` stuck at 0 in
       ``hit_ready``
   * - 93
     - control
     - ``rxb_packer``, line 224: ``u_port6.u_packer.leave`` stuck at 1 in
       ``out_data``

Survivors 7 and 90 showed that the ``reset_s`` run had never reset clk_s. It
set ``hold_s`` and at once waited for edge ``s_assert + 29``, but
``s_assert`` is set only at the falling edge at which the pin falls. The run
therefore waited for an edge long past and released the reset in the same
step, and the pin never fell. Its log shows first hits taken before the
release (``first hit after the release at edge 142 taken at edge 76``). The
run now waits one cycle before it counts the hold. It then adds four clk_s
resets in a stream of hits to every cluster, held 16 to 19 cycles and
asserted at both clk_x edges of the clk_s period, each once every port is
open. Every port's ``hit_ready`` must be low from 8 cycles after the pin
falls, and must rise again within 24 cycles of the release while its slice
keeps ``hit_valid`` high.

Survivors 20 and 27 sit in the replay rule's limit of one refused item in
flight per port and cluster, which no run checked with two refused items.
The ``contend`` run now ends with a sweep over every port and cluster, two
victims at a time. The victim is granted last on the cluster and then sends
two items in consecutive slots, each of which meets an item of a different
rival in the same cycle, so both are refused. The second replay may be picked
only in a slot that begins after the answer to the first, so it must leave
at least 6 cycles (three slots) after the first.

.. list-table::
   :header-rows: 1

   * - survivor
     - answer
     - first failing line on the mutant
   * - 7
     - ``reset_s``: clk_s resets with every port open
     - ``BENCH ERROR at edge 149: hit_ready 00001000 during a clk_s reset``
   * - 90
     - ``reset_s``: clk_s resets with every port open
     - ``BENCH ERROR at edge 149: hit_ready 00100000 during a clk_s reset``,
       and again in each of the four added resets
   * - 20
     - ``contend``: two refused items of one port and cluster
     - ``BENCH ERROR at edge 7535: port 7, cluster 7: refused items replayed
       at edges 7531 and 7533, the second while the first was in flight``
   * - 27
     - ``contend``: two refused items of one port and cluster
     - ``BENCH ERROR at edge 8775: port 7, cluster 6: refused items replayed
       at edges 8771 and 8773, the second while the first was in flight``
   * - 10
     - proved equivalent at the pins of ``rxb_bank``
     - none
   * - 93
     - proved equivalent at the pins of ``rxb_port``, and no longer drawn
     - none

The lines are those of the sign-off's own runs on the mutants at 276e146.
The two guards that keep the new cases from passing without a test were seen
to fail on scratch copies of the testbench. Clk_s resets started while a
clk_x reset held every port closed gave ``bench: hit_ready 00000000, not
every port open before the clk_s reset``, and rival items sent one slot late
gave ``bench: port 0, cluster 0: the two items were not both refused``.

.. list-table::
   :header-rows: 1

   * - run
     - cycles at 710fda9
     - cycles at 276e146
   * - ``reset_s``
     - 671
     - 1,291
   * - ``contend``
     - 7,267
     - 8,803
   * - all twelve
     - 33,221
     - 35,377

In the top's bench check the twelve runs took 11.6 s together. All twelve
also passed in the simulator, with the same cycle counts.

Proofs of equivalence
~~~~~~~~~~~~~~~~~~~~~

Survivors 10 and 93 of the top and survivor 0 of the partition change no pin
of ``rxb_top``. Their proofs are run by ``make mutant-proofs``
(``checks/mutants.mk``). Each change is kept in ``tests/mutants/`` as a
unified diff against ``rtl/``, beside a control with a real fault at the same
place. The target applies each diff to a copy of ``rtl/`` in the build folder
and fails if a hunk no longer matches or the copy lacks a line that the diff
adds. It then synthesizes the unit that holds the change from the copy with
the project's synthesis script, and runs the equivalence job of ``tools/``
with a budget of 900 s. A survivor's netlist must equal the committed RTL and
the mutated copy, and the two passes together show that the mutated RTL
equals the RTL at the unit's pins. A control's netlist must differ from the
committed RTL with a counterexample. An equal, undecided or crashed run of a
control fails the target, and so does a survivor's run that is undecided.

Every proof takes the same form, a sequential equivalence proof by the
equivalence checker on one unit, starting from ``x_rst`` held high. The
packer and the pick are wrapped in units of their own
(``tests/mutants/rxb_packer_valid_fields.sv`` and
``rxb_pick_valid_fields.sv``) that hide the fields while they are not valid.
SymbiYosys is not needed, because the checker decides the packer at two open
sectors.

.. list-table::
   :header-rows: 1

   * - survivor
     - diff and control
     - unit and pins compared
     - clocks and reset
   * - 10
     - ``top_10_survivor.diff``: ``.enable (1'b1)`` on ``u_write_gate`` of
       ``rxb_bank``. ``top_10_control.diff`` also holds the header bank's
       write enable at 1.
     - ``rxb_bank`` with the header bank's model, the data banks as boxes
       compared at their pins, ``test_mode`` free
     - ``clk``, ``clk_port``, ``x_rst=1``
   * - 93
     - ``top_93_survivor.diff``: ``if (advance)`` for ``if (advance & leave)``,
       ``rxb_packer`` line 224. ``top_93_control.diff`` loads the output
       fields on ``leave`` alone.
     - ``rxb_packer`` with two open sectors as ``rxb_port`` sets it, whose
       ``sec_data``, ``sec_mask``, ``sec_cluster`` and ``sec_tag`` are
       compared while ``sec_valid`` is high
     - ``clk_x``, ``x_rst=1``
   * - partition 0
     - ``port_0_survivor.diff``: ``~second | (g == 12)`` for ``~second`` in
       the key's load, ``rxb_pick`` line 208. ``port_0_control.diff`` loads
       group 12's key only in the second cycle of the slot.
     - ``rxb_pick`` with every input free, whose ``read_entry`` and
       ``read_data_en`` are compared while ``read_valid`` is high
     - ``clk``, ``x_rst=1``

The target ran on a clean clone of 559f265 with ``THREADS=1``, in 5 min 51 s
with a peak of 0.8 GB resident. Every survivor passed and every control
failed as it must:

.. list-table::
   :header-rows: 1

   * - proof
     - synthesis
     - against the RTL
     - against the copy
     - result
   * - survivor 10
     - 7 s
     - 61 s
     - 61 s
     - equal to both
   * - control 10
     - 6 s
     - 13 s
     - not run
     - differs
   * - survivor 93
     - 2 s
     - 27 s
     - 4 s
     - equal to both
   * - control 93
     - 3 s
     - 8 s
     - not run
     - differs
   * - partition survivor 0
     - 6 s
     - 122 s
     - 8 s
     - equal to both
   * - partition control 0
     - 7 s
     - 14 s
     - not run
     - differs

The controls' failing lines::

    top_10_control: the designs differ at read_cluster[0] in frame 36
    top_93_control: the designs differ at valid_data[0] in frame 36
    port_0_control: the designs differ at valid_entry[0] in frame 38

The target was also seen to fail on scratch diffs given through
``MUTANT_DIFFS``. With the two diffs of survivor 93 swapped, the survivor
ended ``netlist differs from the RTL`` and the control ``expected a
difference, but the job ended with exit 0``. A survivor diff of the pick
with one changed context line stopped at the copy (``Hunk #1 FAILED at
205``). With ``MUTANT_BUDGET_S=3`` both proofs of the pick were undecided,
and both failed the target.

The fields compared only while valid rest on the RTL as read. The entry
table reads ``sec_data``, ``sec_mask``, ``sec_cluster`` and ``sec_tag`` only
on a take (``sec_valid & sec_ready``), into the write request and the held
fields (``rxb_entry_table.sv`` lines 67 to 91), and ``rxb_bank_if`` loads
``wr_data`` and ``wr_header`` only on ``write_load``, which is the take. For
the pick, ``rxb_bank_if`` registers ``read_entry`` and ``read_data_en`` as
``rd_entry`` and ``rd_data_en`` in every cycle. The entry table reads them
only with ``read_valid`` (lines 73 and 74) and reads ``rd_entry`` only with
``rd_valid`` (line 224). The top connects each partition's read request only
to its own ``rxb_bank``, which uses it only with ``rd_valid``. The data
banks' selects and the lookup registers take it with ``rd_valid``, and the
header bank samples its read address only on a read clock edge that the
read gate passes with ``rd_valid``, with its read enable high. Partition
survivor 0 therefore changes ``rd_entry`` and
``rd_data_en`` at the partition's pins in cycles with ``rd_valid`` low, where
the interface leaves them undefined, and no pin of ``rxb_top``. The
partition's mutant check will keep counting it, because its bench drives the
top.

The first attempts on survivor 93 were undecided, which is no pass: all of
``rxb_port`` after 1,800 s, where the 302 output field registers found no
partner, and the packer unit at the default of four open sectors after
900 s. An inductive proof of the packer unit with SymbiYosys (``abc pdr``,
every register equal and the output fields equal while ``out_valid`` is
high) passed in 80 s before the unit was run with two open sectors, and a
one-step induction of the pick with Yosys's SAT solver agreed on partition
survivor 0.

Figures
~~~~~~~

Both levels ran ``signoff run signoff/NAME.toml --only
lock,design,bench,coverage,mutants -j 2`` on the tree of d374467, whose
RTL, testbench and sign-off configuration are those of 276e146. All five
checks passed at both levels, with line and branch coverage at 100%::

    rxb_top   PASS  mutants      2 of 2 items passed, 2698 s
                      note: survivor 10 (all): rtl/rxb_clock_gate.sv:8:
                      u_port3.u_bank_if.wr_valid stuck at 1 at pin ENA of
                      u_bank3.u_write_gate.u_icg
    rxb_port  PASS  mutants      2 of 2 items passed, 1235 s
                      note: survivor 0 (all): rtl/rxb_pick.sv:209: the value
                      after 'group_winner[g].key <= group_best[g].key;' stuck
                      at 1, in the logic of u_pick.group_winner

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - 710fda9
     - 276e146
     - bar
   * - ``rxb_top``
     - all modules
     - 26 of 30 (86.7%)
     - 29 of 30 (96.7%)
     - 85%
   * - ``rxb_top``
     - control logic
     - 18 of 20 (90%)
     - 20 of 20 (100%)
     - 70%
   * - ``rxb_port``
     - all modules
     - 29 of 30 (96.7%)
     - 29 of 30 (96.7%)
     - 85%
   * - ``rxb_port``
     - control logic
     - 20 of 20 (100%)
     - 20 of 20 (100%)
     - 70%

The top's draw no longer holds survivor 93, and the report does not name
replaced mutants. The check replaces a drawn mutant when its own proof shows
that no output changes, so that proof, which ran out of time at 710fda9,
most likely decided this mutant with the eightfold time-outs of
``patience = 8`` (77e2848). The mutants after it in the control draw moved
up by one, and the one added at its end (``rxb_clkgen`` line 54, ``div_sync
& s_reset`` stuck at 1) was caught in ``reset_x``. Every other mutant of both
levels' draws is one of 710fda9. The check's analysis of the remaining survivor did not run
(``survivors were not tried for differences that no output uses: the design
is too large``), so survivor 10 and partition survivor 0 stay survivors of
the check and rest on the proofs above.

The check times are long because other work loaded the machine during the
runs. The gate-level runs of the new testbench and CI's time were not
measured.
