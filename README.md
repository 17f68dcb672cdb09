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
shows its clock nets.

## Status

The design is **not signed off**. The partition signs off. The top's first whole sign-off with
the designed clock trunk passed 27 checks and failed two; the IR miss is
fixed in the committed flow, whose layout has not had a whole sign-off yet,
and the other is a fault of the sign-off command, listed as such.

- `rxb_port` at a8f2391 (`port-closure-1`): SIGNOFF PASS, 26 checks passed
  (lock was not applicable in the checkout it ran in).
- `rxb_top` on the layout of 285aebf (`top-route-5`, run at 77e2848):
  SIGNOFF FAIL, 27 passed, among them drc, lvs, slack, electrical, equiv,
  gatesim, mutants, levels and the constraint audit's exceptions, clocks and
  constrained; ir and sdc failed (`runs/top-signoff.rst`).
  - ir: 7.86% on VDD and 5.98% on VSS against 2%, in the top rows along the
    north edge, whose rails get no via to the straps under the pins. d374467
    takes those rows out; on that layout (`top-route-6`) the ir check alone
    reads 0.69% on VDD and 0.51% on VSS.
  - sdc: the top's hit, fill and scan budgets count from the partitions'
    registers, which the sign-off cannot see inside a hardened block; it
    reads them from the partition's clock pin, 200 to 220 ps early. The row
    `rxb_top:sdc:*_delay/*` in `signoff/pending` says so, and the project's
    flat timing, which refers each budget to the partition's registers,
    stands in for it and passes.
- The whole sign-off of `top-route-6`, the layout that the committed flow
  builds, has not been run.

| target | limit | measured | run, commit |
|---|---|---|---|
| sustained return throughput | at least 108.5 GB/s | 108.84 GB/s | bench `workload`, `top-route-5`, 77e2848 |
| full-sector hit to last beat | at most 15 cycles | 12 | bench `latency`, `top-route-5` |
| returned credit to pick | at most 5 cycles | 4 | bench `latency`, `top-route-5` |
| random-destination throughput | reported only | 58.57 GB/s | bench `random`, `top-route-5` |
| partition sign-off, both modes, SS/TT/FF | PASS | PASS (setup +39.2 ps, hold +9.7 ps) | `port-closure-1`, a8f2391 |
| top sign-off, both modes, SS/TT/FF | PASS | **FAIL**: 27 passed (setup +151.5 ps, hold +15.7 ps); ir and sdc failed | `top-route-5`, 285aebf layout |
| flat setup and hold, both modes, SS and FF | met | worst setup +30.0 ps (func SS), worst hold +7.5 ps (shift FF) | `flat-timing-routed`, `top-route-6`, d374467 |
| insertion delay, clk_x (flat, SS) | at most 595 ps | 557.6 ps (780.7 at 710fda9) | `top-route-6`, d374467 |
| insertion delay, clk_s and clk_f (flat, SS) | at most 714 ps | 536.4 and 554.2 ps | `top-route-6`, d374467 |
| skew within each domain (flat, SS) | at most 100 ps | 71.1 / 35.8 / 36.8 ps (clk_x / clk_s / clk_f) | `top-route-6`, d374467 |
| skew at crossing registers | at most 100 ps | worst 25.9 ps, no untimed crossing | `top-route-6`, d374467 |
| a partition's three clock pins (flat, SS and FF) | within 10 ps | 8.7 ps | `top-route-6`, d374467 |
| SRAM clocks ahead of their writers | about 60 ps | 58 to 124 ps | `top-route-6`, d374467 |
| partition starting utilization, outline | 52%, 139.86 x 69.93 um | 52.06%, 139.86 x 69.93 um | `port-closure-1`, a8f2391 |
| channels between partitions | at most 12 um | 11.772 um | `check-channels`, `top-route-6` |
| SLVT share | at most 35% | 0.62% partition, 0.52% top, 0.59% flat | `check-slvt`, `top-route-6` |
| static IR drop | 1% partition, 2% top, 3% summed | partition 0.284%; top 0.686% VDD, 0.514% VSS; 0.970% and 0.798% summed | `port-closure-1`; ir check alone on `top-route-6`; `check-ir` |
| coverage (both benches) | 90% lines and branches | 100% / 100% | `port-closure-1`, `top-route-5` |
| mutants (partition) | 85% all, 70% control | 96.7% all, 100% control; the one survivor proved equal at its unit's pins | function run at 276e146 |
| mutants (top) | 85% all, 70% control | 96.7% all, 100% control; the one survivor proved equal at its unit's pins (86.7% and 90% in `top-route-5`, before the sharper tests) | function run at 276e146 |
| scan shift through every chain | all chains intact | 3 chains of 49,512, 2,480 and 8,472 flops intact | `sim-scan-top`, `top-route-6` |
| four-state, no unknown control output after reset | none | none (56 control outputs at the top) | `sim-xstate-top`, `top-route-6` |

