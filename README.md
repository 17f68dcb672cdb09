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

## Release 1.4

Release 1.4 is commit c2b418b. Its figures come from one `make signoff`
and `make handoff` on a clean checkout of that commit, from an empty build
tree, without `--record`, on a machine without swap (`release-1.4-3`,
`runs/release-1.4.rst`). The commit carries in `runs/signoff.csv` the
records of the same layout (the partition's renewed on 80cff21, the top's
on 95ba8cd), and the record check passed at both levels. Release 1.3
(2c2692f, `runs/release-1.3.rst`) stands in brackets beside each figure
that moved.

Release 1.4 mends one more fault of release 1.3 seen at the ports: a fill
could wait at the packer behind every later reply while a slice kept its
port full. The packer now gives its output to the hits, fill sectors and
timed-out sectors at it in the order in which they arrived, the hit first
among items of one edge; a fill or a timed-out sector can still go ahead of
a hit taken no later that has not yet reached the packer, so a hit taken at
a fill's edge can be written between the fill's two sectors. `hit_ready` is
also low while a reply waits behind an older fill or timed-out sector
(interface, section Packer). The testbench's `starve` run holds fills and
a timed-out sector to their turn on a full port, on every port. The ports,
the pins, the constraints and the partition's outline are those of release
1.3. The layout changed with the new netlist: the partition's clk_f tree
lost the delay buffer at its root, the top's setup rounds bound the
partitions' reset pins by their tree latency, the top pads the crossbar's
beat registers for hold, and the top's clock trunk is routed at twice the
spacing. Two earlier candidates, d05d61f and 80cff21, missed the clk_x
insertion delay limit in flat timing (598.9 and 608.7 ps against 595): on
80cff21 the router had dropped the trunk's spacing rule, and the trunk's
east half ran among more signal wire.

The design is **not signed off**. The partition signs off. The top is OPEN
on one check, sdc, listed in `signoff/pending` as a fault of the sign-off
command; its other 29 checks pass:

    SIGNOFF PASS rxb_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN rxb_top (not signed off): 29 passed; open: sdc; not applicable: frozen, antenna, rebuilt, faults

The top has no clk_s or clk_f register of its own, so its hit, fill and scan
budgets count from the partitions' registers, as the specification requires.
The sign-off cannot see registers inside a hardened block and reads those
budgets from the partitions' clock pins. Its sdc check holds every port of
the top in one item per direction and mode, so the pending row leaves every
budget of the top unjudged by it, the cluster, credit and `div_sync`
budgets included. Two of the project's checks stand in: `check-port-budgets`
holds every input and output delay of the top in both modes to the
specification's figure, or to the configuration's where the specification
leaves the port open, before the partitions' latency moves them, and flat
timing, which refers each moved budget to the partition's registers, times
the paths against them in functional, shift and capture mode. Every
project check that `make signoff` runs after the sign-off passed in the
release run.

