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

Final layout of run r25 try 6, releases 1.1 and 1.2 (`make picture RUN=r25` at
commit f031750): flip-flops coloured by unit (buffer blue, pair check
orange, prefetch queue green, window red, merge brown, credit pink, APB
cyan), every other cell grey, the sixteen macros outlined in their two
columns at the west edge. Filler, tap and decap cells are not drawn.

## Status

Release 1.2 (commit 2832f78) holds the mended RTL and its layout, run r25
try 6, and is signed off: `make signoff` from an empty build folder, in one
go, gave SIGNOFF PASS with every project check passed, `make handoff`
passed, and `signoff run signoff/mof.toml --release` gave SIGNOFF PASS
(section Releases). Release 1.2 differs from release 1.1 (commit 8fbb575)
only in the specification's latency argument (section Pipeline), whose
condition for an edge that leaves micro-ops in the prefetch queue now
follows the refill rule; the RTL, bench, flow and layout are release
1.1's, and every database of its rebuild equals release 1.1's (record
r26). Commit 82fd844 mended two defects of the RTL released as 1.0
(record r24):

- an APB transfer whose core access was done just before a core reset
  could end with success and read data 0, because the core reset cleared
  the held read data and error bit before the APB side copied them;
- a possible producer could wait without bound for a consumer that decode
  had not sent, so micro-ops that trickled into an empty buffer reached
  rename after up to 31 cycles against the limit of 10.

The layout keeps release 1.0's outline and pins, so the block drops into
the same place of the core's floorplan. The mended RTL synthesizes 3.7%
larger than the frozen RTL, so it starts at 48.3% utilization of that
outline (plan, section Floorplan). Release 1.0 (commit aef2cc9, layout
r17) contains both defects and was replaced by release 1.1, which release
1.2 replaces. Release 1.0.1 was never released.

### The mended RTL and its layout

Figures of commit 82fd844 or later, at `WINDOW_DEPTH` 16 unless stated.
The layout figures are of run r25 try 6, from `make signoff` of release
1.2 at commit 2832f78 unless stated; release 1.1's `make signoff` at
commit 8fbb575 gave the same figures from the same databases.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| micro-ops in per kcycle, fusion on | at least 8,000 | 8,000 | bench `workload` |
| slots out per kcycle, fusion off | at least 8,000 | 8,000 | bench `workload` |
| latency, buffer empty | at most 10 cycles | 10: the worst over lone groups (7), the fusing phase at eight a cycle with the classes enabled (8), trickles of possible producers at one every 1, 2, 3, 4 and 5 cycles (10, 10, 10, 10, 7), a mixed trickle at one every 1 to 5 cycles with the classes at reset, with and without bursts (10), and the prefetch queue cases of design review row L1 (10); a take in the last cycle of a rename stall gives 11, outside the bound as the specification states | bench `workload` (`FIGURE latency_cycles`, the goal `bench_latency_cycles`) |
| throughput and latency at depths 12 to 20 | 8,000 in and out, at most 10 cycles | 8,000 in and out and a latency of 10 at every depth from 12 to 20 | `make throughput` |
| fusion reach, stream of design review row T1 | reach follows depth | every pair fused at depths 14, 16 and 20, 979 in 1,000 at 12 | bench `reach`, `make throughput` |
| bench runs, RTL | all pass | 12 of 12 | `make bench` |
| RTL coverage | 90% lines and branches | 100% lines, 100% branches | `make coverage` |
| mutants | 26 of 30 and 14 of 20 | 29 of 30, 17 of 20; the four survivors are those of `tests/mutants` | `make mutants` |
| synthesized size | the measured size | 63,395 cells, 9,363 flip-flops (release 1.0: 62,976 and 9,314) | `flow/netlist`, commit 92e30a4 |
| gate-level runs, synthesized and routed netlists | all pass | 24 of 24 | `signoff` gatesim |
| scan chains | 8 within 5% | 1,170 or 1,171 flip-flops each, one lockup latch; shift simulation passes on the final netlist | `scripts/scan_shift.sh` |
| scan capture with the gates closed | a gate's enable fault is observed | a queue write is seen on the chains after a capture edge with `test_mode` 0 (53 of 53 bits), is lost with the queue gate's enable forced to 0, and is seen again with `test_mode` held at 1 | `make scan-capture` on r25 try 6 (record r26) |
| cells of the final layout (no fill, decap or macro) | the measured size; about 50,000 was first estimated | 72,848 standard cells (95,226 fill, decap and tap cells left out) | `scripts/vt_mix.sh` |
| die and core | the outline at freeze, 21,958.2 um2 at most | 117.901 um by 186.242 um (21,958.1 um2), core 113.832 um by 181.980 um; 48.3% starting utilization, aspect 1.6 | `signoff` goals, `scripts/check_floorplan.sh` |
| clock insertion and skew at SS | at most 350 ps, 80 ps | 346.5 ps and 47.8 ps at SS, 262.9 and 40.1 at TT, 218.0 and 36.7 at FF | `scripts/clock_tree_report.sh` |
| global route overflow | none | none | r25 try 6 |
| detailed route | no violation | sign-off's routing check: 0 violations, 0 opens, 0 shorts | `signoff` routing |
| setup at SS, `func` | 0 ps | +5.2 ps (+220.7 at TT, +305.5 at FF) | `signoff` slack |
| hold, `func` and `shift` | 0 ps | +5.4 ps at FF, +12.3 at TT, +20.3 at SS | `signoff` slack |
| shift setup | 0 ps | +1,040.2 ps at SS | `signoff` slack |
| power at full rate (fusing phase) | for the chip's budget | 147.3 mW at TT (logic 48.3, macros 99.0 by the kit's placeholder model plus 1.2 mW each), 162.4 mW at FF (logic 63.3) | `signoff` power; `make power` on r25 try 6 (record r26) |
| power at idle (clocks running, drained) | for the chip's budget | 102.9 mW at TT (logic 4.3, macros 98.6 by the placeholder model), 104.3 mW at FF (logic 5.6) | `make power` on r25 try 6 (record r26) |
| static IR drop, at full rate | at most 2% | VDD 1.47% (beside the resized macro clock buffer), VSS 1.13% | `signoff` ir |
| slew and capacitance | the cells' limits | none over; worst slew 294.7 ps | `signoff` electrical |
| DRC and LVS | clean | DRC: no violation on the 46 of 228 windows that `make signoff` draws; LVS passes | `signoff` drc, lvs |
| rule report | clean | clean: every qualifying cell padded, no clock trunk shape below M6 away from pins, reserved tracks free | `scripts/rule_report.sh` |
| pin order | release 1.0's | equal to `handoff/mof_pin_order.csv` | `scripts/pin_order.sh --check` |
| SLVT share | at most 25% | 10.3% of 72,848 cells | `scripts/vt_mix.sh` |

