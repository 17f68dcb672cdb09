# Pintail-RXB

Pintail-RXB is the reply scheduler and read-return crossbar of one
memory-side cluster of a data-center GPU. It takes hit replies, write
acknowledgements and DRAM fills from eight L2 slices, packs partial replies
into 32-byte sectors, stores them in SRAM and returns them to eight core
clusters through an 8 x 8 crossbar of 128-bit beats. It is built in ASAP7 at
850 MHz as eight copies of the hardened port partition `rxb_port` and the top
`rxb_top`, which holds the 24 SRAMs.

![placed top level](doc/images/rxb_top_placed.png)

The picture shows the placed top level (placement density), with the eight
partitions along the south edge, each port's SRAM column above its partition
and the crossbar in the middle of the north strip.

## Status

The design is at its trial netlist: the RTL, the testbench and the
constraints are complete, and both levels are placed on their floorplans at
850 MHz. Clock trees, routing, GDS and the full sign-off have not been run,
so the design is **not signed off**. Open items are listed in
`signoff/pending`, and the runs behind every figure are in `runs/`.

| target | limit | measured | run, commit |
|---|---|---|---|
| sustained return throughput | at least 108.5 GB/s | 108.84 GB/s | bench `workload`, fad6217 |
| full-sector hit to last beat | at most 15 cycles | 12 | bench `latency`, fad6217 |
| returned credit to pick | at most 5 cycles | 4 | bench `latency`, fad6217 |
| random-destination throughput | reported only | 58.57 GB/s | bench `random`, fad6217 |
| partition size (instances) | 22,000 estimated | 27,433 cells synthesized, 31,589 placed | `runs/trial-netlist.rst`, fad6217 |
| top size (instances) | 18,000 estimated | 17,635 cells synthesized | `runs/trial-netlist.rst`, fad6217 |
| partition starting utilization | 52% | 51.99% | `port-place`, fad6217 |
| partition outline | 2:1 | 139.86 x 69.93 um | `port-place`, fad6217 |
| partition placed setup, SS | WNS at least -59 ps | 0 (worst +63.6 ps) | `port-place`, fad6217 |
| top placed setup, SS | met | 0 (worst +141.3 ps) | `top-place`, fad6217 |
| channels between partitions | at most 12 um | 11.77 um | `top-place`, fad6217 |
| SLVT share | at most 35% | 2.7% partition, 2.8% top (placed) | `port-place`, `top-place`, fad6217 |
| setup and hold, both modes and corners | met | not run (needs routing) | |
| insertion delay and skew | 595 / 714 ps, 100 ps | not run (needs the clock tree) | |
| static IR drop | 1% partition, 2% top | not run (needs routing) | |

Placed timing is with ideal clocks, 5% derates and 3% setup uncertainty.

Known weaknesses, besides the open rows of `signoff/pending`:

- The partition is about a quarter larger than the 22,000 instances
  estimated even at two open sectors (see `runs/trial-netlist.rst`). The
  locked planned size of the partition, 44,000 cells, is twice the
  requirements' estimate.
- The hit ingress (`rxb_hit_in`) fails the `config` run when it is simulated
  as Yosys reads it, and passes as written. Its mutants are therefore not
  drawn, and the cause is not found. The other modules' mutants pass the
  bars at both levels (`runs/function-checks.rst`).
- The partition's timing views assume 200 ps of clock insertion inside it,
  since it has no clock tree yet, so the top's placed timing against them is
  an estimate. At the top, `crd_port` enters its register without an input
  buffer, which shows as a 16 ps hold miss with ideal clocks.
- The top's own registers are not on a scan chain yet.
- The SRAM views are typical-only, so every figure that involves an SRAM is
  an estimate.

## Building

The project needs the installed sign-off command `signoff`, which is the
project's sign-off, and the synthesis, layout, equivalence and simulation
programs named in [tools/README.rst](tools/README.rst), together with
Verilator, OpenROAD and the ASAP7 platform found through `$FLOW_HOME`. The
protocol models need Rumur.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the testbench and the mutants at both levels, places the partition,
proves the placed netlist equal to the RTL, holds the placed partition to its
floorplan and scan targets, and runs the early sign-off of both levels. It
takes about 35 minutes on 12 cores, most of it in the mutant run of the top.

Other targets: `make port-place` and `make top-place` place each level,
`make port-views` writes the partition's timing views, `make model` runs the
protocol models, and `make help` lists the rest. Build outputs go to
`build/`, which is not part of the repository.

## Contents

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog of both levels |
| `model/` | reference model of the testbench, protocol models |
| `tb/` | the self-checking testbench |
| `macros/` | simulation models of the SRAMs and of the kit cells in the RTL |
| `constraints/` | constraints of each level by mode |
| `flow/` | layout scripts by level and stage |
| `tools/` | everything that names the synthesis, layout, equivalence and simulation programs |
| `signoff/` | sign-off configuration, locked limits and open items |
| `designs/` | the partition's design file (the top's is `design.json`) |
| `runs/` | run table and records |
