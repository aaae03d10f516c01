# mof: nonadjacent macro-op fusion unit

`mof` sits between decode and rename of each core of a wide RV64 server
processor. It takes eight decoded micro-ops a cycle into a 256-entry buffer
of sixteen `fakeregfile_32x46` macros, finds producer-consumer pairs up to
six micro-ops apart that match eight pattern classes, and sends rename up to
eight slots a cycle, each a single micro-op or a fused pair, under credits.
An APB3 port enables the classes and reads one fused-pair counter per class.
It is one flat hardened block on ASAP7 for 900 MHz at the slow corner,
reused in all 96 cores. Its own timing is therefore its flat timing.

![placed layout](runs/mof_placed.png)

Placement of run r04 (commit a0a24ea): macro columns at the west edge,
buffer logic in blue, pair check orange, prefetch queue green, window red,
merge brown, other logic grey.

## Status

The block is **not signed off**. The RTL is frozen at commit 9679dfb
(`WINDOW_DEPTH` 16); later RTL changes need a reason from a report, a
review or a failing test. Run r09 (flow of commit 7b6f250) takes the frozen
RTL through scan stitching, the clock tree, global routing without
overflow, three iterations of detailed routing that leave 8,441
violations, fill and GDS, and the whole `signoff` run judges that database
(`runs/r09_density_and_grt.rst`). That run gave SIGNOFF FAIL: 20 checks
passed, and routing, IR drop, DRC, LVS, slack, clocks, electrical and sdc
failed. Each failing item is a row of `signoff/pending` with its figure and
cause, and the run's figures are in `runs/signoff.csv`.

![routed layout](runs/mof_routed.png)

Routed layout of run r09, M2 to M7.

The 48% starting utilization of the frozen RTL gives a die of
117.901 um by 186.242 um (21,958.1 um2), with the core 113.832 um by
181.980 um, 2 um inside it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| micro-ops in per kcycle, fusion on | at least 8,000 | 8,000 | bench `workload`, 8091819 |
| slots out per kcycle, fusion off | at least 8,000 | 8,000 | bench `workload`, 8091819 |
| latency, buffer empty | at most 10 cycles | 7 | bench `workload`, 8091819 |
| throughput at depth 12 and 20 | 8,000 | 12: 7,903 in, 8,000 out; 20: 8,000 in, 8,000 out | `make throughput`, 9679dfb |
| bench runs, RTL | all pass | 10 of 10 | `make bench`, 8091819 |
| gate-level runs, routed netlist | all pass | 20 of 20 | `signoff` on r09, 7b6f250 |
| RTL coverage | 90% lines and branches | 100% lines, 100% branches | `signoff --only coverage`, 8091819 |
| mutants | 26 of 30 and 14 of 20 | 29 of 30, 17 of 20; the four survivors proved equivalent | `signoff --only mutants` and `make mutant-proofs`, cff90d9 |
| scan chains | 8 within 5% | 1,165 or 1,164 flip-flops each, one lockup latch; shift simulation passes on the routed netlist | r09, 7b6f250 |
| placed instances (no fill, decap or tap) | about 50,000 | 65,833 after placement, 77,307 cells routed | r09, 7b6f250 |
| setup slack at SS after placement | about -55 ps | -22.8 ps at density 0.70 (r08), -82.9 ps at 0.65 (r09), after `repair_design` | r08 and r09, 9679dfb |
| clock insertion at SS, TT, FF | at most 350 ps | 373.3, 290.7, 245.3 ps (routed) | r09, 7b6f250 |
| clock skew at SS, TT, FF | at most 80 ps | 101.0, 89.2, 82.1 ps (routed) | r09, 7b6f250 |
| global route overflow | none | none | r09, 7b6f250 |
| detailed route | no violation | 8,441 after three iterations | r09, 7b6f250 |
| setup at SS, `func` | 0 ps | -123.6 ps, 299 endpoints, -5.50 ns | `signoff` on r09, 7b6f250 |
| hold at FF, `func` and `shift` | 0 ps | -18.3 ps, 12 endpoints (decode inputs); the chains' shift hold is met | `signoff` on r09, 7b6f250 |
| static IR drop | at most 2% | VDD 4.23%, VSS 3.26% | `signoff` on r09, 7b6f250 |
| rule report | clean | padding and reserved tracks clean; 17,182 clock trunk shapes below M6 | `scripts/rule_report.sh` (41adce5) on r09 |
| starting utilization, aspect | 48%, 1.6 | 48%, 1.6 | r08, 9679dfb |
| SLVT share | at most 25% | 11.6% of 77,307 instances, routed | `scripts/vt_mix.sh` on r09, 7b6f250 |

