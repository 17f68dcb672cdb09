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

This is the first full pass. From a clean checkout (54c9f5d) `make signoff`
built both levels to GDS and signed off the partition; the top's sign-off of
that run was stopped after an hour, with five checks failing
(`runs/first-full-pass.rst`). After the fixes both levels were judged again
in the working tree at 312a600. The RTL is frozen (see the specification,
section RTL freeze), with the partition outline of 139.86 x 69.93 um. The
partition signs off. The top still misses hold in shift mode and the slew of
its test pins' nets, and the flat insertion delay misses its limits, so the
design is **not signed off**. Every open item stands in `signoff/pending`,
and the runs behind the figures are in `runs/`.

| target | limit | measured | run, commit |
|---|---|---|---|
| sustained return throughput | at least 108.5 GB/s | 108.84 GB/s | bench `workload` in sign-off, 312a600 |
| full-sector hit to last beat | at most 15 cycles | 12 | bench `latency`, 312a600 |
| returned credit to pick | at most 5 cycles | 4 | bench `latency`, 312a600 |
| random-destination throughput | reported only | 58.57 GB/s | bench `random`, 312a600 |
| partition sign-off, both modes, SS/TT/FF | PASS | PASS (setup +28.3 ps, hold +8.4 ps) | `port-route-2`, 312a600 |
| top sign-off, both modes, SS/TT/FF | PASS | **not signed off**: shift-mode hold (-119.6 ps, 6,651 slice inputs) and the slew of the test pins' nets (13 pins) fail; functional setup and hold pass at SS, TT and FF; lock, size, structure, design, equiv, placement, crossings, rtl, bench, coverage, grid, lvs, parasitics, corners, macros, power and gatesim pass, and ir, drc, routing, mutants, clocks, sdc, exceptions, constrained and levels had not finished when this landed | `top-route-3`, 312a600 |
| flat setup and hold, both modes, SS and FF | met | met: worst setup +26.1 ps (func SS), worst hold +5.9 ps (shift FF) | `flat-timing`, 744f298 |
| insertion delay, clk_x (flat, SS) | at most 595 ps | **778.6** ps | `flat-timing`, 744f298 |
| insertion delay, clk_s and clk_f (flat, SS) | at most 714 ps | **723.1** and **720.3** ps | `flat-timing`, 744f298 |
| skew within each domain (flat, SS) | at most 100 ps | 87.0 / 25.8 / 23.1 (clk_x / clk_s / clk_f) ps | `flat-timing`, 744f298 |
| skew at clk_s and clk_f crossing registers | at most 100 ps | worst 15.0 ps over 10,920 registers | `flat-timing`, 744f298 |
| untimed crossing paths | none | none | `flat-timing`, 744f298 |
| partition starting utilization | 52% | 52.00% | `check-outline`, 312a600 |
| partition outline | 2:1 | 139.86 x 69.93 um, 2.000:1 | `check-outline`, 312a600 |
| channels between partitions | at most 12 um | 11.77 um | `check-channels`, 312a600 |
| SLVT share | at most 35% | 0.72% partition, 0.35% top, 0.63% flat | `check-slvt`, 312a600 |
| static IR drop | 1% partition, 2% top, 3% summed | 0.237% partition, 0.54% top on each rail (log of the stopped top run), 0.78% summed | `port-route-2`, 312a600; `top-route-2`, 54c9f5d; `check-ir` could not judge the top, whose report was not written |
| coverage (partition bench) | 90% lines and branches | 100% / 100% | sign-off `coverage`, 312a600 |
| mutants (partition) | 85% all, 70% control | 96.7% all, 100% control | sign-off `mutants`, 312a600 |
| scan shift through every chain | all chains intact | 3 chains of 49,512, 2,480 and 8,472 flops intact | `sim-scan-port`, `sim-scan-top`, 312a600 |
| four-state, no unknown control output after reset | none | none (56 control outputs at the top, 6 at the partition) | `sim-xstate-*`, 312a600 |

Timing is at SS 0.63 V 100 C with 5% derates and 3% setup uncertainty, and
hold also at FF. The SRAM views are typical-only, so every figure that
involves an SRAM is an estimate.

Known weaknesses, besides the open rows of `signoff/pending`:

- The flat insertion delay misses its limits: clk_x by 184 ps, clk_s and clk_f by about 8 ps. The partition's
  own trees take about 250 ps against the 200 ps planned, and the top's tree,
  which the tool builds from the clock mux to the eight gate sets and to the
  top's own gate, brings the partition pins in at 460 to 530 ps against the
  planned 370 ps. A designed trunk along the clock channel, or clocking each
  column's read register from its partition's clk_x gate, is the next step.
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
- One mutant of the pick survives, because no pin of the top shows the group
  key that it reloads (`runs/function-checks.rst`).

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
both levels. The last CI run took 26 minutes, before coverage joined it and
the testbench's runs grew about fourfold, so it now takes longer; that time
has not been measured.

    make signoff

builds the partition to GDS and signs it off, then the top, and then runs the
project's own checks (`checks/README.rst`) on what the sign-off left. It runs
outside CI and takes about three hours on this machine: some 20 minutes of layout, an hour for the partition's sign-off at 6 threads, well over an hour for the top's at 5, and 20 minutes of own checks. The top's sign-off needs more than 32 GB at 10 threads (one run was stopped by the memory limit).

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
