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

Final layout of run r17, the signed-off layout (`make picture RUN=r17`
at commit 535d06a): flip-flops coloured by unit (buffer blue, pair check
orange, prefetch queue green, window red, merge brown, credit pink, APB
cyan), every other cell grey, the sixteen macros outlined in their two
columns at the west edge. Filler, tap and decap cells are not drawn.

## Status

The block is **signed off**: release 1.0 (commit aef2cc9) is the layout of
run r17, with SIGNOFF PASS of `make signoff` from a clean checkout and
every project check passed. Release 1.0.1 keeps that layout, RTL,
constraints and flow, and corrects the hand-off: power at full rate and at
idle for the chip's budget, with `signoff` now judging power and IR drop
over the full-rate window; the scan capture protocol and a gate-level run
that shows it; the finer clock gating that was weighed and not taken;
pictures of the signed-off layout; the router checker's extra markers
explained; and DRC on further windows. Its release run from an empty
build folder has not finished (record r23), so release 1.0.1 is not yet
signed off, and release 1.0 is the signed-off release.

The RTL was frozen at commit 9679dfb (`WINDOW_DEPTH` 16). One change
followed, from a failing test: below a depth of 14 the window refill now
takes back every entry that the walk frees (commit c939e0e, design review
rows T1 and T2). At depth 16 it is proved equivalent to the frozen RTL
(`make equivalence`), and the flow's synthesis of it gives the same
database, so the frozen netlist stands.