The latency figure is the worst decode-to-rename time of every micro-op
that finds the buffer empty in the workload run's phases above, checked
one by one against 10. Its parts are printed by the run. The trickles are
where a possible producer waits for a consumer that decode has not sent,
the case that the age of section Selection of the specification bounds.

### Release 1.0's layout (r17), RTL before the mends

These figures are of release 1.0's layout, whose RTL has the two defects.
The release was signed off with SIGNOFF PASS of `make signoff` and every
project check. They are kept for comparison with the table above.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| gate-level runs, routed netlist | all pass | 22 of 22 | `make signoff` on r17, b159940 |
| scan chains | 8 within 5% | 1,165 or 1,164 flip-flops each, one lockup latch; shift simulation passes on the final netlist | `scripts/scan_shift.sh` in `make signoff` on r17, b159940 |
| scan capture with the gates closed | a gate's enable fault is observed | a queue write is seen on the chains after a capture edge with `test_mode` 0 (53 of 53 bits), is lost with the queue gate's enable forced to 0, and is seen again with `test_mode` held at 1, the escape of design review row P4 | `scripts/scan_capture.sh` on r17 (record r20) |
| placed instances (no fill, decap, tap or macro) | the measured size; about 50,000 was first estimated | 65,621 (r10), 65,833 (r09); 77,307 cells routed (r09) | r10, d4e3163; r09, 7b6f250 |
| clock insertion and skew at SS | at most 350 ps, 80 ps | 327.5 ps and 61.8 ps at SS, 248.4 and 50.3 at TT, 206.1 and 44.9 at FF | `scripts/clock_tree_report.sh` in `make signoff` on r17, b159940 |
| global route overflow | none | none, after eleven rip-up iterations | r14, 7f43a69 |
| detailed route | no violation | sign-off's routing check: 0 violations, 0 opens, 0 shorts | `make signoff` on r17, b159940 |
| setup at SS, `func` | 0 ps | +6.3 ps | `make signoff` on r17, b159940 |
| hold at FF, `func` and `shift` | 0 ps | +6.3 ps at FF, +12.1 at TT, +20.4 at SS | `make signoff` on r17, b159940 |
| shift setup | 0 ps | +1,039.2 ps at SS | `make signoff` on r17, b159940 |
| power at full rate (fusing phase) | for the chip's budget | 147.5 mW at TT (logic 48.4, macros 99.0 by the kit's placeholder model plus 1.2 mW each), 162.6 mW at FF (logic 63.5) | `make power` on r17, 5b6c25f (record r19) |
| power at idle (clocks running, drained) | for the chip's budget | 102.8 mW at TT (logic 4.2, macros 98.6 by the placeholder model), 104.1 mW at FF (logic 5.4) | `make power` on r17, 5b6c25f (record r19) |
| static IR drop, at full rate | at most 2% | VDD 1.12%, VSS 1.13% | `signoff --only power,ir` on r17, f717d21 (record r19) |
| slew and capacitance | the cells' limits | none over | `make signoff` on r17, b159940 |
| DRC and LVS | clean | DRC: no marker on 224 of the 228 windows (46 drawn by `make signoff`, 27 further draws); four never drawn in 117 draws; LVS passes | `make signoff` on r17, b159940; record r21 |
| rule report | clean | clean: every qualifying cell padded, no clock trunk shape below M6 away from pins, reserved tracks free | `scripts/rule_report.sh` in `make signoff` on r17, b159940 |
| starting utilization, aspect | 48%, 1.6 | 48%, 1.6 | r10, d4e3163 |
| SLVT share | at most 25% | 10.9% of 72,615 cells, final layout | `scripts/vt_mix.sh` in `make signoff` on r17, b159940 |