The run table and the records of each run are in `runs/`.

### Closed

- Specification of the ports and registers, implementation plan and design
  review (`doc/`).
- Reference model and self-checking bench; `signoff` lock, design, bench,
  coverage and mutants pass, and gate-level simulation passes on the
  synthesized and clock-tree netlists.
- Constraints for the `func` and `shift` modes; `signoff --early` passes
  sdc, constrained and exceptions in both modes on the placed database.
- Floorplan, macro columns, pins by side, power grid on M8 and M9, padding
  of cells with six or more signal pins, reserved M6 and M7 tracks, scan
  flip-flops; the floorplan check passes.
- Eight scan chains stitched by location before the clock tree, with a
  lockup latch between the `pclk` and `clk` flip-flops; the scan shift
  simulation passes on the clock-tree netlist.
- Clock tree with the macros on twin leaves; global routing without
  overflow.
- Routed block: padding and reserved tracks clean in the rule report, SLVT
  11.6%, scan shift simulation and gate-level runs pass on the routed
  netlist, equivalence, crossings and the power grid's connectivity pass.

### Open

- Detailed routing does not converge. Run r08 (density 0.70) left
  41,640, 11,209 and 9,794 violations after its first three iterations,
  r09 (0.65) 40,448, 9,205 and 8,441, nearly all end-of-line and spacing
  rules on M2 to M4 around cell pins, at 35 to 50 minutes an iteration on 8
  threads. Lowering the density did not change the first iteration, so
  crowded rows are not the main cause. Global routing loads M3 to 71% and
  M2 to 54% of their derated capacity: the wiring of the window and
  crossbar is near what the 48% floorplan carries on the lower layers.
  The flow stops the router after its third iteration
  (`DETAILED_ROUTE_END_ITERATION` 2 is the index of the last one). The
  router's shorts show in `signoff`'s LVS (489 shorts), and eight DRC rules
  beyond a stock block's fail.
- Timing of the routed block: setup at SS -123.6 ps (299 endpoints) on the
  selection walk; hold at FF -18.3 ps on 12 decode inputs; 193 pins over
  the slew limit. No post-route ECO stage is in the flow yet.
- Routed clock tree: insertion 373.3 ps and skew 101.0 ps at SS (82.1 ps
  at FF), over 350 ps and 80 ps. The placement estimate had 213.7 ps; the
  tree's wire model underrates the routed trunks.
- Clock trunks: the router left the M6 and M7 guides of the trunk nets in
  17,182 places (rule report, rule 2).
- Static IR drop 4.23% on VDD and 3.26% on VSS against 2%, worst at the
  macros.
- In `shift` mode, `scan_in[6]` is timed against `clk` at half the period
  but enters a `pclk` flip-flop, where the core-period bound between the
  clocks applies: -4.27 ns. The shift constraints need that chain's input
  on `pclk`.
- Global routing converges only with the platform's derating of M2 to M5,
  after about 30 rip-up iterations: the gcells over the macro pins, where
  only M6 crosses the columns, stay at capacity. Four heavier deratings of
  M2 and M3 left 77 to 200 overflowing gcells there.