The signed-off layout is run r17: netlist of the frozen RTL, placement of
r10, r14's clock tree, trunk step and routing, r15's ECO (repair, routing
with the trunks' wiring restored, fixes without routing), then the ECO's
last steps, which routed again the nets beside the trunks and mended the
router's patches facing a trunk's corner (`flow/eco_corner.tcl`,
`runs/r17_corner_patches.rst`). Setup at SS is met by 6.3 ps and hold by
6.3 ps at FF (12.1 at TT, 20.4 at SS), which leaves the 4 to 6 ps that
flat chip timing reads worse inside a block. The 48% starting utilization
gives a die of 117.901 um by 186.242 um (21,958.1 um2), with the core
113.832 um by 181.980 um, 2 um inside it. The outline is a locked goal.
`signoff/pending` is empty.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| micro-ops in per kcycle, fusion on | at least 8,000 | 8,000 | bench `workload`, c939e0e |
| slots out per kcycle, fusion off | at least 8,000 | 8,000 | bench `workload`, c939e0e |
| latency, buffer empty | at most 10 cycles | 7 | bench `workload`, c939e0e |
| throughput at depths 12 to 20 | 8,000 in and out | 8,000 in and 8,000 out at every depth from 12 to 20 (frozen RTL: 7,903 in at 12) | `make throughput` and `scripts/throughput_depths.sh 13 ... 19`, c939e0e |
| bench runs, RTL | all pass | 11 of 11 | `make bench`, b777f6c |
| gate-level runs, routed netlist | all pass | 22 of 22 | `make signoff` on r17, b159940 |
| RTL coverage | 90% lines and branches | 100% lines, 100% branches | `make coverage`, c939e0e |
| mutants | 26 of 30 and 14 of 20 | 29 of 30, 17 of 20; the four survivors proved equivalent | `make mutants`, c939e0e; `make mutant-proofs`, cff90d9 |
| scan chains | 8 within 5% | 1,165 or 1,164 flip-flops each, one lockup latch; shift simulation passes on the final netlist | `scripts/scan_shift.sh` in `make signoff` on r17, b159940 |
| scan capture with the gates closed | a gate's enable fault is observed | a queue write is seen on the chains after a capture edge with `test_mode` 0 (53 of 53 bits), is lost with the queue gate's enable forced to 0, and is seen again with `test_mode` held at 1, the escape of design review row P4 | `scripts/scan_capture.sh` on r17 (record r20) |
| placed instances (no fill, decap, tap or macro) | the measured size; about 50,000 was first estimated | 65,621 (r10), 65,833 (r09); 77,307 cells routed (r09) | r10, d4e3163; r09, 7b6f250 |
| setup slack at SS after placement | about -55 ps | -5.5 ps, 4 endpoints, after `repair_design` | r10, d4e3163 |
| clock insertion and skew at SS | at most 350 ps, 80 ps | final layout: 327.5 ps and 61.8 ps at SS, 248.4 and 50.3 at TT, 206.1 and 44.9 at FF (r14: 327.5 and 62.4 at SS; r09: 373.3, 101.0) | `scripts/clock_tree_report.sh` in `make signoff` on r17, b159940 |
| global route overflow | none | none, after eleven rip-up iterations | r14, 7f43a69 |
| detailed route | no violation | sign-off's routing check: 0 violations, 0 opens, 0 shorts (r15: 14 corner-spacing markers, each between a trunk and another net; r14: 66; r12b: 145); the router: r14 38,144 ... 0 in 91 min, r15's ECO routing 38,670 ... 0 in nine iterations, r17's routing of 14 nets 115 ... 0 in six | `make signoff` on r17, b159940; r14, 7f43a69; r15, cdc2f94 |
| setup at SS, `func` | 0 ps | +6.3 ps (r15: +6.2 ps; r14: +5.3 ps; r12: -13.8 ps on 11 endpoints; r09: -123.6 ps) | `make signoff` on r17, b159940 |
| hold at FF, `func` and `shift` | 0 ps | +6.3 ps at FF, +12.1 at TT, +20.4 at SS (r14: +6.1 ps at FF; r12b: +0.1 ps; r09: -18.3 ps) | `make signoff` on r17, b159940 |
| shift setup | 0 ps | +1,039.2 ps at SS (r09, before the scan ports were put on their chains' clocks: -4.27 ns at `scan_in[6]`) | `make signoff` on r17, b159940 |
| power at full rate (fusing phase) | for the chip's budget | 147.5 mW at TT (logic 48.4, macros 99.0 by the kit's placeholder model plus 1.2 mW each), 162.6 mW at FF (logic 63.5); release 1.0's whole-run average: 143.1 mW | `make power` on r17, 5b6c25f (record r19) |
| power at idle (clocks running, drained) | for the chip's budget | 102.8 mW at TT (logic 4.2, macros 98.6 by the placeholder model), 104.1 mW at FF (logic 5.4) | `make power` on r17, 5b6c25f (record r19) |
| static IR drop, at full rate | at most 2% | VDD 1.12%, VSS 1.13% (release 1.0, whole-run average: 1.10%, 1.13%; r09: 4.23%, 3.26%) | `signoff --only power,ir` on r17, f717d21 (record r19) |
| slew and capacitance | the cells' limits | none over (r12: 2 pins at 0.3209 and 0.3202 ns; r09: 193) | `make signoff` on r17, b159940 |
| DRC and LVS | clean | DRC: no marker on the 46 of 228 windows drawn, nor on 27 further draws (`--seed` 2 to 15, and 13 seeds chosen to reach the rest), 224 distinct windows in all; the other four were never drawn in 117 draws (r15: M2.S.6 1 and M3.S.6 4, each on a corner-spacing marker of the routing check); LVS passes | `make signoff` on r17, b159940; further draws on r17 (seeds 2 to 15 after 288de59, the 13 of record r21 at 21d94ea) |
| rule report | clean | clean: no clock trunk shape below M6 away from pins (r12b: 1,654; r09: 17,182), padding and reserved tracks clean | `scripts/rule_report.sh` in `make signoff` on r17, b159940 |
| starting utilization, aspect | 48%, 1.6 | 48%, 1.6 | r10, d4e3163 |
| SLVT share | at most 25% | 10.9% of 72,615 cells, final layout | `scripts/vt_mix.sh` in `make signoff` on r17, b159940 |

The run table and the records of each run are in `runs/`. The macro
power figures are estimates: the kit's `fakeregfile_32x46` is a
placeholder that charges every clock edge, read or not.

![clock trunks](runs/mof_clock_trunks.png)

Clock trunks of run r17's final layout (`make picture RUN=r17` at commit
535d06a): M6 trunk wires blue and M7 red over the reserved one-in-four M6
and M7 tracks, the macros grey in two columns with the channel between
them yellow, and an enlarged window in which the reserved tracks can be
told apart. The routed picture of all of M2 to M7 is
`runs/mof_routed.png`.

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
  review (`doc/`), with the review of the refill change and of the power
  and test plan after release 1.0 (rows P1 to P5).