The 48% starting utilization of the RTL at freeze gave a die of
117.901 um by 186.242 um (21,958.1 um2), with the core 113.832 um by
181.980 um, 2 um inside it. The outline is a locked goal, and the flow
now sets it as it stands, so the mended RTL's layout keeps it. The run
table and the records of each run are in `runs/`. The macro power
figures are estimates: the kit's `fakeregfile_32x46` is a placeholder
that charges every clock edge, read or not.

![clock trunks](runs/mof_clock_trunks.png)

Clock trunks of run r25 try 6's final layout (`make picture RUN=r25` at
commit f031750): M6 trunk wires blue and M7 red over the reserved one-in-four M6
and M7 tracks, the macros grey in two columns with the channel between
them yellow, and an enlarged window in which the reserved tracks can be
told apart. The routed picture of all of M2 to M7,
`runs/mof_routed.png`, is still of run r17's final layout.

### Size

The block is larger than first estimated, and its size target is now the
measured size. At `WINDOW_DEPTH` 16 the frozen RTL synthesized to 62,976
cells with the sixteen macros, of which 9,314 were flip-flops and 7,208
buffers that placement replaces. The mended RTL (commit 92e30a4) adds 419
cells and 49 flip-flops, the ages of the window entries and their two
control bits. Most of the difference lies in the
prefetch queue and the window, because ASAP7 has no flip-flop with an
enable and every stored bit there carries its own hold multiplexer, and in
the multiplexers in front of the crossbar. The implementation plan gives
the figures by unit (section Sizes, Cell count). After placement r09 grew
by 11,474 cells: 9,533 hold buffers (5,332 on the decode inputs, whose
minimum input delay is 0 ps, and 3,705 on scan shift paths), 1,577 clock
tree cells (665 of them dummy loads, which r10 no longer has) and 385
setup, slew and scan repair cells (`runs/r09_density_and_grt.rst`).

### Closed

On the mended RTL:

- Specification of the ports and registers, implementation plan and design
  review (`doc/`), with the review of the refill change, of the power and
  test plan after release 1.0 (rows P1 to P5) and of the two mends (row
  L1). The specification states the held APB response at a core reset
  (sections Resets and APB handshake), the age of a possible producer
  (section Selection) and the latency bound with its argument (section
  Pipeline), and closes three gaps of the ports: class 5 against a write
  of x0, `pclk` stopping between transfers, and a transfer while `clk` is
  stopped.
- Reference model and self-checking bench following both mends: `signoff`
  lock, design, bench, coverage and mutants pass; the bench's `apb` run
  sweeps a core reset across the crossing, and its `workload` run checks
  the latency of every micro-op of its trickles and queue cases against
  10. Each new test fails on the RTL before the mends (record r24).
