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

## Release 1.2

Release 1.2 is commit 7fbf12a. Every figure below comes from one `make
signoff` and `make handoff` on a clean checkout of that commit, without
`--record`, on a machine without swap (`release-1.2`,
`runs/release-1.2.rst`): the commit carries in `runs/signoff.csv` the
partition's records of `scan-record` and the top's of `scan-record-2`, the
same layout signed off with `--record` on 3eac1aa and 19e0d30
(`runs/scan-modes.rst`), and the record check passed at both levels.
Release 1.1 (70fb3ed, `runs/release-1.1.rst`) stands in brackets beside
each figure that moved.

Release 1.2 times each scan flop input only in the mode that selects it, D
in functional mode and SI in shift, times the capture cycle of a scan test
in flat timing, and pads hold on what is then timed. The top's hold cells
fell from 13,541 to 8,226 and their area from 1,038.2 to 620.6 um2 (39% and
40%, short of the 70% aimed at); the partition's rose from 1,731 to 2,082.
The function, the ports, the pins and the partition's outline are those of
release 1.1.

The design is **not signed off**. The partition signs off; the top passes 29
checks, among them drc, lvs, slack, ir, equiv, gatesim, mutants, levels,
record and the constraint audit's exceptions, clocks and constrained, and
its verdict is OPEN on one check, sdc, which `signoff/pending` lists as a
fault of the sign-off command:

    SIGNOFF PASS rxb_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN rxb_top (not signed off): 29 passed; open: sdc; not applicable: frozen, antenna, rebuilt, faults

The top has no clk_s or clk_f register of its own, so its hit, fill and scan
budgets count from the partitions' registers, as the specification requires.
The sign-off cannot see registers inside a hardened block and reads those
budgets from the partitions' clock pins, 236 to 251 ps early. The project's
flat timing, which refers each budget to the partition's registers, stands
in for that check and passes in functional, shift and capture mode. The
project's own checks all pass.

| target | limit | measured (release 1.1) | run, commit |
|---|---|---|---|
| sustained return throughput | at least 108.5 GB/s | 108.84 GB/s | bench `workload`, `release-1.2` |
| full-sector hit to last beat | at most 15 cycles | 12 | bench `latency`, `release-1.2` |
| returned credit to pick | at most 5 cycles | 4 | bench `latency`, `release-1.2` |
| random-destination throughput | reported only | 58.57 GB/s | bench `random`, `release-1.2` |
| partition sign-off, both modes, SS/TT/FF | PASS | PASS, 28 passed (setup +56.0 ps, hold +7.8 ps) (+27.6, +4.0) | sign-off, `release-1.2` |
| top sign-off, both modes, SS/TT/FF | PASS | **OPEN**, 29 passed (setup +80.2 ps, hold +3.9 ps) (+38.1, +1.4); sdc open as a fault of the command | sign-off, `release-1.2` |
| each scan flop input timed only in the mode that selects it | every deselected check listed, nothing else removed | checks removed: partition 6,875 (func, SI) and 6,872 (shift, D); top 5,472 and 12,237; none gained or narrowed | `check-deselected`, `release-1.2` |
| scan select of every scan flop from `scan_en` | buffers only | 6,875 of 6,875 (partition), 5,464 of 5,464 and 8 partition pins (top) | `check-exceptions`, `release-1.2` |
| flat setup and hold, functional, shift and capture mode, SS and FF | met | worst setup +54.1 ps (func SS) (+25.6), worst hold +3.8 ps (func and capture FF) (+1.4) | `flat-timing`, `release-1.2` |
| insertion delay, clk_x (flat, SS) | at most 595 ps | 594.1 ps (576.2) | `flat-timing`, `release-1.2` |
| insertion delay, clk_s and clk_f (flat, SS) | at most 714 ps | 589.4 and 594.1 ps (551.0, 570.5) | `flat-timing`, `release-1.2` |
| skew within each domain (flat, SS) | at most 100 ps | 63.7 / 30.3 / 26.3 ps (56.1 / 26.8 / 28.1) | `flat-timing`, `release-1.2` |
| skew at crossing registers | at most 100 ps | worst -12.9 ps (25.8) over 10,920 registers, no untimed crossing | `flat-timing`, `release-1.2` |
| a partition's three clock pins (flat) | within 10 ps | 9.0 ps at SS (8.7), 5.0 ps at FF | `flat-timing`, `release-1.2` |
| SRAM clocks ahead of their writers | about 60 ps | 79.6 to 144.5 ps (57.7 to 124.1) | `flat-timing`, `release-1.2` |
| hold cells, partition | reported | 2,082, 158.2 um2, 0.074 mW (1,731, 129.0 um2, 0.051 mW) | `hold-buffers`, `release-1.2` |
| hold cells, top | at least 70% fewer than release 1.1 | 8,226, 620.6 um2, 0.422 mW (13,541, 1,038.2 um2, 0.490 mW): 39.3% fewer, 40.2% less area, **missed** | `hold-buffers`, `release-1.2` |
| standard cells, partition and top | reported | 32,965 and 61,369 (32,860, 66,455) | `hold-buffers`, `release-1.2` |
| power at TT on the workload | reported | partition 8.46 mW (8.55); top 260.4 mW (261.2), 219.9 mW of it in the SRAMs (220.7) | sign-off, `release-1.2` |
| partition starting utilization, outline | 52%, 139.86 x 69.93 um | 52.06%, 139.86 x 69.93 um | `check-outline`, `release-1.2` |
| channels between partitions | at most 12 um | 11.772 um | `check-channels`, `release-1.2` |
| SLVT share | at most 35% | 2.24% partition (0.62%), 0.34% top (1.77%), 1.88% flat (0.85%) | `check-slvt`, `release-1.2` |
| static IR drop | 1% partition, 2% top, 3% summed | 0.300% partition (0.285%); top 0.575% VDD (0.725%), 0.571% VSS (0.664%); 0.872% and 0.870% summed (1.007%, 0.949%) | sign-off, `check-ir`, `release-1.2` |
| top sign-off's memory at the jobs that `make signoff` gives it (4) | at least 10% of 48,330 MiB free, no swap | peak 41,468 MiB, 14% free (release 1.1: 47.8 GB at 6 jobs with swap) | memory samples, `release-1.2` |
| coverage (both benches) | 90% lines and branches | 100% / 100% | sign-off, `release-1.2` |
| mutants, each level | 85% all, 70% control | partition 96.7% all (29 of 30) and 100% control (20 of 20); top 96.7% all (29 of 30) and 95% control (19 of 20); each survivor proved equal at its unit's pins | sign-off, `mutant-proofs`, `release-1.2` |
| scan shift through every chain | all chains intact | 3 chains of 49,512, 2,480 and 8,472 flops intact | `sim-scan-top`, `release-1.2` |
| four-state, no unknown control output after reset | none | none (56 control outputs at the top, 6 at the partition) | `sim-xstate-top`, `sim-xstate-port`, `release-1.2` |
| false paths inside one clock | a proof or assertion each | reset hold paths, functional `scan_out` and the deselected scan flop inputs covered | `check-exceptions`, `check-deselected`, `release-1.2` |