| target | limit | measured (release 1.3 in brackets) | run, commit |
|---|---|---|---|
| sustained return throughput | at least 108.5 GB/s | 108.84 GB/s | bench `workload`, `release-1.4-3` |
| full-sector hit to last beat | at most 15 cycles | 12 | bench `latency`, `release-1.4-3` |
| returned credit to pick | at most 5 cycles | 4 | bench `latency`, `release-1.4-3` |
| random-destination throughput | reported only | 58.57 GB/s | bench `random`, `release-1.4-3` |
| partition sign-off, both modes, SS/TT/FF | PASS | PASS, 28 passed (setup +53.0 ps, hold +6.0 ps) (+44.8, +6.0) | sign-off, `release-1.4-3` |
| top sign-off, both modes, SS/TT/FF | PASS | OPEN on sdc alone, a `tool:` row; 29 checks passed (setup +88.1 ps, hold +4.2 ps) (+104.9, +3.3) | sign-off, `release-1.4-3` |
| top port budgets against their figures | every budget equal to its figure | every budget of both modes equal to its figure (hit 850 ps, fill 1,900, cluster 520, credit and `div_sync` 470, shift 3,900) | `check-port-budgets`, `release-1.4-3` |
| each scan flop input timed only in the mode that selects it | every deselected check listed, nothing else removed | partition 6,894 SI (func) and 6,891 D (shift) (6,876, 6,873), top 5,472 and 12,237, nothing else removed | `check-deselected`, `release-1.4-3` |
| scan select of every scan flop from `scan_en` | buffers only | 6,894 of 6,894 (6,876) and 5,464 of 5,464 | `check-exceptions`, `release-1.4-3` |
| flat setup and hold, functional, shift and capture mode, SS and FF | met | worst setup +45.4 ps (func SS) (+42.4), worst hold +3.9 ps (func and capture FF) (+3.3), +7.7 ps in shift (FF) (+7.5) | `flat-timing`, `release-1.4-3` |
| insertion delay, clk_x (flat, SS) | at most 595 ps | 571.0 ps (585.0) | `flat-timing`, `release-1.4-3` |
| insertion delay, clk_s and clk_f (flat, SS) | at most 714 ps | 562.4 and 561.7 ps (545.3, 585.0) | `flat-timing`, `release-1.4-3` |
| skew within each domain (flat, SS) | at most 100 ps | 64.9 / 23.3 / 30.8 ps (76.5 / 30.0 / 35.3) | `flat-timing`, `release-1.4-3` |
| skew at crossing registers | at most 100 ps | worst 11.1 ps over 10,920 registers (37.4), no untimed crossing | `flat-timing`, `release-1.4-3` |
| a partition's three clock pins (flat) | within 10 ps | 7.7 ps at SS, 4.6 ps at FF (8.8, 4.9) | `flat-timing`, `release-1.4-3` |
| SRAM clocks ahead of their writers | about 60 ps | 58.0 to 123.3 ps (68.2 to 134.0 ps) | `flat-timing`, `release-1.4-3` |
| hold cells, partition | reported | 1,481, 115.8 um2 (1,749, 133.0 um2) | `hold-buffers`, `release-1.4-3` layout |
| hold cells, top | at least 70% fewer than release 1.1 | 8,029, 611.8 um2 (7,981, 605.4 um2): 40.7% fewer than release 1.1's 13,541, **missed** | `hold-buffers`, `release-1.4-3` layout |
| standard cells, partition and top | reported | 33,066 and 62,413 (33,145, 60,888) | `hold-buffers`, `release-1.4-3` layout |
| power at TT on the workload | reported | partition 8.77 mW (8.69), top 265.6 mW (261.9) | sign-off, `release-1.4-3` |
| partition starting utilization, outline | 52%, 139.86 x 69.93 um | 52.86% (52.44%), 139.86 x 69.93 um | `check-outline`, `release-1.4-3` |
| channels between partitions | at most 12 um | 11.772 um | `check-channels`, `release-1.4-3` |
| SLVT share | at most 35% | 2.31% partition (1.88%), 0.17% top (0.21%), 1.91% flat (1.57%) | `check-slvt`, `release-1.4-3` |
| static IR drop | 1% partition, 2% top, 3% summed | partition 0.297% (0.270%), top 0.637% (0.531%), summed 0.934% (0.788%) | sign-off, `check-ir`, `release-1.4-3` |
| top sign-off's memory at the jobs that `make signoff` gives it (4) | at least 10% of 48,330 MiB free, no swap | peak 36,810 MiB used, 23.8% free (37,932 MiB) | memory samples, `release-1.4-3` |
| coverage (both benches) | 90% lines and branches | 100% lines and branches at both levels | sign-off, `release-1.4-3` |
| mutants, each level | 85% all, 70% control | partition 96.7% all (29 of 30) and 100% control (20 of 20), top 93.3% (28 of 30) and 95% (19 of 20) (96.7% and 100% at both); survivors `port_0`, `top_10` and `top_93` proved equal at their unit's pins, `top_17` not proved | sign-off, `mutant-proofs`, `release-1.4-3` |
| scan shift through every chain | all chains intact | 49,664, 2,480 and 8,472 flops (49,520), intact | `sim-scan-top`, `release-1.4-3` |
| four-state, no unknown control output after reset | none | none of 56 (top) and 6 (partition), on the RTL and the netlists | `sim-xstate-top`, `sim-xstate-port`, `release-1.4-3` |
| false paths inside one clock | a proof or assertion each | the reset synchronizers' cut paths proved by k-induction and traced in both netlists, functional `scan_out` traced, each removed scan flop check traced to the input that its mode deselects | `check-exceptions`, `check-deselected`, `release-1.4-3` |

