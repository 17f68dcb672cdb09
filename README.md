# Pintail-RXB

Pintail-RXB is the reply scheduler and read-return crossbar of one
memory-side cluster of a data-center GPU. It takes hit replies, write
acknowledgements and DRAM fills from eight L2 slices, packs partial replies
into 32-byte sectors, stores them in SRAM and returns them to eight core
clusters through an 8 x 8 crossbar of 128-bit beats. It is built in ASAP7 at
850 MHz as eight copies of the hardened port partition `rxb_port` and the top
`rxb_top`, which holds the 24 SRAMs.

![routed top level](doc/images/rxb_top_routed.png)

The routed top with its M6 wires: the eight partitions along the south edge,
each port's SRAM column above its partition, and the beats running to the
crossbar in the middle of the north strip. `doc/images/rxb_top_clock.png`
shows its clock nets and `doc/images/rxb_port_routed.png` the partition.

## Release 1.1

Release 1.1 is commit 70fb3ed. Every figure below comes from one `make
signoff` and `make handoff` on a clean checkout of that commit, without
`--record` (`release-1.1`, `runs/release-1.1.rst`): the commit carries in
`runs/signoff.csv` the records of `hold-record`, the same layout signed off
with `--record` on dbf407f (`runs/hold-repair.rst`), and the record check
passed at both levels.
Release 1.0 (6f7fdca, `runs/release-1.0.rst`) stands in brackets beside each
figure that moved.

Release 1.1 pads hold with the kit's delay cells, only where an end misses
its margin, with margins taken from the measured drift between the repair's
estimates and the routed layout. The top's hold cells fell from 34,094 to
13,541 and their area from 2,737.7 to 1,038.2 um2, the partition's from
3,678 to 1,731 and from 303.8 to 129.0 um2.

The design is **not signed off**. The partition signs off; the top passes 29
checks, among them drc, lvs, slack, ir, equiv, gatesim, mutants, levels and
the constraint audit's exceptions, clocks and constrained, and its verdict
is OPEN on one check, sdc, which `signoff/pending` lists as a fault of the
sign-off command:

    SIGNOFF PASS rxb_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN rxb_top (not signed off): 29 passed; open: sdc; not applicable: frozen, antenna, rebuilt, faults

The top has no clk_s or clk_f register of its own, so its hit, fill and scan
budgets count from the partitions' registers, as the specification requires.
The sign-off cannot see registers inside a hardened block and reads those
budgets from the partitions' clock pins, 200 to 220 ps early. The project's
flat timing, which refers each budget to the partition's registers, stands
in for that check and passes. The project's own checks all pass.

| target | limit | measured (release 1.0) | run, commit |
|---|---|---|---|
| sustained return throughput | at least 108.5 GB/s | 108.84 GB/s | bench `workload`, `release-1.1` |
| full-sector hit to last beat | at most 15 cycles | 12 | bench `latency`, `release-1.1` |
| returned credit to pick | at most 5 cycles | 4 | bench `latency`, `release-1.1` |
| random-destination throughput | reported only | 58.57 GB/s | bench `random`, `release-1.1` |
| partition sign-off, both modes, SS/TT/FF | PASS | PASS, 28 passed (setup +27.6 ps, hold +4.0 ps) (+39.2, +9.7) | sign-off, `release-1.1` |
| top sign-off, both modes, SS/TT/FF | PASS | **OPEN**, 29 passed (setup +38.1 ps, hold +1.4 ps) (+51.6, +14.2); sdc open as a fault of the command | sign-off, `release-1.1` |
| flat setup and hold, both modes, SS and FF | met | worst setup +25.6 ps (func SS) (+38.1), worst hold +1.4 ps (FF) (+4.9) | `flat-timing`, `release-1.1` |
| insertion delay, clk_x (flat, SS) | at most 595 ps | 576.2 ps (578.9) | `flat-timing`, `release-1.1` |
| insertion delay, clk_s and clk_f (flat, SS) | at most 714 ps | 551.0 and 570.5 ps (557.1, 576.0) | `flat-timing`, `release-1.1` |
| skew within each domain (flat, SS) | at most 100 ps | 56.1 / 26.8 / 28.1 ps (65.7 / 31.5 / 34.8) | `flat-timing`, `release-1.1` |
| skew at crossing registers | at most 100 ps | worst 25.8 ps (24.3) over 10,920 registers, no untimed crossing | `flat-timing`, `release-1.1` |
| a partition's three clock pins (flat) | within 10 ps | 8.7 ps at SS, 5.0 ps at FF (5.1) | `flat-timing`, `release-1.1` |
| SRAM clocks ahead of their writers | about 60 ps | 57.7 to 124.1 ps (123.8) | `flat-timing`, `release-1.1` |
| hold cells, partition | reported | 1,731, 129.0 um2, 0.051 mW (3,678, 303.8 um2, 0.203 mW) | `hold-buffers`, `release-1.1` |
| hold cells, top | reported | 13,541, 1,038.2 um2, 0.490 mW (34,094, 2,737.7 um2, 2.377 mW) | `hold-buffers`, `release-1.1` |
| standard cells, partition and top | reported | 32,860 and 66,455 (35,113, 86,756) | `hold-buffers`, `release-1.1` |
| power at TT on the workload | reported | partition 8.55 mW (8.73); top 261.2 mW (264.8), 220.7 mW of it in the SRAMs (222.1) | sign-off, `release-1.1` |
| partition starting utilization, outline | 52%, 139.86 x 69.93 um | 52.06%, 139.86 x 69.93 um | `check-outline`, `release-1.1` |
| channels between partitions | at most 12 um | 11.772 um | `check-channels`, `release-1.1` |
| SLVT share | at most 35% | 0.62% partition, 1.77% top (0.52%), 0.85% flat (0.59%) | `check-slvt`, `release-1.1` |
| static IR drop | 1% partition, 2% top, 3% summed | 0.285% partition; top 0.725% VDD (0.686%), 0.664% VSS (0.514%); 1.007% and 0.949% summed | sign-off, `check-ir`, `release-1.1` |
| coverage (both benches) | 90% lines and branches | 100% / 100% | sign-off, `release-1.1` |
| mutants, each level | 85% all, 70% control | partition 96.7% all (29 of 30) and 100% control (20 of 20); top 96.7% all (29 of 30) and 95% control (19 of 20); each survivor proved equal at its unit's pins | sign-off, `mutant-proofs`, `release-1.1` |
| scan shift through every chain | all chains intact | 3 chains of 49,512, 2,480 and 8,472 flops intact | `sim-scan-top`, `release-1.1` |
| four-state, no unknown control output after reset | none | none (56 control outputs at the top, 6 at the partition) | `sim-xstate-top`, `sim-xstate-port`, `release-1.1` |
| false paths inside one clock | a proof or assertion each | reset hold paths and functional `scan_out` covered | `check-exceptions`, `release-1.1` |