Timing is at SS 0.63 V 100 C with 5% derates and 3% setup uncertainty, and
hold also at FF. The SRAM views are typical-only, so every figure that
involves an SRAM is an estimate. The run records in `runs/` give the figures
behind each row.

### Open

- `rxb_top:sdc:*_delay/*` in `signoff/pending`: the fault of the sign-off
  command described above, tried again in this release. The top's sign-off
  was not run with `--release`, whose bars allow nothing open.
- The top's hold cells fell by 39%, not the 70% aimed at. 6,571 of the
  8,226 sit on the partitions' ingress pins, where they cover the 24 ps by
  which flat timing reads those pins under the partitions' views; closing
  that gap needs flat timing without the pessimism on the reference
  register's clock path, or a repair that reads flat timing, and neither
  was tried (`runs/scan-modes.rst`, section Hold cells).
- The top's functional hold rounds leave `scan_en` free, so they still pad
  341 SI ends against clk_x; whether the shift round alone would pad the
  same ends was not tried.
- The partitions' `scan_in[1]` and `scan_in[2]` stay timed in functional
  mode at the top: with them cut, the sign-off's exception audit fails its
  item on clk_s and clk_f, whose only paths at the top they are.
- Hold is met with little in hand at the top: +3.9 ps at sign-off, where
  the sign-off's extraction reads the crossbar's beat registers up to 16 ps
  lower than the flow's, which the routed margin of 6 ps does not cover
  (`runs/scan-modes.rst`, section Margins).
- The clk_x insertion delay is 594.1 ps against its limit of 595 ps, 0.9 ps
  in hand (576.2 in release 1.1). The whole tree moved later by 27 to 29 ps
  with the partition's clk_f tree, whose latency rose by 32 ps; why that
  tree grew was not read (`runs/release-1.2.rst`, section Partition
  placement).
- The partition's hold cells rose by 20% and its SLVT share from 0.62% to
  2.24% because the timing-driven placer read a false -9.3 ns on the
  unbuffered `scan_en` net. A trial that holds `scan_en` at 0 during
  placement (`port-scan-en-held`) cut the partition to 1,511 hold cells and
  0.54% SLVT and the top to 7,693, but not the insertion delay, and flat
  timing then missed shift hold at FF by 1.0 ps on 7 outputs; it was not
  signed off and is not in this release.
- The SRAM clocks lead their writers by up to 145 ps, more than the 60 ps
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
threads (`make signoff THREADS=8`), and needs the machine's memory to itself
but no swap: the top's sign-off runs at 4 jobs (`SIGNOFF_TOP_JOBS`), at
which its peak was 41,468 of the machine's 48,330 MiB in `release-1.2`,
14% free; at 6 jobs it reached 46,139 MiB (`scan-record`), and release
1.1's needed swap. Run nothing heavy beside it. From a clean checkout of
7fbf12a it took 2 h 6 min (release 1.1: 1 h 43 min at 6 jobs), 1 h 41 min
of it in the top's sign-off, most of that in its DRC deck and constraint
audit.

    make handoff

collects the views that the sign-off judged into `build/handoff` with a
manifest (`doc/integration.rst`, section Hand-off views).

Other targets: `make port-views` and `make top-gds` build each level,
`make model` runs the protocol models, and `make help` lists the rest.
`PLACE_SCAN_EN_HELD=1 make port-views` builds the partition of the trial
`port-scan-en-held`, which is not part of release 1.2. Build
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