Timing is at SS 0.63 V 100 C with 5% derates and 3% setup uncertainty, and
hold also at FF. The SRAM views are typical-only, so every figure that
involves an SRAM is an estimate. The run records in `runs/` give the figures
behind each row.

### Open

- One mutant of the top's draw (17, a reset write's slot address in
  `u_port6.u_fill_in`) cannot be caught at the ports, and has no proof: a
  proof at its unit's pins cannot hold, since there the count's inputs are
  free (`runs/release-1.4.rst`, section Testbench).
- The router draws no wire wider than the default on M5 to M7, so the
  trunk's rule asks for spacing alone; 285 um of the trunk's wire near pins
  is still written without it.
- `rxb_top:sdc:*_delay/*` in `signoff/pending`: the fault of the sign-off
  command described above, tried again in this release. The row opens every
  budget of the top in both modes; `check-port-budgets` and flat timing
  stand in, and neither checks the latency move against the sign-off's own
  reading. The top's sign-off was not run with `--release`, whose bars
  allow nothing open.
- The top's hold cells are 40.7% fewer than release 1.1's, not the 70% aimed
  at. 6,488 of the 8,029 sit on the partitions' ingress pins, where they
  cover the gap by which flat timing reads those pins under the
  partitions' views (`runs/scan-modes.rst`, section Hold cells).
- Hold is met with little in hand at the top: +4.2 ps at sign-off and
  +3.9 ps in flat timing. The
  sign-off's extraction reads some ends up to 16 ps lower than the flow's;
  the credit inputs are now padded for it (`runs/release-1.3.rst`, section
  The top's credit inputs), other ends are not.
- The top's functional hold rounds leave `scan_en` free, so they still pad
  SI ends against clk_x (1,068 top register SI cells); whether the shift
  round alone would pad the same ends was not tried.
- The partitions' `scan_in[1]` and `scan_in[2]` stay timed in functional
  mode at the top: with them cut, the sign-off's exception audit fails its
  item on clk_s and clk_f, whose only paths at the top they are.
- The trial that holds `scan_en` at 0 during the partition's placement
  (`port-scan-en-held`, `PLACE_SCAN_EN_HELD=1`) is not in this release.
- The SRAM clocks lead their writers by more than the 60 ps planned,
  because the trunk's balancing reads placement estimates (specification,
  section Clock trees).
- The header banks are laid out from a copy of the kit's abstract whose M4
  supply rails start 0.24 um in from the pin edge (`flow/rxb_top/header_view.py`).
- The partition is about a quarter larger than the 22,000 instances
  estimated (`runs/trial-netlist.rst`), and the locked planned sizes
  (44,000 and 36,000 cells) are twice the requirements' estimates.
- Drawn mutants survive the testbench: `port_0` in the partition's draw,
  `top_10` and `top_93` (the packer's output fields loading on every
  advance, in the control draw) in the top's, and `top_17` above; one hand
  mutant of the aging change (marking entries at
  254 ticks instead of 255) survives its cases. The drawn survivors but
  `top_17` are proved equal to the RTL at their unit's pins by `make mutant-proofs`,
  whose controls with a real fault at the same place differ.
- The proof of the reset synchronizer in `check-exceptions` assumes that a
  reset pin holds each level for at least three edges, and that nothing
  outside the block reads `scan_out` in functional mode is not checked
  (specification, section Timing exceptions).
