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
r09 (flow of commit 7b6f250): three iterations of detailed routing that
left 8,441 violations, fill and GDS. Run r10 is routed without violations
(below), and its ECO, GDS and `signoff` run come next. The whole `signoff`
run gave SIGNOFF FAIL on r09: 20 checks passed, and
routing, IR drop, DRC, LVS, slack, clocks, electrical and sdc failed
(`runs/r09_density_and_grt.rst`, `runs/signoff.csv`). Each failing item is
a row of `signoff/pending`.

Run r10 (flow of commits 1e02f67 to 957f6c6) carries the fixes of r09's
misses through placement, the clock tree, global routing and the routing
of the clock trunks (`runs/r10_trunks_channels.rst`, with the congestion
map `runs/r10_congestion.png`): the macros of a column stand 2 um apart,
so M2 and M4 cross the columns where r09's global routing overflowed; the
tree has no dummy loads, so only the 132 nets above the leaves are trunks;
the trunks are routed first on M6 and M7 and held while the rest is
routed; the router runs to its own end; a post-route ECO stage repairs
setup, hold, slew and capacitance on extracted parasitics; the macros get
their own wide M5 straps. Global routing converged in about ten rip-up
iterations instead of about 33, with M3 at 63.9% and M2 at 50.0% of their
derated capacity (r09: 70.8% and 54.2%).

Run r11 tried six ways to keep the trunks' stacks straight over their
pins on r10's global-route database (`runs/r11_trunk_stacks.rst`). r10's
trunks run 0.3 um to 0.6 um of their stacks along M2 to M5 beside the clock
cells' pins, which breaks the trunk rule. Closing M2 to M5 outside windows
around the pins stalled the trunk step until the clock cells were moved
clear of the M5 straps, and then it converged, but the router runs wires
straight through routing obstructions and treats every layer of a pin's
gcell alike, so 1,597 to 1,664 shapes stayed; a fence of special wiring and
the layer range M6 to M7 failed too. The flow keeps r10's trunk step, and
the next attempt lays each stack itself. With that trunk step r10's
detailed routing then ran to the router's own end with no violation left
after nine iterations (commit ace066b). The ECO on the routed database,
the final database and the whole `signoff` run are the next steps.

![routed layout](runs/mof_routed.png)

