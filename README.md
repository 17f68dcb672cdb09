# Pintail-RXB

Pintail-RXB is the reply scheduler and read-return crossbar of one
memory-side cluster of a data-center GPU. It takes hit replies, write
acknowledgements and DRAM fills from eight L2 slices, packs partial replies
into 32-byte sectors, stores them in SRAM and returns them to eight core
clusters through an 8 x 8 crossbar of 128-bit beats. It is built in ASAP7 at
850 MHz as eight copies of the hardened port partition `rxb_port` and the top
`rxb_top`, which holds the 24 SRAMs.

![routed top level](doc/images/rxb_top_routed.png)

The picture shows the routed top level with its M6 wires: the eight
partitions along the south edge, each port's SRAM column above its partition,
and the beats running to the crossbar in the middle of the north strip.

## Status

This is the first full pass with the first round of closure at the top.
From a clean checkout (54c9f5d) `make signoff` built both levels to GDS and
signed off the partition (`runs/first-full-pass.rst`). At 710fda9 the
partition signs off again (SIGNOFF PASS, 27 passed, on the same layout), and
the top's sign-off passed every check that finished: lock, size, design,
structure, equiv, placement, rtl, crossings, grid, lvs, parasitics,
electrical, slack (setup and hold in both modes at SS, TT and FF), corners,
bench, power, coverage, macros, gatesim, ir, routing and mutants. Its
constraint audit timed out, so sdc, exceptions, clocks and constrained ended
in ERROR, and drc, levels and record had not finished when this landed
(`runs/top-closure.rst`). The flat insertion delay misses its limits for all
three clocks. The RTL is frozen (see the specification, section RTL freeze),
with the partition outline of 139.86 x 69.93 um. The design is **not signed
off**. Every open item stands in `signoff/pending`, and the runs behind the
figures are in `runs/`.

| target | limit | measured | run, commit |
|---|---|---|---|
| sustained return throughput | at least 108.5 GB/s | 108.84 GB/s | bench `workload` in sign-off, 710fda9 |
| full-sector hit to last beat | at most 15 cycles | 12 | bench `latency`, 710fda9 |
| returned credit to pick | at most 5 cycles | 4 | bench `latency`, 710fda9 |
| random-destination throughput | reported only | 58.57 GB/s | bench `random`, 710fda9 |
| partition sign-off, both modes, SS/TT/FF | PASS | PASS, 27 passed (setup +28.3 ps, hold +8.4 ps) | `port-route-3`, 710fda9 |
| top sign-off, both modes, SS/TT/FF | PASS | **not signed off**: 22 checks pass, among them slack (worst setup +80.1 ps at func SS, worst hold +14.3 ps at shift FF), electrical, ir and mutants; sdc, exceptions, clocks and constrained ended in ERROR when the constraint audit timed out after 60 minutes; drc, levels and record had not finished when this landed | `top-route-4`, 710fda9 |
| flat setup and hold, both modes, SS and FF | met | met: worst setup +26.1 ps (func SS), worst hold +6.9 ps (shift FF) | `flat-timing`, 710fda9 |
| insertion delay, clk_x (flat, SS) | at most 595 ps | **780.7** ps | `flat-timing`, 710fda9 |
| insertion delay, clk_s and clk_f (flat, SS) | at most 714 ps | **738.9** and **750.7** ps | `flat-timing`, 710fda9 |
| skew within each domain (flat, SS) | at most 100 ps | 86.5 / 44.7 / 47.3 (clk_x / clk_s / clk_f) ps | `flat-timing`, 710fda9 |
| skew at clk_s and clk_f crossing registers | at most 100 ps | worst 23.7 ps over 10,920 registers | `flat-timing`, 710fda9 |
| untimed crossing paths | none | none | `flat-timing`, 710fda9 |
| partition starting utilization | 52% | 52.00% | `check-outline`, 710fda9 |
| partition outline | 2:1 | 139.86 x 69.93 um, 2.000:1 | `check-outline`, 710fda9 |
| channels between partitions | at most 12 um | 11.77 um | `check-channels`, 710fda9 |
| SLVT share | at most 35% | 0.72% partition, 0.10% top, 0.57% flat | `check-slvt`, 710fda9 |
| static IR drop | 1% partition, 2% top, 3% summed | 0.237% partition; top 0.60% VDD, 0.69% VSS; at most 0.84% and 0.93% summed | `port-route-3` and `top-route-4`, 710fda9; `check-ir` not run, since the top's report is written only at the end of its run |
| coverage (partition bench) | 90% lines and branches | 100% / 100% | sign-off `coverage`, 710fda9 |
| mutants (partition) | 85% all, 70% control | 96.7% all, 100% control | sign-off `mutants`, 710fda9 |
| mutants (top) | 85% all, 70% control | 86.7% all, 90% control; six survivors without a better test yet | sign-off `mutants`, 710fda9 |
| scan shift through every chain | all chains intact | 3 chains of 49,512, 2,480 and 8,472 flops intact | `sim-scan-port`, `sim-scan-top`, 710fda9 |
| four-state, no unknown control output after reset | none | none (56 control outputs at the top, 6 at the partition) | `sim-xstate-*`, 710fda9 |

