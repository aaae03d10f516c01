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

The block is **not signed off**. The RTL was frozen at commit 9679dfb
(`WINDOW_DEPTH` 16). One change followed, from a failing test: below a
depth of 14 the window refill now takes back every entry that the walk
frees (commit c939e0e, design review rows T1 and T2). At depth 16 it is
proved equivalent to the frozen RTL (`make equivalence`), and the flow's
synthesis of it gives the same database, so the frozen netlist stands.

The last block taken to GDS and through the whole `signoff` run is run
r14 (netlist of the frozen RTL, placement of r10, flow of commit 7f43a69
from the clock tree on; `runs/r14_full_run.rst`). It is the first run with
the new trunk step: every pin of a clock trunk gets a stack to a pad on M6,
the stacks are routed alone, then the trunks alone on M6 and M7 between
them, and detailed routing holds the trunks with their patches. The ECO
now repairs hold to a 10 ps margin, and its fixes after routing take back
any threshold-voltage swap on a hold path below 6 ps.

`signoff` gave SIGNOFF FAIL, with routing and DRC failed and every other
check passed; with their rows in `signoff/pending`, `signoff --only
routing,drc` gives both as OPEN. Setup at SS is met by
5.3 ps and hold by 6.1 ps at FF (11.4 at TT, 20.9 at SS), which leaves the
4 to 6 ps that flat chip timing reads worse inside a block. Slew,
capacitance, static IR drop (VDD 1.10%, VSS 1.13%), LVS, clocks,
gate-level simulation (22 of 22), equivalence, constraints and power pass.
Routing fails on 66 markers of the router's own checker and DRC on 4
markers of M3.S.6 (corner-to-corner spacing on M3) on the 46 of 228
windows that `signoff` draws, each between a clock trunk and a
neighbouring net; the 4 DRC markers are also routing markers. The cause is
the ECO: its repair writes the trunks without the router's minimum-area
patches, so its routing held trunks without them, and the fixes after it
put them back beside nets routed too close. The ECO's routing now restores
the trunks' wiring, patches included, before it holds them
(`flow/trunk_restore.tcl`); that has not run yet. The project's scripts all pass: the
rule report is clean (no trunk shape below M6 away from a pin), and the
clock tree is within its limits at every corner (327.5 ps and 62.4 ps at
SS). Each open item is a row of `signoff/pending`.

Before r14, run r12b (`runs/r12_eco_reroute.rst`) left 145 routing
markers and 5 DRC markers at the trunks' patches, 1,654 trunk shapes below
M6 and hold at +0.1 ps at FF. The trunk step of r14 was first tried alone
in run r13 (`runs/r13_trunk_stacks.rst`).

![routed layout](runs/mof_routed.png)

Routed layout of run r14, M2 to M7.