- 65,833 placed instances against about 50,000 (77,307 cells once routed). Depth 16 is the smallest
  of the three depths synthesized (`runs/r01_window_depth.rst`).
- At `WINDOW_DEPTH` 12 a fusing stream holds 7,903 micro-ops per kcycle,
  not 8,000: the window refill takes at most eight a cycle (design review
  R3). Depths 14 and up hold 8,000.
- Class 7 (compare and branch) fuses with the fused slot writing the
  producer's destination, because a branch writes no register. This
  reading of the first fusion condition is an open question for the
  customer; the class is off after reset.
- The test command takes longer than the 20 minutes aimed at. With the
  checks side by side, a clean checkout took 37 minutes on four cores
  beside other jobs, and synthesis, floorplan and placement took 33 of
  them.

`signoff/pending` lists the open items that the project's own scripts
measure. The SDC sets no limit on clock-path slew, so the project has no
clock slew script; `signoff`'s clock check holds the clock pins' slew.

## Tools

The project needs these installed tools: the machine's `signoff` command
(the project's sign-off; only its SIGNOFF PASS counts), OpenROAD-flow-scripts
with its ASAP7 platform, OpenROAD, Yosys with its built-in `read_slang`,
Verilator, Icarus Verilog and KLayout's Python module. `scripts/install_tools.sh`
installs the Debian packages that can stand in for missing ones and stops
if a tool without a package is missing.

## Building and testing

The test command is `make -j8 test`; `.ci/run` calls it on every landing.
The `signoff` lock, design, bench, coverage and mutants checks and the
four-state reset simulation run side by side while the block is
synthesized, each `signoff` run in its own output folder and on four
cores. The flow runs through placement, and then its gates (unconstrained
endpoints, unmatched constraints, macro legality, unconnected supplies),
`signoff --early` and the floorplan check read the placed database
together. Synthesis and placement set the length of the run. ABC's
mapping runs on one core and timing-driven global placement keeps under two
of its 8 threads busy. Their scripts and thread count stay as they are,
because the netlist and the placement repeat exactly only with them.

`make signoff` rebuilds the block to GDS (every step whose inputs changed),
runs the whole `signoff` and then the project's own checks: the scan shift
simulation, the four-state reset simulation, the clock tree report
(insertion and skew at SS, TT and FF), the rule report of the three added
rules, the Vt mix and utilization, and the throughput at depths 12 and 20.
It fails if any of them fails.

| Command | What it does |
|---|---|
| `make bench` | `signoff run signoff/mof.toml --only lock,design,bench` |
| `make mutants`, `make coverage` | those `signoff` checks |
| `make mutant-proofs` | equivalence proofs of the four surviving mutants (about an hour, outside CI) |
| `make throughput` | the workload run at `WINDOW_DEPTH` 12 and 20 |
| `make reset-xcheck` | four-state reset simulation in Icarus |
| `make flow-place` | synthesis, floorplan and placement in `build/flow` |
| `make flow-report` | slack, size and worst paths of the placed database |
| `make flow-ci` | the flow's part of the test command |
| `make flow-cts`, `flow-grt`, `flow-route`, `flow-final` | the flow to the clock tree, global route, detailed route, or GDS |
| `make signoff` | the flow to GDS, `signoff` and every project check |
| `make picture` | `runs/mof_placed.png` from the placed database |

`build/` holds every result; a flow step runs again only when the content
of its inputs changes. Flow runs use 8 threads, at which they repeat
exactly.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification of the ports and registers, implementation plan, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | cycle-level reference model |
| `tb/` | testbench and the models of the macro and clock-gate cells |
| `constraints/` | sign-off constraints by mode and the flow's own constraints |
| `flow/` | OpenROAD-flow-scripts configuration and Tcl hooks |
| `scripts/` | flow driver and the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table, run records and the layout picture |
