Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and again later by a second set of readers. Each
finding below was shown with a failing case. The fix is part of the
specification, and the last column names the testbench run (``+test=NAME``)
or the flow run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 30 24

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - With one read register per port that is freed only after both beats
       and a registered return, a port reads one sector every 5 to 7 cycles,
       36 to 54 GB/s.
     - The partition reads every slot. A picked entry is in flight, a
       refused sector is dropped and replayed, and the entry is freed only on
       the grant.
     - ``workload`` (throughput), ``contend`` (nothing lost or duplicated)
   * - R2
     - serious
     - Two ports whose oldest sectors go to one cluster leave another cluster
       idle. Random destinations saturate an input-queued crossbar near 62%.
     - A refused sector does not block its port. The sustained workload
       spreads sectors so that each slot's eight ports address eight
       clusters, and the random-destination figure is reported, not bound.
     - ``workload``, ``random`` (``random_throughput_gbps``)
   * - R3
     - serious
     - A credit counted at the second cycle of a slot and passed through a
       column register reaches the pick after 5 or 6 cycles.
     - No column register, and a credit in the partition's input register is
       bypassed into the first pick cycle. Worst case 4.
     - ``latency`` (``credit_latency_cycles`` at both slot phases)
   * - R4
     - minor
     - One bank full of entries for a cluster without credits while hits
       stream into the other: avoiding the written bank stops reads, and
       writing opposite the read stops writes.
     - Reads have priority, and a write whose only free bank is being read
       waits for the other cycle of the slot.
     - ``starve``
   * - R5
     - minor
     - 109 GB/s is above the structure's peak of 108.8 GB/s.
     - The target is read as 109 GB/s to three figures, 108.5 GB/s over the
       steady part of the workload.
     - goal ``bench_throughput_gbps``
   * - R6
     - serious
     - A second ``div_sync`` at the wrong count slips clk_s by one clk_x
       period, and a counter stopped by the clk_x reset stops the divided
       clocks.
     - The phase counter has no functional reset and no reset stops it.
       ``div_sync`` is taken only while the clk_s and clk_f resets are both
       asserted.
     - ``divsync``, ``reset_x``
   * - R7
     - serious
     - After a clk_x reset alone the credit counts restart while items are
       still held by the clusters, and fills sent on old credits have no
       place.
     - Each credit loop is reset from both ends. The fill buffer keeps its
       fills and credits through a clk_x reset alone, and the two initial
       fill credits follow only a reset of clk_f.
     - ``reset_x``, ``reset_f``
   * - R8
     - serious
     - A clk_x reset alone frees the entries while ``hit_ready`` stays high,
       and every hit is lost behind the crossing register.
     - ``hit_ready`` and ``fill_credit`` are low while any domain behind them
       is in reset, and reopen only when all are out.
     - ``reset_x``, ``reset_s``, ``reset_f``; four-state simulation after
       reset (not yet run)
   * - R9
     - serious
     - Partial replies to more sectors than there are open places stall the
       hit channel until a timeout.
     - A miss with every place taken closes the least recently merged
       sector in that cycle.
     - ``partial``
   * - R10
     - minor
     - An 8-bit age stamp wraps, and an entry that waited 300 cycles loses
       to one that waited 60.
     - Sticky aged bit. Order comes from an exact rank (see S5).
     - ``starve``
   * - R11
     - minor
     - A scan clock mux switched by ``scan_en`` between running clocks gives
       a runt pulse.
     - The mux is selected by the static ``test_mode``, and capture also
       runs on scan_clk.
     - shift-mode constraints; scan shift simulation (not yet run)
   * - R12
     - serious
     - The top's clock path from the ``clk_x`` pin to port 0 is about 372 ps,
       and with 250 ps inside the partition the insertion delay is 620 ps
       against 595.
     - 370 ps in the top on M6 with strong repeaters and 200 ps inside the
       partition, with its clock pins at the middle of its north edge.
     - insertion-delay report after the clock tree (not yet run)
   * - R13
     - minor
     - At the fast corner the SRAM clock lead shrinks and SLVT
       clock-to-output misses the SRAMs' 50 ps hold.
     - SRAM clocks branch from the partition's clk_x gate output, and the
       registers that drive the SRAMs are RVT.
     - hold at FF in the top's sign-off (not yet run)
   * - R14
     - none
     - Egress registers at 550 ps latency with a 520 ps output delay leave
       nothing if the budget counts from the ideal edge.
     - No change, since port budgets count from the mean clock arrival.
     - top sign-off port budgets (not yet run)
   * - R15
     - minor
     - The header bank draws 4.7 mW with free-running clocks, above the 2 mW
       taken for it.
     - Its read and write clocks are gated by their enables, and the IR
       analysis adds 2 mW to each header bank's Liberty power.
     - top power and IR (not yet run)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 30 24

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - serious
     - Two beats of 20 sideband bits cannot carry valid, source port, kind,
       a 32-bit mask and an 11-bit tag, so two partial sectors with tags
       0x005 and 0x00D arrive alike.
     - A full flag replaces the mask for full sectors. Partial sectors and
       acknowledgements carry the high tag bits in a data byte that the mask
       leaves unused.
     - every run (the clusters decode every item)
   * - S2
     - serious
     - A round-robin pointer that passes the last winner lets a port whose
       refused sector returns every fourth slot lose to the same rival
       forever.
     - Each cluster keeps a least-recently-granted order in which only the
       winner moves to the end. The pipeline model then showed the port's
       own younger items overtaking the refused one, so a partition with a
       refused item for a cluster picks only that item for the cluster until
       it leaves.
     - ``contend``; ``return_pipeline.m``
   * - S3
     - serious
     - Partitions that sample the clk_x reset release one cycle apart run
       opposite slot phases, and the rotating workload falls to about
       97 GB/s.
     - The clk_x reset is synchronized once in the top and sent through equal
       register stages, so every slot counter starts in one cycle.
     - ``workload``; the single synchronizer is seen in the netlist. RTL
       simulation cannot show a split release.
   * - S4
     - serious
     - The top's IR analysis takes no current for the partitions, which draw
       most of the power.
     - The partition's own sign-off run gives its workload power, which the
       top's analysis takes for each copy.
     - top IR (not yet run)
   * - S5
     - minor
     - Two aged entries whose stamps have wrapped are served in the wrong
       order.
     - Arrival order is kept as an exact 7-bit rank, and the stamp only sets
       the aged bit.
     - ``starve``
   * - S6
     - serious
     - ``hit_ready`` is a clk_s register, so after a reset request it falls
       one clk_s edge late, and a hit taken at that edge enters logic that is
       already in reset.
     - A reset request first closes ``hit_ready``. The internal reset is
       asserted only after a clk_s edge at which ``hit_ready`` was low.
     - ``reset_x``, ``reset_s``