The 48% starting utilization of the frozen RTL gives a die of
117.901 um by 186.242 um (21,958.1 um2), with the core 113.832 um by
181.980 um, 2 um inside it. The outline is a locked goal.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| micro-ops in per kcycle, fusion on | at least 8,000 | 8,000 | bench `workload`, c939e0e |
| slots out per kcycle, fusion off | at least 8,000 | 8,000 | bench `workload`, c939e0e |
| latency, buffer empty | at most 10 cycles | 7 | bench `workload`, c939e0e |
| throughput at depths 12 to 20 | 8,000 in and out | 8,000 in and 8,000 out at every depth from 12 to 20 (frozen RTL: 7,903 in at 12) | `make throughput` and `scripts/throughput_depths.sh 13 ... 19`, c939e0e |
| bench runs, RTL | all pass | 11 of 11 | `make bench`, b777f6c |
| gate-level runs, routed netlist | all pass | 22 of 22 | `signoff` on r14, 7f43a69 |
| RTL coverage | 90% lines and branches | 100% lines, 100% branches | `make coverage`, c939e0e |
| mutants | 26 of 30 and 14 of 20 | 29 of 30, 17 of 20; the four survivors proved equivalent | `make mutants`, c939e0e; `make mutant-proofs`, cff90d9 |
| scan chains | 8 within 5% | 1,165 or 1,164 flip-flops each, one lockup latch; shift simulation passes on the final netlist | `scripts/scan_shift.sh` on r14, 7f43a69 |
| placed instances (no fill, decap, tap or macro) | the measured size; about 50,000 was first estimated | 65,621 (r10), 65,833 (r09); 77,307 cells routed (r09) | r10, d4e3163; r09, 7b6f250 |
| setup slack at SS after placement | about -55 ps | -5.5 ps, 4 endpoints, after `repair_design` | r10, d4e3163 |
| clock insertion and skew at SS | at most 350 ps, 80 ps | final layout: 327.5 ps and 62.4 ps at SS, 248.3 and 50.7 at TT, 206.0 and 45.3 at FF (r12b: 332.1 and 70.6 at SS; r09: 373.3, 101.0) | `scripts/clock_tree_report.sh` on r14, 7f43a69 |
| global route overflow | none | none, after eleven rip-up iterations | r14, 7f43a69 |
| detailed route | no violation | the router: none (r14: 38,144, 10,285, 9,347, 434, 30, 5, 5, 0 in 91 min; its ECO routing 38,604 ... 0 in 99 min, 12 threads); sign-off's routing check: 66 markers between trunks and other nets (r12b: 145) | r14, 7f43a69 |
| setup at SS, `func` | 0 ps | +5.3 ps (r12b: +5.1 ps; r12: -13.8 ps on 11 endpoints; r09: -123.6 ps) | `signoff` on r14, 7f43a69 |
| hold at FF, `func` and `shift` | 0 ps | +6.1 ps at FF, +11.4 at TT, +20.9 at SS (r12b: +0.1 ps at FF; r09: -18.3 ps) | `signoff` on r14, 7f43a69 |
| shift setup | 0 ps | +1,039.2 ps at SS (r09, before the scan ports were put on their chains' clocks: -4.27 ns at `scan_in[6]`) | `signoff` on r14, 7f43a69 |
| static IR drop | at most 2% | VDD 1.10%, VSS 1.13% (r09: 4.23%, 3.26%) | `signoff` on r14, 7f43a69 |
| slew and capacitance | the cells' limits | none over (r12: 2 pins at 0.3209 and 0.3202 ns; r09: 193) | `signoff` on r14, 7f43a69 |
| DRC and LVS | clean | DRC: 4 markers of M3.S.6 on the 46 of 228 windows drawn, each between a trunk's stack and another net (r12b: 5); LVS passes | `signoff` on r14, 7f43a69 |
| rule report | clean | clean: no clock trunk shape below M6 away from pins (r12b: 1,654; r09: 17,182), padding and reserved tracks clean | `scripts/rule_report.sh` on r14, 7f43a69 |
| starting utilization, aspect | 48%, 1.6 | 48%, 1.6 | r10, d4e3163 |
| SLVT share | at most 25% | 11.0% of 72,615 cells, final layout | `scripts/vt_mix.sh` on r14, 7f43a69 |

The run table and the records of each run are in `runs/`.

### Size

The block is larger than first estimated, and its size target is now the
measured size. At `WINDOW_DEPTH` 16 the frozen RTL synthesizes to 62,976
cells with the sixteen macros, of which 9,314 are flip-flops and 7,208 are
buffers that placement replaces. Most of the difference lies in the
prefetch queue and the window, because ASAP7 has no flip-flop with an
enable and every stored bit there carries its own hold multiplexer, and in
the multiplexers in front of the crossbar. The implementation plan gives
the figures by unit (section Sizes, Cell count). After placement r09 grew
by 11,474 cells: 9,533 hold buffers (5,332 on the decode inputs, whose
minimum input delay is 0 ps, and 3,705 on scan shift paths), 1,577 clock
tree cells (665 of them dummy loads, which r10 no longer has) and 385
setup, slew and scan repair cells (`runs/r09_density_and_grt.rst`).

### Closed

- Specification of the ports and registers, implementation plan and design
  review (`doc/`), with the review of the refill change.
- Reference model and self-checking bench; `signoff` lock, design, bench,
  coverage and mutants pass, and gate-level simulation passes on the
  synthesized, clock-tree and routed netlists.
- Throughput of eight micro-ops in and eight slots out at every depth from
  12 to 20.
- Fusion reach on the stream of design review T1 (six `lui` and their six
  loads at eight a cycle): every pair fuses at depths 14, 16 and 20, and
  979 in 1,000 at 12, where one pair in twelve is lost when the first
  block starts at lane 1 (bench run `reach`, `make throughput`).
- Constraints for the `func` and `shift` modes, with the scan ports on
  their chain's clock and `clk` and `pclk` synchronous in shift; `signoff`
  sdc, constrained and exceptions pass on r14.
- Floorplan, macro columns with channels, pins by side, power grid on M8
  and M9, padding of cells with six or more signal pins, reserved M6 and
  M7 tracks, scan flip-flops; the floorplan check passes.
- Eight scan chains stitched by location before the clock tree, with a
  lockup latch between the `pclk` and `clk` flip-flops.
- Global routing without overflow (r10, r14).
- Detailed routing to the router's own end with no violation and no
  antenna violation (r10, nine iterations; r14, eight, and its ECO
  routing, eight).
- Timing and electrical: setup at SS (+5.3 ps), hold at every corner in
  both modes (+6.1 ps at FF, with the margin for flat chip timing), slew
  and capacitance met by `signoff` on r14, after the ECO stage and its
  fixes without routing.
- Static IR drop by `signoff` (VDD 1.10%, VSS 1.13% on r14), LVS,
  clocks, gate-level simulation of the final netlist and equivalence.
- Clock tree on the final layout within 350 ps and 80 ps at SS, TT and FF.
- The clock trunk rule: the rule report on r14's final layout is clean.
- Hand-off: views (`make views`), pin order file checked against the
  final database (`make handoff`), integration notes.

### Open

- Routing (66 markers of the router's own checker) and DRC (4 markers of
  M3.S.6 on the 46 windows drawn) on r14, each between a clock trunk and
  a neighbouring net, from the ECO's routing around trunks held without
  their patches. The fix (the trunks' wiring restored before they are
  held, checked on r14's ECO database: 2,995 patches held where there were
  none) needs the ECO's routing, its fixes, finishing and `signoff` again,
  about 2.5 hours.
- The ECO's routing goes over every net (99 min on r14), because the router's
  incremental mode, given the routed block with the touched nets torn up,
  counted 1.6 million violations in its first iteration; the cause was
  not found.
- Class 7 (compare and branch) fuses with the fused slot writing the
  producer's destination, because a branch writes no register. This
  reading of the first fusion condition is an open question for the
  customer; the class is off after reset.
- The test command takes longer than the 20 minutes aimed at: the last
  landing's CI run took 2,155 s, and `.ci/run` on a clean clone of commit
  feb0dfd took 2,132 s with no other run on the machine (global placement
  773 s). With the checks side by side, `.ci/run` on a clean clone of commit 69360ba took
  2,309 s (38 minutes) beside a clock-tree and global-route run and a
  `signoff` run, b777f6c 2,077 s (35 minutes) at low priority beside a
  routing run, 4da9d94 took
  1,910 s (32 minutes) beside a routing run (6240cb3: 2,017 s), and
  earlier 37 minutes on four cores. In the 2,309 s run the flow to the
  placed database took 2,125 s in its steps (Yosys 568 s, global
  placement 756 s) and the checks of the placed database the last 3
  minutes, while the function checks ran beside the flow. ABC's mapping runs on one core
  and timing-driven global placement keeps under two of its threads busy.
  Neither step can change without changing the netlist or the placement
  that the routed block rests on, so the time was not cut this round.

- Release 1.0 is not made: it waits for SIGNOFF PASS. The hand-off
  views, pin order file and integration notes are written from r14.

`signoff/pending` holds a row for each open `signoff` item, with its best
figure and cause; the project's own scripts all pass on r14. The SDC sets no limit on clock-path slew, so the project has no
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
runs the whole `signoff`, writes the hand-off views for chip integration,
checks the pin order file against the final database
and then runs the project's own checks: the scan shift simulation, the
four-state reset simulation, the clock tree report (insertion and skew at
SS, TT and FF), the rule report of the three added rules, the Vt mix and
utilization, and the throughput at depths 12 and 20. It fails if any of
them fails.

| Command | What it does |
|---|---|
| `make bench` | `signoff run signoff/mof.toml --only lock,design,bench` |
| `make mutants`, `make coverage` | those `signoff` checks |
| `make mutant-proofs` | equivalence proofs of the four surviving mutants (about an hour, outside CI) |
| `make equivalence` | the RTL at the default depth against the frozen commit (outside CI) |
| `make throughput` | the workload run at `WINDOW_DEPTH` 12 and 20 |
| `make reset-xcheck` | four-state reset simulation in Icarus |
| `make flow-place` | synthesis, floorplan and placement in `build/flow` |
| `make flow-report` | slack, size and worst paths of the placed database |
| `make flow-ci` | the flow's part of the test command |
| `make flow-cts`, `flow-grt`, `flow-route`, `flow-eco`, `flow-final` | the flow to the clock tree, global route, detailed route (the trunks first, then the rest), the ECO, or GDS; the ECO and the steps after it write to `build/flow/results/asap7/mof/eco` |
| `make signoff` | the flow to GDS, `signoff` and every project check |
| `make views` | the hand-off views of the final database in `build/views`: GDS, LEF, netlist, SDC, and Liberty and SPEF at SS, TT and FF |
| `make handoff` | `make views`, and the committed pin order file checked against the final database |
| `make pin-order RUN=name` | `handoff/mof_pin_order.csv` written again from the final database |
| `make picture` | `runs/mof_placed.png` from the placed database |
| `scripts/congestion_picture.sh GRT.odb PNG` | the global-route congestion map of a database |

`build/` holds every result; a flow step runs again only when the content
of its inputs changes. Flow runs use 8 threads, at which they repeat
exactly, and detailed routing, which runs alone, 12.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification of the ports and registers, implementation plan, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | cycle-level reference model |
| `tb/` | testbench and the models of the macro and clock-gate cells |
| `constraints/` | sign-off constraints by mode and the flow's own constraints |
| `flow/` | OpenROAD-flow-scripts configuration and Tcl hooks |
| `scripts/` | flow driver and the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `handoff/` | pin order file of the final layout (generated, with its generator `scripts/pin_order.sh`) |
| `runs/` | run table, run records and the layout picture |
