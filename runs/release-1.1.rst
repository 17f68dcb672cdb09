Release 1.1
===========

Release 1.1 is commit 70fb3ed. It was cloned afresh into an empty folder
with an empty build tree and built with

::

    make signoff THREADS=8
    make handoff HANDOFF_PORT_RUN=release-1.1 HANDOFF_TOP_RUN=release-1.1

without ``--record``: the commit carries in ``runs/signoff.csv`` the
records of ``hold-record``, the same run with ``--record`` on dbf407f, and
the sign-off's record check compared this run's figures with them
(``release-1.1``). The routed DEFs of both levels have the same MD5 sums as
those of ``hold-record``. The machine had 24 GB of swap, without which the
top's sign-off had been stopped for lack of memory in ``hold-record``.

Release 1.1 pads hold with the kit's delay cells and only where an end
misses its margin (``runs/hold-repair.rst``). Nothing else in the design,
its constraints or its flow changed from release 1.0.

Verdicts
--------

The partition signs off. The top passes every check but sdc, whose failure
is the fault of the sign-off command that ``signoff/pending`` lists, so its
verdict is OPEN and the design is not signed off::

    SIGNOFF PASS rxb_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN rxb_top (not signed off): 29 passed; open: sdc; not applicable: frozen, antenna, rebuilt, faults
    PASS  record       20 of 20 items passed, 0 s

The sdc items failed as in ``hold-record`` and release 1.0, on the moved
budgets (fill_data -min +0.2191 ns, hit_data +0.1983 ns at SS; up to
+0.0197 ns in shift mode).

The record check passed at both levels: every recorded figure equals
``hold-record``'s, and only the simulations' run times differ. Neither level
was signed off with ``--release`` in this run; the top's cannot pass while
the sdc row is open.

Figures
-------

Each figure beside release 1.0's, in brackets where it moved.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - ``rxb_port``
     - ``rxb_top``
   * - worst setup (func, SS)
     - +27.6 ps (+39.2), ``u_bank_if.credit[2]`` to
       ``u_pick.group_winner[14][16]``
     - +38.1 ps (+51.6), ``u_reset_sync.rst_sync`` to
       ``u_bank7.lookup_valid``
   * - worst hold
     - +4.0 ps (+9.7) (func, FF), ``hit_header[0]`` to
       ``u_hit_in.capture_header[0]``
     - +1.4 ps (+14.2) (func and shift, FF), ``u_xbar.first_beat[24]`` to
       ``u_xbar.second_beat[24]``
   * - IR drop (static, TT)
     - 0.285% (0.284%)
     - 0.725% on VDD (0.686%), 0.664% on VSS (0.514%)
   * - power (TT, workload)
     - 8.55 mW (8.73)
     - 261.2 mW (264.8), of which 220.7 mW in the SRAMs (222.1)
   * - hold cells
     - 1,731, 129.0 um2, 0.051 mW (3,678, 303.8 um2, 0.203 mW)
     - 13,541, 1,038.2 um2, 0.490 mW (34,094, 2,737.7 um2, 2.377 mW)
   * - standard cells
     - 32,860 (35,113)
     - 66,455 (86,756)
   * - DRC, LVS
     - pass
     - pass
   * - mutants caught
     - 29 of 30, 20 of 20 in control logic
     - 29 of 30, 19 of 20 in control logic
   * - bench
     - 108.84 GB/s, hit 12 cycles, credit 4 cycles, random 58.57 GB/s
     - the same