- Stopped clocks (bench run `clocks`): `pclk` held low or high for 2 to 8
  periods between transfers, and `clk` held low or high for 150 to 200 ns
  from before a transfer to 5 `clk` edges after its setup edge, with and
  without micro-op traffic; `apb_pready` stays low while `clk` is held
  before the core's access, and every transfer ends with the response
  that the specification gives.
- Throughput of eight micro-ops in and eight slots out and a latency of at
  most 10 cycles at every depth from 12 to 20 (`make throughput`).
- Fusion reach on the stream of design review T1 (six `lui` and their six
  loads at eight a cycle): every pair fuses at depths 14, 16 and 20, and
  979 in 1,000 at 12, where one pair in twelve is lost when the first
  block starts at lane 1 (bench run `reach`, `make throughput`).
- `make equivalence`: the RTL at the default depth proved equal to the
  mended RTL of commit 92e30a4, its reference since the mends (ABC, 34 s;
  a copy that drives `apb_pslverr` with `error | ready` fails it).
- Four-state reset simulation; the flow through placement with its gates,
  `signoff --early` and the floorplan check on the mended netlist's
  placement (r25), and the clock tree and global route of commit 92e30a4's
  netlist (r25 try 4).

- The layout of the mended RTL, run r25 try 6, in release 1.0's outline
  and pin order: routing with no violation, DRC on the drawn windows and
  LVS clean, timing and electrical met at every corner in both modes,
  clock tree within 350 ps and 80 ps after the clean-up's resize of bank 0
  half 0's clock buffer, rule report clean, power and IR drop at full
  rate, gate-level simulation and equivalence of the final netlist, scan
  shift through every chain, the hand-off views and the pin order file:
  SIGNOFF PASS of `make signoff` and of releases 1.1 and 1.2, and `runs/signoff.csv`
  recorded from it by `signoff run --record` (record r25).
- The test command: `.ci/run` passed in 812 s on a clean clone of commit
  916b1ae and in 825 s on one of commit 3db6c9f, each with an empty HOME.
- The specification's latency argument (section Pipeline) states when an
  edge leaves micro-ops in the prefetch queue as the refill rule gives it
  (the edge fills the window or takes R micro-ops into it), and the
  cases of section Selection that then bring a micro-op to the walk.
- The rebuild of the mended layout from an empty build folder in one go
  (release 1.2): every database from synthesis to the final one equal to
  release 1.1's by MD5 sum, the GDS equal by KLayout's `strmcmp` and the
  SPEF but for its date line (record r26).
- `make power` and `make scan-capture` on run r25 try 6's final layout
  (record r26). `make power` now finds its idle window on the bench each
  time (`scripts/quiet_window.py`); its fixed window had fallen past the
  end of the workload run once the bench grew, and it failed there.


On release 1.0's layout (r17), RTL before the mends:

- Constraints for the `func` and `shift` modes, with the scan ports on
  their chain's clock and `clk` and `pclk` synchronous in shift; `signoff`
  sdc, constrained and exceptions pass on r17.
- Floorplan, macro columns with channels, pins by side, power grid on M8
  and M9, padding of cells with six or more signal pins, reserved M6 and
  M7 tracks, scan flip-flops, eight scan chains stitched by location with
  a lockup latch between the `pclk` and `clk` flip-flops.
- Routing with no violation, DRC on 224 of 228 windows and LVS clean,
  timing and electrical met at every corner in both modes, clock tree
  within 350 ps and 80 ps, rule report clean, power and IR drop at full
  rate, gate-level simulation and equivalence of the final netlist, and
  the hand-off views and pin order file: SIGNOFF PASS of `make signoff`
  and of release 1.0 (records r14 to r22).
- Scan capture protocol: `test_mode` follows `scan_en` and is 0 in
  capture (specification, section Test mode; integration notes, section
  Test), shown by `make scan-capture` on r17's final netlist (record r20).
- The router checker's extra markers, false markers of its own tiling
  (record r22).
- Finer clock gating weighed and not taken (plan, section Clock gating;
  design review rows P1 to P3 and P5).
- The test command: `.ci/run` passed in 1,068 s at the landing of commit
  5aad451 (`runs/r18_ci_time.rst`) and in 1,280 s at the landing of
  commit 05ec48c, the second just over the 20 minutes aimed at.