- CI has little time in hand against release 1.3's 23 minutes, and its
  time follows the load on the machine (section Building). The top's mutant
  check sets its floor, and no check was dropped for time.

## Release 1.3

Release 1.3 is commit 2c2692f. Its figures come from one `make signoff`
and `make handoff` on a clean checkout of that commit, from an empty build
tree, without `--record`, on a machine without swap (`release-1.3`,
`runs/release-1.3.rst`). The commit carries in `runs/signoff.csv` the
records of the same layout, renewed with `--record --only` on 6d5c511,
58d9505 and a4d58cf, and the record check passed at both levels. Release
1.2 (7fbf12a, `runs/release-1.2.rst`) stands in brackets beside each
figure that moved.

Release 1.3 mends three faults of release 1.2's RTL seen at the ports. A
cluster stopped with a credit limit of 0 could close its port for good; its
items are now picked one at a time while every entry is taken. An entry
that waited more than 255 ticks with aging off read young when aging came
back on; the wait now counts whole, and nothing is aged while the threshold
is 0. A clk_x reset could cut an item in two at the cluster port; an item
whose beat 0 has left is now completed. The testbench has a case for each
that fails on release 1.2. The interface gives what the ports do in these
cases and closes fifteen gaps and errors that a reader of it alone met. The
ports, the pins, the constraints and the partition's outline are those of
release 1.2.

Its verdicts and figures are in `runs/release-1.3.rst` and stand in
brackets in the table above.

## Building

The project needs the installed sign-off command `signoff`, which is the
project's sign-off, and the synthesis, layout, equivalence and simulation
programs named in [tools/README.rst](tools/README.rst), together with
Verilator, OpenROAD, KLayout's Python module and the ASAP7 platform found
through `$FLOW_HOME`. The protocol models need Rumur, and the proof of
`check-exceptions` needs SymbiYosys.

    make ci

is the test command that CI runs through `.ci/run`: the testbench, coverage
and the mutants at both levels, the partition's placement, its equivalence
proof and floorplan check, and the early sign-off of both levels. On two
clean clones of cb7e5e6 from an empty HOME, with nothing else running, it
passed in 21 min 18 s and 19 min 5 s, and in 19 min 27 s on 7870f55, which
changes only a comment and documents (`runs/release-1.4.rst`, section CI
time). The aim is 20 minutes, and release 1.3's CI took 23. Two parts each
wait on one core for most of their time: the top's mutant check, whose
model for the mutants' proofs took 13.5 to 15.3 minutes in those runs, and
the top's early run, whose constraint audit in shift mode took 13 minutes
alone on an idle machine and up to 24 minutes beside other runs. Both start
at once at the normal priority. The other parts run beside them at a lower
priority on 3 threads each, so that they load the machine's memory less.

    make signoff

builds the partition to GDS and signs it off beside the top's layout, then
signs off the top, and then runs the project's own checks
(`checks/README.rst`) on what the sign-off left. It runs outside CI, at 8
threads (`make signoff THREADS=8`), and needs the machine's memory to itself
but no swap: the top's sign-off runs at 4 jobs (`SIGNOFF_TOP_JOBS`), at
which its peak was 36,810 of the machine's 48,330 MiB in `release-1.4-3`,
23.8% free (37,932 MiB in `release-1.3`); at 6 jobs it reached 46,139 MiB
(`scan-record`), and release 1.1's needed swap. Run nothing heavy beside
it. From a clean checkout of c2b418b it took 3 h 47 min (release 1.3: 4 h 2
min), 2 h 57 min of it in the top's sign-off, most of that in its DRC deck
and constraint audit.

    make handoff

collects the views that the sign-off judged into `build/handoff` with a
manifest (`doc/integration.rst`, section Hand-off views).

Other targets: `make port-views` and `make top-gds` build each level,
`make model` runs the protocol models, and `make help` lists the rest.
`PLACE_SCAN_EN_HELD=1 make port-views` builds the partition of the trial
`port-scan-en-held`, which is not part of release 1.4. Build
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