Hold cells by class (``make hold-buffers`` on this build; the same layout
as ``hold-record``, so the tables equal those of ``runs/hold-repair.rst``):

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - class
     - cells (release 1.0)
     - area um2 (release 1.0)
   * - top, partition ``fill_data`` pins
     - 7,545 (17,802)
     - 589.6 (1,449.2)
   * - top, partition ``hit_data`` pins
     - 3,461 (10,093)
     - 275.3 (800.9)
   * - top, other partition pins
     - 834 (2,327)
     - 68.3 (189.0)
   * - top, registers and logic
     - 1,561 (3,226)
     - 96.5 (250.0)
   * - top, output ports and SRAM inputs
     - 140 (646)
     - 8.5 (48.5)
   * - partition, from ``fill_data``
     - 521 (1,349)
     - 46.1 (119.2)
   * - partition, from ``hit_data``
     - 256 (719)
     - 25.0 (59.9)
   * - partition, from other input ports
     - 55 (136)
     - 4.5 (11.9)
   * - partition, register to scan input
     - 541 (899)
     - 31.8 (67.5)
   * - partition, logic and registers to D
     - 358 (575)
     - 21.7 (45.4)

By cell, the top has 5,620 HB1xp67, 1,172 HB2xp67, 4,379 HB3xp67 and 2,370
HB4xp67 (25,444 BUFx2 and 8,650 BUFx4), and the partition 846, 101, 482
and 267, with 24 BUFx2 and 11 BUFx4 (2,454 and 1,224).

Own checks
----------

Every project check that ``make signoff`` runs passed, on the sign-off's
netlists and parasitics of both levels.

- ``flat-timing``: setup +25.6 ps (func SS, +38.1) and +172.6 ps (shift
  SS); hold +1.4 ps (func and shift FF, +4.9) and +27.3 ps at SS; insertion
  delay 576.2 / 551.0 / 570.5 ps (578.9 / 557.1 / 576.0); skew 56.1 / 26.8
  / 28.1 ps (65.7 / 31.5 / 34.8); gate sets 8.7 ps at SS and 5.0 ps at FF;
  worst crossing register 25.8 ps (24.3) of 10,920, none untimed; SRAM
  clocks -124.1 to -57.7 ps from their writers.
- ``check-layout``: SLVT 0.62% partition, 1.77% top (0.52%), 0.85% flat
  (0.59%); outline 139.86 x 69.93 um with starting utilization 52.06%;
  channels 11.772 um; IR 0.282% + 0.725% = 1.007% on VDD and 0.285% +
  0.664% = 0.949% on VSS.
- ``sim-checks``: scan shift through all three chains at both levels,
  four-state with 56 and 6 control outputs known after reset, and the cut
  chain and the inputs without a reset failing as they must.
- ``check-exceptions``: ``exception paths rxb_port: PASS``, ``exception
  paths rxb_top: PASS`` (reset pins and ``scan_out``), and ``successful
  proof by k-induction`` of the synchronizer.
- ``mutant-proofs``: the three survivors equal to the RTL at their units'
  pins, and their controls differing, as in release 1.0.

Time and memory
---------------

``make signoff`` took 1 h 43 min of wall time (11.7 CPU hours) at 8
threads and ended with exit 0, against 3 h 39 min for release 1.0. The
top's DRC deck ended at 3,949 s and the constraint audit at 4,521 s of the
top's sign-off. ``make handoff`` took a few seconds.

Used memory reached 47.8 GB, nearly all of the machine's 48 GB, about 8 minutes into the top's
sign-off, with 1.9 GB in swap at that sample and 3.7 GB at most, while the
DRC deck cut its windows beside the activity run, IR and the mutants.
Without the 24 GB of swap the kernel had stopped the top's sign-off at that
point twice in ``hold-record``.

Hand-off
--------

``make handoff`` wrote 794 MB into ``build/handoff`` (858 MB for release
1.0), the same set of files as release 1.0 (``runs/release-1.0.rst``,
Hand-off), with this manifest head::

    commit      70fb3ed 2026-12-21
    checkout    70fb3ed, 0 tracked files changed
    rxb_port    sign-off PASS, on 30 inputs that match the files and the commit; run release-1.1
    rxb_top     sign-off OPEN, on 34 inputs that match the files and the commit; run release-1.1
    abstract    PASS, every item met (abstract.txt)

The abstract check found the LEF's size, the GDS outline and the 1,207 pin
names, directions and layers and the 1,231 pin shapes equal to the
routed DEF's.