Timing is at SS 0.63 V 100 C with 5% derates and 3% setup uncertainty, and
hold also at FF. The SRAM views are typical-only, so every figure that
involves an SRAM is an estimate. The run records in `runs/` give the figures
behind each row.

### Open

- `rxb_top:sdc:*_delay/*` in `signoff/pending`: the fault of the sign-off
  command described above. The top's sign-off was not run with `--release`,
  whose bars allow nothing open.
- Hold is met with less in hand than in release 1.0: +1.4 ps at the top's
  worst end (4.6 ps under the flow's routed margin of 6 ps) and +4.0 ps in
  the partition (`runs/hold-repair.rst`).
- The top still has 13,541 hold cells, nine in ten of them from the shift
  round on the partitions' ingress pins, whose 16 ps margin covers the
  9.1 ps by which flat timing reads those registers under the partition's
  view in shift mode (`runs/hold-repair.rst`). The constraints are right as
  they stand.
- The top's sign-off needs more than the machine's 48 GB at its peak; it
  was stopped twice for lack of memory until 24 GB of swap was added.
- The SRAM clocks lead their writers by up to 124 ps, more than the 60 ps
  planned, because the trunk's balancing reads placement estimates
  (specification, section Clock trees).
- The header banks are laid out from a copy of the kit's abstract whose M4
  supply rails start 0.24 um in from the pin edge (`flow/rxb_top/header_view.py`).
- The partition is about a quarter larger than the 22,000 instances
  estimated (`runs/trial-netlist.rst`), and the locked planned sizes
  (44,000 and 36,000 cells) are twice the requirements' estimates.
- One mutant in the partition's draw and two in the top's survive the
  testbench. Each is proved
  equal to the RTL at its unit's pins by `make mutant-proofs`, whose
  controls with a real fault at the same place differ.
- The proof of the reset synchronizer in `check-exceptions` assumes that a
  reset pin holds each level for at least three edges, and that nothing
  outside the block reads `scan_out` in functional mode is not checked
  (specification, section Timing exceptions).

## Building

The project needs the installed sign-off command `signoff`, which is the
project's sign-off, and the synthesis, layout, equivalence and simulation
programs named in [tools/README.rst](tools/README.rst), together with
Verilator, OpenROAD, KLayout's Python module and the ASAP7 platform found
through `$FLOW_HOME`. The protocol models need Rumur, and the proof of
`check-exceptions` needs SymbiYosys.

    make ci

is the test command that CI runs through `.ci/run`: the testbench, coverage
and the mutants at both levels beside the partition's placement, its
equivalence proof and floorplan check, and the early sign-off of both
levels. With its function runs beside the layout and early runs it passed
in 37 minutes on a clean clone of b3fff7a (65 minutes one after another at
710fda9), against an aim of 20. The top's early run, whose constraint audit
searches the paths of every port twice, takes most of it.

    make signoff

builds the partition to GDS and signs it off beside the top's layout, then
signs off the top, and then runs the project's own checks
(`checks/README.rst`) on what the sign-off left. It runs outside CI, at 8
threads (`make signoff THREADS=8`), and needs the machine's memory to itself:
the top's sign-off filled the machine's 48 GB and up to 3.7 GB of swap at
its peak in `release-1.1`, and without swap it was stopped twice for lack of
memory. From a
clean checkout of 70fb3ed it took 1 h 43 min (release 1.0: 3 h 39 min),
most of it in the top's DRC deck and constraint audit.

    make handoff

collects the views that the sign-off judged into `build/handoff` with a
manifest (`doc/integration.rst`, section Hand-off views).

Other targets: `make port-views` and `make top-gds` build each level,
`make model` runs the protocol models, and `make help` lists the rest. Build
outputs go to `build/`, which is not part of the repository.

## Contents

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog of both levels |
| `model/` | reference model of the testbench, protocol models |
| `tb/` | the self-checking testbench, the scan shift and four-state benches |
| `macros/` | simulation models of the SRAMs and of the kit cells in the RTL |
| `constraints/` | constraints of each level by mode |
| `flow/` | layout scripts by level and stage |
| `checks/` | the project's own checks of targets that sign-off does not measure |
| `tests/cases/` | bad inputs on which each own check is seen to fail |
| `tests/mutants/` | the surviving mutants and their controls, proved by `make mutant-proofs` |
| `tools/` | everything that names the synthesis, layout, equivalence and simulation programs |
| `signoff/` | sign-off configuration, locked limits and open items |
| `designs/` | the partition's design file (the top's is `design.json`) |
| `runs/` | run table and records |