Timing is at SS 0.63 V 100 C with 5% derates and 3% setup uncertainty, and
hold also at FF. The SRAM views are typical-only, so every figure that
involves an SRAM is an estimate. The open items stand in `signoff/pending`,
and the run records in `runs/` give the figures behind each row.

Known weaknesses, besides the open rows of `signoff/pending`:

- The top needs 34,094 hold buffers, nine in ten of them on the partitions'
  ingress pins, whose budgets lose the trunk's derate without credit
  (`runs/top-clock-trunk.rst`).
- The SRAM clocks lead their writers by up to 124 ps, more than the 60 ps
  planned, because the trunk's balancing reads placement estimates.
- The header banks are laid out from a copy of the kit's abstract whose M4
  supply rails start 0.24 um in from the pin edge (`flow/rxb_top/header_view.py`).
- The partition is about a quarter larger than the 22,000 instances
  estimated (`runs/trial-netlist.rst`); the locked planned sizes (44,000 and
  36,000 cells) are twice the requirements' estimates.
- One mutant in each level's draw survives the testbench: the header bank's
  write gate held open at the top and a group key reloaded in the partition.
  Both were proved equal to the RTL at their unit's pins by the equivalence
  checker. The proofs are now run by `make mutant-proofs`, which passed on
  559f265 with every control failing as it must (`runs/function-checks.rst`).
- The partition's clock pins take 5.3, 10.6 and 1.7 fF, so the top drives
  each through an equal buffer to keep the three together.
- Two false paths lie inside one clock: the hold paths from the reset pins
  into their synchronizers and, in functional mode, the paths to `scan_out`.
  `make check-exceptions` covers them, and passed from a clean clone of
  2b38c18 on the routed netlists of `top-route-6`. Each reset pin reaches
  only synchronizer first stages through buffers, the synchronizer is proved
  to change its output exactly once, two or three edges after the pin,
  whichever level its first stage takes at that edge, and each `scan_out`
  bit carries only the end of its chain. That nothing outside the block
  reads `scan_out` in functional mode is not checked (specification, section
  Timing exceptions).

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
in 45 minutes on a clean clone of d374467 (65 minutes one after another at
710fda9); the top's early run, whose constraint audit searches the paths of
every port twice, takes 37 of them.

    make signoff

builds the partition to GDS and signs it off, then the top, and then runs the
project's own checks (`checks/README.rst`) on what the sign-off left. It runs
outside CI. The top's sign-off takes about two and a half hours at 8
threads (`make signoff THREADS=8`; 2 h 28 min at 285aebf), most of it in the DRC deck's 492 windows
and the constraint audit, and needs the machine's memory to itself (45 GB
used at its peak); the partition's takes about 70 minutes.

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
| `tools/` | everything that names the synthesis, layout, equivalence and simulation programs |
| `signoff/` | sign-off configuration, locked limits and open items |
| `designs/` | the partition's design file (the top's is `design.json`) |
| `runs/` | run table and records |