Timing is at SS 0.63 V 100 C with 5% derates and 3% setup uncertainty, and
hold also at FF. The SRAM views are typical-only, so every figure that
involves an SRAM is an estimate.

Known weaknesses, besides the open rows of `signoff/pending`:

- The flat insertion delay misses its limits: clk_x by 186 ps, clk_s by 25 ps
  and clk_f by 37 ps. The tool's top tree balances every branch to the top's
  own registers, which stand behind one clock gate with ten levels of tree
  under it, and the partition pins follow them; the partition's own trees
  take 220 to 250 ps against the 200 ps planned. Copies of the top's gate
  near their loads (a trial, `TOP_GATE_COPIES=1`) took clk_x to 697.8 ps
  and clk_s and clk_f under their limit, but the tree then set a partition's
  three clock pins apart, and a crossing path inside partition 5 missed hold
  by 11.2 ps at FF, which only flat timing sees (`runs/top-closure.rst`).
  Holding each gate set's pins together, then the copies, then a designed
  trunk along the clock channel are the next steps.
- The SRAM clocks arrive level with the registers that write them, not about
  60 ps ahead as planned, so their hold is met by buffers.
- The top needs some 8,000 hold buffers, most of them on the port inputs of
  the partitions, where the derates on the 700 ps clock path are not credited
  back to a port budget's reference.
- The header banks are laid out from a copy of the kit's abstract whose M4
  supply rails start 0.24 um in from the pin edge (`flow/rxb_top/header_view.py`);
  with the stock abstract no route into their pins was clean.
- The partition is about a quarter larger than the 22,000 instances
  estimated, even at two open sectors (`runs/trial-netlist.rst`). The locked
  planned size of the partition, 44,000 cells, is twice the requirements'
  estimate, and that of the top, 36,000, twice its 18,000.
- One mutant of the pick survives in the partition's draw, because no pin of
  the top shows the group key that it reloads, and six survive in the top's
  draw, among them a reset synchronizer stage and the hold term of
  `hit_ready`; the bench does not yet insist on every port's hit ingress
  after reset and under back-pressure (`runs/function-checks.rst`).
- The top's constraint audit does not finish within the sign-off's time-out:
  its path searches from some 7,900 ports run through the clock mux and the
  gate sets to the partitions' clock pins, at about 2.7 s a port.

## Building

The project needs the installed sign-off command `signoff`, which is the
project's sign-off, and the synthesis, layout, equivalence and simulation
programs named in [tools/README.rst](tools/README.rst), together with
Verilator, OpenROAD, KLayout's Python module and the ASAP7 platform found
through `$FLOW_HOME`. The protocol models need Rumur.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the testbench, coverage and the mutants at both levels, places the
partition, proves the placed netlist equal to the RTL, holds the placed
partition to its floorplan and scan targets, and runs the early sign-off of
both levels. From a clean clone of 710fda9 it passed in 65 minutes on this
machine, while the top's sign-off ran beside it; the top's early run, whose
constraint audit reads every port, takes 36 of them.

    make signoff

builds the partition to GDS and signs it off, then the top, and then runs the
project's own checks (`checks/README.rst`) on what the sign-off left. It runs
outside CI and takes more than five hours on this machine: some 20 minutes
of layout, 55 minutes for the partition's sign-off at 6 threads, and for the
top's at 5 threads about 95 minutes until its constraint audit times out,
while its DRC deck needs an estimated five hours for its 492 windows (158 in
the first 100 minutes at 710fda9), then 15 minutes of own checks. The top's
sign-off needs more than 32 GB at 10 threads (one run was stopped by the
memory limit).

Other targets: `make port-views` and `make top-gds` build each level,
`make model` runs the protocol models, and `make help` lists the rest. Build
outputs go to `build/`, which is not part of the repository.

## Contents

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review |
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