### Open

- The clock insertion at bank 0 half 0 is 346.5 ps at SS against the limit
  of 350 ps, and it meets the limit only through the clean-up's resize of
  its clock buffer. The cause stays in the flow: each macro's clock buffer
  is a twin of a leaf buffer, placed at the macro, 20 ps of wire down its
  trunk net from the leaf it copies, and it drives both 25 fF clock pins
  (record r25). A new placement can meet it again on another macro.
- The clean-up's load split for slew has been run only before routing (on
  try 5's database), because try 6 had no pin over the limit; its routing
  was not seen. The worst slew of try 6 is 294.7 ps of 320 ps.
- The repairs on the routed block time each net that they change with no
  wire (OpenROAD's EST-0027), so a net that they create is judged only
  after the next routing.
- The statement of work asks for 48% starting utilization, and the locked
  goal fixes the outline at freeze. The mended RTL starts at 48.3% of that
  outline, so the outline was kept and the utilization is 0.3 points over.
- The placement moves a long way with small changes to the netlist: two
  netlists of one function (the settled test written in two forms, proved
  equal) placed at -370.7 ps and at -27.0 ps, the first with 1,608 nets
  across the east macro column against 1,021, and its global route did
  not converge (record r25). The flow holds no unit to a region, so a
  later change to the RTL can meet the same spread.
- Why the router's iterations pass corner spacings that its own checker
  marks beside the held trunks was not found; the last ECO step mends
  them after routing (`flow/eco_corner.tcl`). Why the checker marks metal
  4.0 um from its tiles' edges was not traced in its source (record r22).
- The ECO's routing goes over every net (89 min on r15), because the
  router's incremental mode failed on the ECO's repair database (r12a).
  The ECO's routing took 43 min of r25 try 6's 3.4 hours of flow.
- DRC of r17 left four windows in the top row never drawn in 117 draws;
  `signoff` cannot be asked for a window by name (record r21).
- Class 7 (compare and branch) fuses with the fused slot writing the
  producer's destination, because a branch writes no register. This
  reading of the first fusion condition is an open question for the
  customer; the class is off after reset.
- The gates' test enable is still `test_mode`, so the capture protocol
  rests on the chip's test controller. The capture run covers the queue
  gate only, with traffic from mission mode, not a scan load; fault
  coverage was not measured.
- The macro power figures rest on the kit's placeholder model and must be
  replaced when the real memories are known. Glitch power is not counted.
- The specification does not say at which level either clock may stop,
  and its port table does not say that `clk` may stop, only the APB
  handshake implies it. The bench's `clocks` run holds each clock at both
  levels, and stops `clk` with micro-ops inside the block.

The SDC sets no limit on clock-path slew, so the project has no clock slew
script; `signoff`'s clock check holds the clock pins' slew.

## Releases

A release run starts from a clean checkout and an empty build folder, so
that every flow step is built again from the committed files, never from
a cache. On this 15-core machine the flow of release 1.1 took 3.4 hours
from an empty build folder, most of it in detailed routing and the ECO's
routing (record r25, try 6), `make signoff`'s checks about half an hour,
and the release run as long again, so a release run must start first and
run with nothing heavy beside it. Release 1.2's flow took 3.2 hours. To build any release from its commit:

    git clone REPOSITORY mof-RELEASE && cd mof-RELEASE && git checkout COMMIT
    mkdir -p /var/cache/mof-RELEASE && ln -s /var/cache/mof-RELEASE build   # must be empty
    make signoff
    make handoff
    signoff run signoff/mof.toml --release --out build/signoff-release

`make signoff` prints `make signoff: all passed` at the end, and
`signoff` prints `SIGNOFF PASS`. The views are in `build/views`.

### Release 1.2

Release 1.2 is commit 2832f78: release 1.1 with the specification's
latency argument corrected (section Pipeline). In the project's checkout
at that commit, with no change in it and `build` a link to a new, empty
folder, `make signoff` rebuilt every flow step in one go (3.2 hours;
synthesis restored from the committed netlist) and gave SIGNOFF PASS (29
passed; not applicable: frozen, antenna, rebuilt, levels and faults) with
every project check passed, 3.7 hours in all, on 2026-12-29 and 30.
`make handoff` then passed (views written, pin order file equal to the
final database), and `signoff run signoff/mof.toml --release` gave
SIGNOFF PASS (29 passed) in 20 minutes. Each database of the rebuild
equals release 1.1's (record r26), so its figures are release 1.1's.

It contains what release 1.1 contains, with the corrected specification.
At its commit, as at release 1.1's, `make power` fails on its idle
window, which lies past the end of the workload run; commit 067dcbd,
after the release, finds the window on the bench, and the power figures
of the mended layout come from it (record r26).

### Release 1.1

Release 1.1 is commit 8fbb575: the RTL mended at commit 82fd844 and the
layout of run r25 try 6 in release 1.0's outline and pins. Its `make
signoff` started on 2026-12-29 from an empty build folder at commit f705989.
Commits 60f5a41 to 8fbb575 changed only steps that the flow had not
reached, or the clean-up step and the steps after it, which the flow then
built again in the same folder (each step's key is the content of its
inputs). At the release commit `scripts/flow_run.sh final` finds every
step up to date, so every database is the one that the release commit's
files give. At commit 8fbb575, with those steps up to date in that folder,
`make signoff` gave SIGNOFF PASS (29 passed; not applicable: frozen,
antenna, rebuilt, levels and faults) with every project check passed in
about 25 minutes, `make handoff` passed (views written, pin order file
equal to the final database), and `signoff run signoff/mof.toml --release`
gave SIGNOFF PASS in 26.8 minutes, both on 2026-12-29. Release 1.1's
build folder was therefore empty at the start of its flow but not at the
start of the clean-up's last run. Commit 8fbb575 itself has not been
rebuilt from an empty folder in one go; release 1.2's commit, whose flow
inputs are the same files, has, and gave the same databases (record
r26).

It contains:

- the RTL with both mends, the reference model and bench;
- the flow, constraints and scripts that rebuild the layout of run r25 try
  6 (`make signoff`) and its hand-off views (`make handoff`: GDS, abstract
  LEF, netlist, SDC, Liberty and SPEF at SS, TT and FF), which are built,
  not committed;
- the pin order file `handoff/mof_pin_order.csv`, unchanged from release
  1.0, which the final database of r25 try 6 gives too;
- the specification, implementation plan, design review and integration
  notes (`doc/`), and the run records (`runs/`).

### Release 1.0.1, not released

Release 1.0.1 was to keep r17's layout, RTL, constraints and flow and
correct the hand-off: power at full rate and at idle (`make power`, record
r19), the scan capture protocol and its gate-level run (record r20), the
clock gating that was weighed and not taken, the pictures of r17's final
layout and the record of the router checker's extra markers (r22). Its
release run from an empty build folder, from a clean checkout of commit
f717d21, rebuilt every step through detailed routing, each database equal
to r17's but global route's (record r23), and did not finish. The mends of
commit 82fd844 replace it. That work is in the tree, and its figures are
of r17's layout.

### Release 1.0

Release 1.0 is commit aef2cc9, layout r17. Its RTL has the two defects
mended at commit 82fd844 (record r24). From a clean checkout of that
commit, with its flow steps up to date in the project's build folder,
`make signoff` gave SIGNOFF PASS (28 passed; not applicable: lock, frozen,
antenna, rebuilt, levels and faults) with every project check passed in
43.6 min, `make handoff` passed, and `signoff run signoff/mof.toml
--release` gave SIGNOFF PASS in 30.8 min. It judges power over the whole
workload run (143.1 mW at TT) and has no committed netlist, so its
`make signoff` synthesizes, about ten minutes more than later commits.
It builds from its commit as above. Its layout is the one that release
1.0.1's run rebuilt from an empty build folder, because the flow's inputs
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
utilization, and the throughput and latency at every depth from 12 to 20. It fails if any of
them fails.

| Command | What it does |
|---|---|
| `make bench` | `signoff run signoff/mof.toml --only lock,design,bench` |
| `make mutants`, `make coverage` | those `signoff` checks |
| `make mutant-proofs` | equivalence proofs of the four surviving mutants (about an hour, outside CI) |
| `make equivalence` | the RTL at the default depth against the mended RTL of commit 92e30a4 (outside CI); until the mends the reference was the frozen commit 9679dfb |
| `make throughput` | the workload and reach runs at every `WINDOW_DEPTH` from 12 to 20, checked for throughput and latency |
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
| `make power` | power of the final layout at full rate and at idle, at TT and FF, with the logic split by kind of cell (the idle span found by the quiet probe on the RTL bench, then four `signoff --only power` runs; about 20 min, outside CI) |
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
