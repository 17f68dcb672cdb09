Release 1.0
===========

Release 1.0 is commit 6f7fdca. It was cloned afresh into an empty folder
with an empty build tree and built with

::

    make signoff THREADS=8 SIGNOFF_FLAGS=--record
    make handoff HANDOFF_PORT_RUN=release-1.0 HANDOFF_TOP_RUN=release-1.0

which took the partition and the top from RTL to GDS, signed off both
levels, ran the project's own checks on what the sign-off left and
collected the hand-off views (``release-1.0``). The layouts are bit for bit
those of ``top-route-6``: the routed DEFs of both levels have the same MD5
sum as the build of d374467, so the flow repeats exactly at a pinned thread
count.

Verdicts
--------

The partition signs off. The top passes every check but one, whose failure
is a fault of the sign-off command that ``signoff/pending`` lists, so its
verdict is OPEN and the design is not signed off::

    SIGNOFF PASS rxb_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN rxb_top (not signed off): 28 passed; open: sdc; not applicable: frozen, antenna, rebuilt, faults, record

This is the first whole top sign-off of the layout that the committed flow
builds. Compared with ``top-route-5``, ir now passes (the north rows are
gone) and the verdict is OPEN instead of FAIL because the sdc row is now
listed. Its lines, read again in this run, give the same cause as before::

    OPEN  sdc          17 of 21 items passed, 9753 s
        fail input_delay/func: fill_data[0], ... and 4229 more: [0.2195, 2.119] ns against the mean clock arrival at SS (min at most 0, max at least 1.9); hit_data[0], ... and 2437 more: [0.2009, 1.051] ns ... (min at most 0, max at least 0.85); ...
        fail output_delay/func: fill_credit[0], ... and 5 more: [-0.2195, 1.681] ns ... (min at most 0, max at least 1.9); hit_ready[0], ... and 5 more: [-0.2009, 0.6491] ns ...
        fail input_delay/shift: ... [0.02304, 3.923] ns ... (min at most 0, max at least 3.9); ...
        fail output_delay/shift: ... [-0.02304, 3.877] ns ... (min at most 0, max at least 3.9); ...

Each figure is the budget moved by the partition's inner latency at SS
(219.5 ps on clk_f, 200.9 ps on clk_s), which the sign-off reads as the
budget itself because it takes the partition's clock pin for the registers'
arrival. The flat timing below refers each budget to the partition's
registers and passes.

The partition's sign-off was also run with ``--release`` on the same
partition layout (the build of d374467, whose routed DEF has the same MD5
sum), in a checkout of 6f7fdca. It passed the release bars, and its record
check, which compares the figures with ``runs/signoff.csv``, passed too::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rxb_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top's sign-off was not run with ``--release``. A whole top run takes
2 h 42 min, which did not fit after this run, and with the sdc row open the
release bars, under which nothing may be open, cannot pass.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - ``rxb_port``
     - ``rxb_top``
   * - worst setup (func, SS)
     - +39.2 ps, ``u_bank_if.credit[7]`` to ``u_pick.group_winner[13][3]``
     - +51.6 ps, ``u_bank5.read_valid`` to ``u_xbar.xb_grant[1]``
   * - worst hold
     - +9.7 ps (func, FF), ``fill_data[38]`` to
       ``u_fill_in.buffer_data[1][38]``
     - +14.2 ps (shift, FF), ``hit_data[689]`` to ``u_port2``; +15.9 ps in
       func at FF, ``u_xbar.cl_data[926]`` to ``u_xbar.cl_data[792]`` (SI)
   * - worst setup, shift (SS)
     - +513.4 ps
     - +522.3 ps
   * - IR drop (static, TT)
     - 0.284%
     - 0.686% on VDD, 0.514% on VSS
   * - power (TT, workload)
     - 8.73 mW
     - 264.8 mW, of which 222.1 mW in the SRAMs
   * - clock skew at the port registers (SS)
     - 12.4 ps
     - 30.2 ps (clk_x)
   * - DRC
     - 0 (258 rules)
     - 0 (258 rules, 492 windows)
   * - LVS
     - 0 shorts, 0 of 36,207 nets open
     - 0 shorts, 0 of 100,825 nets open
   * - mutants caught
     - 29 of 30, 20 of 20 in control logic
     - 29 of 30, 20 of 20 in control logic
   * - bench
     - 108.84 GB/s, hit 12 cycles, credit 4 cycles, random 58.57 GB/s
     - the same
   * - cells
     - 27,361 logic, 35,113 placed
     - 17,601 logic, 86,756 placed, 236,489 over both levels

Own checks
----------