- Reference model and self-checking bench, locked as released; `signoff`
  lock, design, bench, coverage and mutants pass, and gate-level
  simulation passes on the synthesized, clock-tree and routed netlists.
- Throughput of eight micro-ops in and eight slots out at every depth from
  12 to 20.
- Fusion reach on the stream of design review T1 (six `lui` and their six
  loads at eight a cycle): every pair fuses at depths 14, 16 and 20, and
  979 in 1,000 at 12, where one pair in twelve is lost when the first
  block starts at lane 1 (bench run `reach`, `make throughput`).
- Constraints for the `func` and `shift` modes, with the scan ports on
  their chain's clock and `clk` and `pclk` synchronous in shift; `signoff`
  sdc, constrained and exceptions pass on r17.
- Floorplan, macro columns with channels, pins by side, power grid on M8
  and M9, padding of cells with six or more signal pins, reserved M6 and
  M7 tracks, scan flip-flops; the floorplan check passes.
- Eight scan chains stitched by location before the clock tree, with a
  lockup latch between the `pclk` and `clk` flip-flops.
- Scan capture protocol: `test_mode` follows `scan_en` and is 0 in
  capture (specification, section Test mode; integration notes, section
  Test). `make scan-capture` on r17's final netlist shows a queue write
  in capture, its loss with the queue gate's enable stuck at 0, and the
  escape of that fault with `test_mode` at 1 (record r20).
- Global routing without overflow (r10, r14).
- Detailed routing with no violation of the router's checker, no DRC
  marker and no antenna violation: `signoff` routing and drc pass on
  r17, after the nets beside the trunks were routed again and the
  router's patches facing a trunk's corner were mended (r15's 14
  corner-spacing markers).
- The router checker's extra markers: run on a written database in the
  ECO's 10 um strips, the checker marks 1,130 places on r17's final
  layout that `signoff` does not. Every one lies within 42 nm of a line
  4.0 um from an edge of the checker's own 3.99 um tiles, and they move
  with the tiles when the GCell grid changes (954 with 4.2 um tiles), so
  they are false markers of its tiling. The "about 1,140" of r15 and r17
  were these plus the real trunk corner spacings, which `signoff`
  reported too (record r22).
- Timing and electrical: setup at SS (+6.3 ps), hold at every corner in
  both modes (+6.3 ps at FF, with the margin for flat chip timing), slew
  and capacitance met by `signoff` on r17, after the ECO stage and its
  fixes without routing.
- Power for the chip's budget at full rate and at idle, at TT and FF, with
  the logic split by flip-flops, clock tree, buffers and other logic and
  the macros marked as the placeholder model's (record r19, integration
  notes, section Power). `signoff` judges power and IR drop over the
  full-rate window.
- Static IR drop by `signoff` at full rate (VDD 1.12%, VSS 1.13% on r17),
  LVS, clocks, gate-level simulation of the final netlist and
  equivalence.
- Clock tree on the final layout within 350 ps and 80 ps at SS, TT and FF.
- The clock trunk rule: the rule report on r17's final layout is clean.
- Finer clock gating weighed and not taken, with the cases in the plan
  (section Clock gating) and design review rows P1 to P3 and P5.
- SIGNOFF PASS of `make signoff` from a clean checkout (b159940, and 44c373a and 288de59 with the netlist check), and of release 1.0.
- Hand-off: views (`make views`), pin order file checked against the
  final database (`make handoff`), integration notes.
- The test command: `.ci/run` passed in 1,068 s at the landing of commit
  5aad451, under the 20 minutes aimed at (`runs/r18_ci_time.rst`).

### Open

- Release 1.0.1's release run: `make signoff` from an empty build folder,
  `make handoff` and `signoff --release` have not finished (record r23).
  A whole rebuild takes about eight hours on this machine.
- Why the router's iterations pass corner spacings that its own checker
  marks beside the held trunks was not found; the last ECO step mends
  them after routing (`flow/eco_corner.tcl`), and judges only the corner
  spacings beside a trunk and what its own edits change. Why the checker
  marks metal 4.0 um from its tiles' edges was not traced in its source
  (record r22).
- The ECO's routing goes over every net (89 min on r15). The router's
  incremental mode counted 1.6 million violations in its first iteration
  on the ECO's repair database (r12a); on r15's routed and fixed database
  it kept every other net (r17: 115 after its first iteration, 0 after
  six). Why the repair database differs was not found.