Routed layout of run r09, M2 to M7.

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
| gate-level runs, routed netlist | all pass | 20 of 20 | `signoff` on r09, 7b6f250 |
| RTL coverage | 90% lines and branches | 100% lines, 100% branches | `make coverage`, c939e0e |
| mutants | 26 of 30 and 14 of 20 | 29 of 30, 17 of 20; the four survivors proved equivalent | `make mutants`, c939e0e; `make mutant-proofs`, cff90d9 |
| scan chains | 8 within 5% | 1,165 or 1,164 flip-flops each, one lockup latch; shift simulation passes on the routed netlist | r09, 7b6f250 |
| placed instances (no fill, decap, tap or macro) | the measured size; about 50,000 was first estimated | 65,621 (r10), 65,833 (r09); 77,307 cells routed (r09) | r10, d4e3163; r09, 7b6f250 |
| setup slack at SS after placement | about -55 ps | -5.5 ps, 4 endpoints, after `repair_design` | r10, d4e3163 |
| clock insertion and skew at SS | at most 350 ps, 80 ps | routed, before the ECO: 331.4 ps and 69.9 ps at SS, 252.0 and 57.8 at TT, 209.6 and 52.0 at FF (r10); r09 routed: 373.3 ps, 101.0 ps | `scripts/clock_tree_report.sh` on r10's `5_2_route.odb`, ace066b; r09, 7b6f250 |
| global route overflow | none | none, after about ten rip-up iterations | r10, d4e3163 |
| detailed route | no violation | none after nine iterations (r10: 38,268, 10,550, 9,133, 535, 22, 2, 1, 1, 0; 96 min at 12 threads); r09 was stopped by the flow after three with 8,441 | r10, ace066b; r09, 7b6f250 |
| setup at SS, `func` | 0 ps | r10 routed, extracted, flow constraints: -33.7 ps on 116 endpoints before the ECO, +0.191 ps after its repair (256 nets not yet routed again); r09: -123.6 ps, 299 endpoints by `signoff` | ECO stage on r10, ace066b; `signoff` on r09, 7b6f250 |
| hold at FF, `func` and `shift` | 0 ps | -18.3 ps, 12 endpoints on decode inputs (r09); the ECO trial repaired them with 11 buffers | `signoff` on r09, 7b6f250 |
| shift setup | 0 ps | +1.031 ns at SS (was -4.27 ns at `scan_in[6]`) | `signoff --only sdc,constrained,exceptions,slack` on r09 with the constraints of 1542c9e |
| static IR drop | at most 2% | VDD 4.23%, VSS 3.26% (r09); new grid in a trial on r09's placement: 1.27%, 1.22% | `signoff` on r09, 7b6f250; trial, 1542c9e |
| rule report | clean | padding and reserved tracks clean; clock trunk shapes below M6 away from pins: 17,182 (r09), 1,654 with the trunks routed first (r10's routed database); six trunk-step trials of r11 left 1,597 to 1,664 or stalled | `scripts/rule_report.sh` on r09 and on r10's `5_2_route.odb`, ace066b |
| starting utilization, aspect | 48%, 1.6 | 48%, 1.6 | r10, d4e3163 |
| SLVT share | at most 25% | 11.6% of 77,307 instances, routed (r09); 9.5% placed (r10) | `scripts/vt_mix.sh` on r09; floorplan check on r10 |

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
  sdc, constrained and exceptions pass on r09's routed database.
- Floorplan, macro columns with channels, pins by side, power grid on M8
  and M9, padding of cells with six or more signal pins, reserved M6 and
  M7 tracks, scan flip-flops; the floorplan check passes.
- Eight scan chains stitched by location before the clock tree, with a
  lockup latch between the `pclk` and `clk` flip-flops.
- Global routing without overflow (r10).
- Detailed routing to the router's own end with no violation and no
  antenna violation (r10, nine iterations, 96 minutes at 12 threads). r09's
  flow had stopped the router one iteration before the count fell from
  9,133 to 535.

### Open

- The ECO's routing on r10 and the routed timing after it: setup at SS,
  hold at FF, slew and capacitance (r09: -123.6 ps, -18.3 ps, 193 slew
  pins, one capacitance pin). On r10 the ECO's repair took setup from
  -33.7 ps to +0.191 ps before its 256 nets are routed again. Its routing
  session counted 1.6 million violations half way through its first
  iteration, against none in the routed database, and was stopped: it
  must keep the existing wiring as routed.
- Fill, GDS and the whole `signoff` run on r10, with DRC, LVS, routing and
  antenna checks of the final layout.
- Routed clock tree on the final database, and clock pin slew at TT (r09:
  one pin at 102.3 ps against 60 ps). On r10's routed database before the
  ECO the tree report passes at every corner: insertion 331.4, 252.0 and
  209.6 ps and skew 69.9, 57.8 and 52.0 ps at SS, TT and FF.
- The trunk rule. Routed first on M6 and M7, r10's 132 trunks still leave
  1,654 shapes below M6 away from their pins, the router's jogs of 0.3 um
  to about 0.6 um in the stacks down to the clock cells' pins (r09: 17,182).
  r11's trials showed that the router keeps no trunk inside windows
  around its pins, neither with obstructions nor with the layer range, and
  that the clock cells must stand clear of the M5 straps for a straight
  stack; the stacks must be laid by script.
- Static IR drop on r10's grid, judged by `signoff`.
- Class 7 (compare and branch) fuses with the fused slot writing the
  producer's destination, because a branch writes no register. This
  reading of the first fusion condition is an open question for the
  customer; the class is off after reset.
- The test command takes longer than the 20 minutes aimed at. With the
  checks side by side, `.ci/run` on a clean clone of commit b777f6c took
  2,077 s (35 minutes) at low priority beside a routing run, 4da9d94 took
  1,910 s (32 minutes) beside a routing run (6240cb3: 2,017 s), and
  earlier 37 minutes on four cores; synthesis, floorplan and placement take most of it. ABC's mapping
  runs on one core and timing-driven global placement keeps under two of
  its threads busy.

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
runs the whole `signoff`, writes the hand-off views for chip integration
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
| `runs/` | run table, run records and the layout picture |