Every project check that ``make signoff`` runs passed. Flat timing read the
sign-off's netlists and parasitics of both levels:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``release-1.0``
     - ``top-route-6`` (own extraction)
   * - flat setup, worst (func SS / shift SS)
     - +38.1 / +324.8 ps
     - +30.0 ps (func SS)
   * - flat hold, worst (func FF / shift FF)
     - +10.1 / +4.9 ps
     - +7.5 ps (shift FF)
   * - insertion delay clk_x / clk_s / clk_f (SS)
     - 578.9 / 557.1 / 576.0 ps
     - 557.6 / 536.4 / 554.2 ps
   * - skew clk_x / clk_s / clk_f (SS)
     - 65.7 / 31.5 / 34.8 ps
     - 71.1 / 35.8 / 36.8 ps
   * - gate set alignment (SS / FF)
     - 8.7 / 5.1 ps
     - 8.7 ps
   * - worst crossing register
     - 24.3 ps, 0 untimed
     - 25.9 ps
   * - SRAM clock minus writers (SS)
     - -123.8 to -57.7 ps
     - -124.0 to -57.8 ps

The sign-off's extraction gives the clock nets about 20 ps more delay than
the flow's, so insertion delay reads higher and stays under 595 ps.

- ``check-layout``: SLVT 0.62% partition, 0.52% top, 0.59% flat; outline
  139.86 x 69.93 um with starting utilization 52.06%; channels 11.772 um;
  IR 0.284% + 0.686% = 0.970% on VDD and 0.284% + 0.514% = 0.798% on VSS.
- ``sim-checks``: scan shift through the top's chains of 49,512, 2,480 and
  8,472 flops and the partition's three chains, four-state with 56 control
  outputs at the top and 6 at the partition known after reset, and the cut
  chain and the inputs without a reset failing as they must.
- ``check-exceptions``: ``exception paths rxb_port: PASS``, ``exception
  paths rxb_top: PASS`` (reset pins and ``scan_out``), and ``successful
  proof by k-induction`` of the synchronizer with all four covers reached.
- ``mutant-proofs``::

    top_10_survivor: equal to the RTL and to its copy (synthesis 5 s, against_rtl 41 s, against_copy 43 s)
    top_10_control: differs from the RTL, as it must (...): the designs differ at read_cluster[4] in frame 36
    top_93_survivor: equal to the RTL and to its copy (synthesis 1 s, against_rtl 34 s, against_copy 3 s)
    top_93_control: differs from the RTL, as it must (...): the designs differ at valid_data[0] in frame 36
    port_0_survivor: equal to the RTL and to its copy (synthesis 6 s, against_rtl 55 s, against_copy 4 s)
    port_0_control: differs from the RTL, as it must (...): the designs differ at valid_entry[0] in frame 38

Time and memory
---------------

``make signoff`` took 3 h 39 min of wall time (24.2 CPU hours) at 8
threads and ended with exit 0. Both levels' layouts took about 12 minutes.
The partition's sign-off took 37 min beside the top's layout, and the top's
2 h 43 min. The constraint audit (exceptions, clocks, constrained and sdc)
ended last, at 9,753 s, and the DRC deck at 7,898 s. The
project's checks took about 14 minutes and ``make handoff`` 10 s.

Used memory reached 45 GB of 47 about 20 minutes into the top's sign-off,
while the mutant and equivalence runs' two synthesis sessions (12.6 and
11.1 GB) ran beside the command itself (15.3 GB). Nothing else ran then.

Hand-off
--------

``make handoff`` wrote 858 MB into ``build/handoff``: GDS of both levels,
the partition's LEF and its Liberty at slow, typical and fast (each written
in a session with one corner loaded, from constraints without the driving
cell), the sign-off netlists of both levels with and without supply pins,
SPEF of both levels for each corner, the constraints of both levels in both
modes from the commit, the partition's inner latency at each corner, and a
manifest with SHA-256 sums::

    commit      6f7fdca 2026-12-21
    checkout    6f7fdca, 1 tracked files changed
    rxb_port    sign-off PASS, on 30 inputs that match the files and the commit; run release-1.0
    rxb_top     sign-off OPEN, on 34 inputs that match the files and the commit; run release-1.0
    abstract    PASS, every item met (abstract.txt)

The changed file is ``runs/signoff.csv``, which ``--record`` rewrote with
this run's figures; the copy committed after the release holds them. The
abstract check found the LEF's size, the GDS outline, the 1,207 pin names,
directions and layers and the 1,231 pin shapes equal to the routed DEF's.
The kit has one set of extraction rules, so each level's three SPEF files
are the same.

Building the release again
--------------------------

The release is its commit, 6f7fdca; a tag made in the build's own checkout
is not part of the repository. That commit's ``runs/signoff.csv`` still
holds the figures of ``top-route-5`` (``setup_slack_ns`` 0.1515 against this
run's 0.0516), because this run renewed the records with ``--record`` and
they were committed after it (b3fff7a). A clean checkout of 6f7fdca built
with a plain ``make signoff THREADS=8`` therefore fails the top's record
check, so its verdict is FAIL and the target exits with 2, although the
figures are those above. Built with ``SIGNOFF_FLAGS=--record``, as above,
the commit gives the verdicts of this record. Later releases commit their
records first and are built from that commit without ``--record``.