- DRC has run on 224 of the 228 windows of r17's final layout, each with
  no marker: `signoff`'s own draw of 46 and the draws of 27 further seeds
  (record r21). The other four, in the top row along the north edge,
  were never drawn in 117 draws (the draw seems to favour windows with
  more shapes), and `signoff` cannot be asked for a window by name, so
  they are unchecked by the deck.
- Class 7 (compare and branch) fuses with the fused slot writing the
  producer's destination, because a branch writes no register. This
  reading of the first fusion condition is an open question for the
  customer; the class is off after reset.
- The gates' test enable is still `test_mode`, so the capture protocol
  rests on the chip's test controller. A later layout takes it from
  `scan_en`. The capture run covers the queue gate only, with traffic
  from mission mode, not a scan load; fault coverage was not measured.
- The macro power figures rest on the kit's placeholder model and must be
  replaced when the real memories are known. Glitch power is not counted.

`signoff/pending` is empty: no `signoff` item is open. The project's own
scripts all pass on r17. The SDC sets no limit on clock-path slew, so the project has no
clock slew script; `signoff`'s clock check holds the clock pins' slew.

## Releases

A release run starts from a clean checkout and an empty build folder, so
that every flow step is built again from the committed files, never from
a cache. A full rebuild takes about eight hours on this 15-core machine,
most of it in detailed routing and the ECO's routing (3.8 hours through
detailed routing in release 1.0.1's run, and about 3.4 hours for the
ECO's steps by the times of r15 to r17, record r23), so a release run must
start first and run with nothing heavy beside it. To build any release
from its commit:

    git clone REPOSITORY mof-RELEASE && cd mof-RELEASE && git checkout COMMIT
    mkdir -p /var/cache/mof-RELEASE && ln -s /var/cache/mof-RELEASE build   # must be empty
    make signoff
    make handoff
    signoff run signoff/mof.toml --release --out build/signoff-release

`make signoff` prints `make signoff: all passed` at the end, and
`signoff` prints `SIGNOFF PASS`. The views are in `build/views`.

### Release 1.0.1

Release 1.0.1 is r17's layout with this hand-off: no change to the RTL,
the constraints or the flow. Its sign-off configuration judges power
and IR drop over the full-rate window, and `runs/signoff.csv` holds the
power of that window. Beyond release 1.0 it contains:

- power at full rate and at idle, at TT and FF, with the logic split by
  kind of cell and the macros marked as the placeholder model's (`make
  power`, record r19, integration notes section Power);
- the scan capture protocol in the specification (section Test mode) and
  the integration notes (section Test), with `make scan-capture` and its
  record r20;
- the clock gating that was weighed and not taken (plan, section Clock
  gating; design review rows P1 to P5);
- the pictures of r17's final layout (`make picture`);
- the record of the router checker's extra markers (r22).

Its release run has not finished. `make signoff` from a clean checkout
of commit f717d21 with an empty build folder started at 05:27 and had
rebuilt every step through detailed routing by 09:13 (record r23), each
database equal byte for byte to r17's except global route's, whose log
equals r17's apart from folder names and times. The ECO, `signoff`,
`make handoff` and `signoff --release` of 1.0.1 have not run. Until they pass, release 1.0 is the signed-off release.

### Release 1.0

Release 1.0 is commit aef2cc9, layout r17. From a clean checkout of that
commit, with its flow steps up to date in the project's build folder,
`make signoff` gave SIGNOFF PASS (28 passed; not applicable: lock, frozen,
antenna, rebuilt, levels and faults) with every project check passed in
43.6 min, `make handoff` passed, and `signoff run signoff/mof.toml
--release` gave SIGNOFF PASS in 30.8 min. It judges power over the whole
workload run (143.1 mW at TT) and has no committed netlist, so its
`make signoff` synthesizes, about ten minutes more than later commits.
It builds from its commit as above. Its layout is the one that release
1.0.1 rebuilds from an empty build folder, because the flow's inputs
differ between the two commits only in the committed netlist and the
placement steps' thread count, each of which gives the same database byte
for byte (`runs/r18_ci_time.rst`). Release 1.0's own commit has not been
rebuilt from an empty folder.

It contains:

- the RTL of the frozen commit 9679dfb with the refill change c939e0e
  (`WINDOW_DEPTH` 16 proved equivalent), the reference model and bench;
- the flow, constraints and scripts that rebuild run r17's signed-off
  layout (`make signoff`) and its hand-off views (`make handoff`: GDS,
  abstract LEF, netlist, SDC, Liberty and SPEF at SS, TT and FF), which
  are built, not committed;
- the pin order file `handoff/mof_pin_order.csv` of r17's final database;
- the specification, implementation plan, design review and integration
  notes (`doc/`), and the run records (`runs/`).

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
together.

Synthesis comes from the committed netlist in `flow/netlist` (generated by
`scripts/netlist.sh write` from a fresh synthesis; do not edit):
`scripts/flow_run.sh` restores it in place of the yosys step when the
step's key (the tools' versions, the synthesis settings, the RTL and its
canonical RTLIL; not the flow's synthesis scripts or the kit's Liberty
files, which come with the tools) equals the one in its manifest, checks each file against
its SHA-256 there, and synthesizes whenever the key differs. After a change
to the RTL or to synthesis, `make netlist` writes it again; until then the
test command synthesizes, which takes about ten minutes more.
`make netlist-check`, one of the checks of `make signoff`, synthesizes
again in a folder of its own and fails unless the result equals the
committed netlist byte for byte. Timing-driven global placement then sets
the length of the run. It and the floorplan's repair, the repair after
placement and detailed placement run on 14 threads, at which each wrote
the same database, byte for byte, as on the flow's 8; their settings stay
as they are, because the placement that the signed-off layout rests on
repeats exactly only with them (`runs/r18_ci_time.rst`).

`make signoff` rebuilds the block to GDS (every step whose inputs changed),
then runs the whole `signoff` on ten cores and, beside it in two lanes,
writes the hand-off views for chip integration, checks the pin order file
against the final database and runs the project's own checks: the scan shift simulation, the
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
| `make netlist` | `flow/netlist` written again from a fresh synthesis |
| `make netlist-check` | a fresh synthesis compared with `flow/netlist` byte for byte |
| `make flow-report` | slack, size and worst paths of the placed database |
| `make flow-ci` | the flow's part of the test command |
| `make flow-cts`, `flow-grt`, `flow-route`, `flow-eco`, `flow-final` | the flow to the clock tree, global route, detailed route (the trunks first, then the rest), the ECO, or GDS; the ECO and the steps after it write to `build/flow/results/asap7/mof/eco` |
| `make signoff` | the flow to GDS, `signoff` and every project check |
| `make views` | the hand-off views of the final database in `build/views`: GDS, LEF, netlist, SDC, and Liberty and SPEF at SS, TT and FF |
| `make handoff` | `make views`, and the committed pin order file checked against the final database |
| `make pin-order RUN=name` | `handoff/mof_pin_order.csv` written again from the final database |
| `make picture RUN=name` | `runs/mof_placed.png` (cells by unit) and `runs/mof_clock_trunks.png` (trunks, reserved tracks, macro columns) from the final database; needs ImageMagick's `magick` |
| `make power` | power of the final layout at full rate and at idle, at TT and FF, with the logic split by kind of cell (four `signoff --only power` runs, about 35 min, outside CI) |
| `make scan-capture` | gate-level scan capture of a prefetch queue write on the final netlist, with the queue gate free, with its enable forced to 0, and with `test_mode` held at 1 (about 8 min, outside CI) |
| `scripts/congestion_picture.sh GRT.odb PNG` | the global-route congestion map of a database |

`build/` holds every result; a flow step runs again only when the content
of its inputs changes. Flow runs use 8 threads, at which they repeat
exactly; the floorplan's repair, global placement, repair and detailed
placement 14, and detailed routing, which runs alone, 12.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification of the ports and registers, implementation plan, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | cycle-level reference model |
| `tb/` | testbench and the models of the macro and clock-gate cells |
| `constraints/` | sign-off constraints by mode and the flow's own constraints |
| `flow/` | OpenROAD-flow-scripts configuration and Tcl hooks; `flow/netlist`, the synthesized netlist (generated, with its generator `scripts/netlist.sh`) |
| `scripts/` | flow driver and the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `handoff/` | pin order file of the final layout (generated, with its generator `scripts/pin_order.sh`) |
| `runs/` | run table, run records and the layout picture |
