=======================
mof: integration notes
=======================

``mof`` is hardened once and placed in each of the 96 cores, between decode
on its west edge and rename on its east edge. It is one flat block with its
own clock tree, power grid up to M9 and scan chains. The chip sees it
through the views below, and otherwise only needs to drive its clocks,
resets and test controls, feed its supply pins and respect the port budgets.
The behaviour at the ports is specified in "mof: ports, registers and
behaviour", and the floorplan and clocking in "mof: implementation plan".

The views are written from the signed-off database, that of run r25
try 6 (releases 1.1 and 1.2, SIGNOFF PASS of ``make signoff`` at commits
8fbb575 and 2832f78, the second from an empty build folder); the README
names what is still open. Some figures below are of release 1.0's layout,
run r17, where they say so.

Views
=====

The views are named after the block. ``make views`` writes them to
``build/views`` from the final database of the flow (the ECO variant), and
``make handoff`` also checks the pin order file against it. It
therefore runs after ``make signoff``, which also writes them right after
the ``signoff`` run. For another database, run ``scripts/handoff_views.sh
FINAL_DIR OUT_DIR`` on the folder that holds its ``6_final.odb``,
``6_final.v`` and ``6_final.gds``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - Contents
   * - ``mof.gds``
     - The final layout, top cell ``mof``, as streamed by the flow.
   * - ``mof.lef``
     - Abstract: outline, signal and supply pins and obstructions (see
       Routing over the block).
   * - ``mof.v``
     - The final netlist, scan chains and clock tree included.
   * - ``mof.sdc``
     - Mission-mode constraints as read on the final layout at the slow
       corner, written out so that they stand alone.
   * - ``mof_ss.lib``, ``mof_tt.lib``, ``mof_ff.lib``
     - Timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C).
   * - ``mof_ss.spef``, ``mof_tt.spef``, ``mof_ff.spef``
     - Parasitics of the final layout for each corner.

Each timing model is written by ``write_timing_model`` in an OpenROAD
session of its own, with only that corner's Liberty loaded and parasitics
extracted for that corner. With several corners loaded, the fast model would
carry the slow corner's clock-to-output and hide hold misses at the top. The
models are written from the constraints without ``set_driving_cell``,
because the tool counts the clock port's driver into every arc. They carry
no port delays, loads or on-chip variation derates, which the top applies
itself. The kit's macro model is typical-only and is read at all three
corners, so every timing figure of a path to or from a macro pin is an
estimate, in the models and in the block's own reports alike. The supply
ports are written as the supply pins ``VDD`` and ``VSS`` at the corner's
voltage.

ASAP7 has one set of extraction rules, so the three parasitic files hold the
same RC. They differ from each other only in the session that wrote them.

The port delays in ``mof.sdc`` refer, by ``-reference_pin``, to the clock
pin of the register nearest the mean clock arrival inside the block, as
chosen on the final layout at SS. They therefore serve timing of the block
alone, or flat timing with ``mof.v``. A top that reads the Liberty models
does not read them. Only mission mode is written. The scan shift constraints
stay in the project.

The script fails when a view is missing or empty, when OpenROAD cannot read
a model back, and when the abstract, the three models and the top module of
the netlist do not have exactly the same signal pins with the same
directions, or the abstract and the models lack the supply pins.

Outline and pins
================

The die is 117.901 um wide and 186.242 um tall (21,958.1 um2), with the core
2 um inside it, as derived in "mof: implementation plan", section Floorplan.
Pins sit on the die edge, 0.4 um deep.

The pin order file ``handoff/mof_pin_order.csv`` gives each signal port
with its edge, its order along the edge, its direction, layer, centre and
size, for the core's floorplan. It is generated from the final database by
``scripts/pin_order.sh`` (``make pin-order RUN=name``) and committed with the
name of the run it came from, at present run r17. The mended RTL's layout,
run r25 try 6, keeps r17's outline, and its final database gives the same
file. ``make handoff`` writes
the views and fails unless the committed file is what the final database
gives. The generator also fails where a port lies on another edge than its
group below.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Edge
     - Layer
     - Pins, in order
   * - west
     - M6
     - ``dec_valid[k]`` followed by ``dec_uop[92k]`` to ``dec_uop[92k+91]``
       for lanes 0 to 7 from south to north, then ``dec_ready`` at the north
       end (745 pins)
   * - east
     - M6
     - ``ren_valid[k]`` followed by ``ren_uop[120k]`` to
       ``ren_uop[120k+119]`` for slots 0 to 7 from south to north, then
       ``ren_credit[0]`` to ``ren_credit[3]`` (972 pins)
   * - south, west half
     - M5
     - ``scan_in[c]`` and ``scan_out[c]`` for chains 0 to 7, ``scan_en``,
       ``test_mode``, ``flush_valid``, ``rst_n``
   * - south, middle
     - M5
     - ``clk``, on the M5 track nearest the middle of the core
   * - south, east half
     - M5
     - ``pclk``, ``presetn``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_paddr``, then ``apb_pwdata[i]`` and ``apb_prdata[i]`` in turn
       from bit 0, then ``apb_pready`` and ``apb_pslverr``

The pins of an edge are spread evenly along it, and the side pins use only
M6 tracks that are not reserved. Decode lane k and rename slot k sit at
about the same height on opposite edges (in run r17, ``dec_valid[7]`` at
y = 160.6 um and ``ren_valid[7]`` at 160.1 um). In the core, decode should
stand west of the block and rename east of it. The south edge faces the
branch unit, the APB fabric and the clock and test distribution.

Routing over the block
======================

The block routes its signals on M1 to M7. One track in four on M6
(horizontal) and on M7 (vertical) is left free of block metal for the chip's
own nets across the core. Both layers have a pitch of 0.064 um, with the
first track 0.016 um from the die origin. Counting the tracks of a layer
from the origin, each track whose index leaves 3 when divided by 4 is
reserved. The first reserved M6 track is therefore at y = 0.208 um, and the
next ones follow at intervals of 0.256 um. The outline gives 727 reserved
tracks on M6 and 460 on M7.

OpenROAD's ``write_abstract_lef -bloat_occupied_layers`` closes each layer
that the block uses with one rectangle over the whole block, M6 and M7
included, so its abstract hides the reserved tracks. The script therefore
writes M6 and M7 again. Each track that is not reserved is closed by a strip
of wire width (0.032 um) along the whole block, a strip stops where a pin
lies on its track, and any block metal outside the strips is added as drawn.
A chip wire of minimum width on a reserved track then keeps the minimum
spacing to the strips on both sides, which is also its spacing to the
block's real wires there. M1 to M5, M8 and M9 stay closed by one rectangle
each. The M5 obstruction also covers the south pins, as in OpenROAD's
abstracts.

Power
=====

The block's supply pins are ``VDD`` and ``VSS`` on M9, vertical straps 1.6
um wide at a pitch of 6.4 um for each net, the two nets alternating at 3.2
um. In run r17 each net has 18 straps, from y = 2.151 um to 184.149 um,
starting with ``VSS`` at x = 2.252 um. M8 carries horizontal straps of the
same size inside the block, and M1 and M2 rails and stacked vias reach the
cells and the macros' M4 supply pins, as described in "mof: implementation
plan", section Power.

The abstract's M9 obstruction covers the straps too. The chip's grid must
therefore join the block on the M9 pins themselves, with vias from the pad
layer above or with straps laid exactly on them, and must run no other M8 or
M9 wiring over the block.

The block's static drop budget is 2% of the supply on each rail, from the M9
pins to the cells and macros, with the macros taken at 1.2 mW each. In the
chip this drop adds to the drop of the chip's grid from the bumps to the M9
pins, and the chip's grid may take only what its total budget leaves after
the block's 2%. Measured by ``signoff`` on the block alone at full rate,
run r17 drops 1.12% on ``VDD`` and 1.13% on ``VSS`` (run record r19), and
run r25 try 6 drops 1.47% on ``VDD`` beside its resized macro clock
buffer and 1.13% on ``VSS`` (run record r25).

For the chip's power budget the block is measured at two activities on
the final layout of run r25 try 6, with parasitics extracted from it, at
TT and FF (run record r26). Full rate is the fusing phase of the workload
run (584.7 ns to 5,032.7 ns, 4,000 cycles at eight micro-ops in), the
window over which ``signoff`` also judges power and IR drop. Idle is the
span of the same run from 24,360 ns to 24,820 ns (414 cycles), after the
block has drained: the clocks run, no micro-op is at the decode or rename
port, and the testbench only writes the class enables and reads the eight
counters over APB. ``make power`` repeats the four runs
(``scripts/power_activities.sh``) and finds the idle span each time with
``tests/power/quiet_probe.sv`` on the RTL bench.

.. list-table:: Power of run r25 try 6 in mW (run record r26)
   :header-rows: 1
   :widths: 30 17 17 17 17

   * -
     - Full rate, TT
     - Idle, TT
     - Full rate, FF
     - Idle, FF
   * - Logic
     - 48.3
     - 4.3
     - 63.3
     - 5.6
   * - Flip-flops and lockup latch
     - 15.2
     - 1.7
     - 19.6
     - 2.1
   * - Clock tree and clock gates
     - 10.6
     - 2.5
     - 14.7
     - 3.4
   * - Buffers (repair, hold, ports)
     - 12.3
     - 0.0
     - 15.7
     - 0.0
   * - Other logic
     - 10.2
     - 0.1
     - 13.3
     - 0.1
   * - Macros, kit's placeholder model
     - 79.8
     - 79.4
     - 79.8
     - 79.4
   * - Macros, 1.2 mW each
     - 19.2
     - 19.2
     - 19.2
     - 19.2
   * - Total
     - 147.3
     - 102.9
     - 162.4
     - 104.3

The logic figures are the block's own and can be budgeted as they stand.
They include leakage (2.2 mW at TT) and leave out glitches, because the
activity comes from a simulation without cell delays. At idle the clock
gates are closed, so most of the logic's idle power is the free part of
the clock tree and the flip-flops on it.

The macro figures are estimates and must be replaced once the real
memories are known. The kit's ``fakeregfile_32x46`` is a placeholder
whose model charges 1.345 pJ on each edge of both clock pins whether or
not the macro is read or written (4.8 mW per macro at 900 MHz), so it
gives the same figure at full rate and at idle. The specification's
1.2 mW per macro, which ``signoff`` adds on top, is the figure the grid
was sized for.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Port
     - At the boundary
   * - ``clk``
     - Core clock, 1.111 ns (900 MHz). Reaches the flip-flops and both
       clock pins of each macro through the block's tree.
   * - ``pclk``
     - APB clock, 10 ns, asynchronous to ``clk``. The crossings are
       synchronized inside.
   * - ``rst_n``
     - Core-domain reset, active low, asserted asynchronously and
       synchronized inside into both clock domains.
   * - ``presetn``
     - APB-domain reset, handled in the same way.

Each reset must be held for at least 40 ns (four ``pclk`` periods) with
both clocks running, whether it is asserted alone or with the other. A reset
of one domain alone leaves the other domain working:

- ``rst_n`` alone clears the pipeline, the credits, ``ENABLE`` and the
  counters, and holds ``dec_ready`` and ``ren_valid`` low. Every APB
  transfer ends with ``apb_pslverr`` and no effect until the release has
  reached the APB side.
- ``presetn`` alone clears the APB side and no register access is made,
  while traffic from decode to rename goes on.

The cycle counts are given in "mof: ports, registers and behaviour",
section Resets. Decode transfers nothing into a block in reset, because
``dec_ready`` is low while the core reset is seen. Inside the block each
reset is bounded by one ``clk`` period from the port to its synchronizers
and carries no hold check, and the top can distribute it without regard to
either clock.

In scan shift the tester drives ``clk`` and ``pclk`` in phase from one 10 ns
clock, and the two are then timed as synchronous.

Port timing
===========

The port budgets are the specification's. The delays count from the mean
clock arrival at the block's registers, with a ``BUFx2_ASAP7_75t_R`` driving
each input and 5 fF on each output. An input delay is the time after the
clock edge at which the top delivers the signal to the pin, and an output
delay is the time that the top keeps for itself after the pin, up to the
next edge at its capturing register.

.. list-table::
   :header-rows: 1
   :widths: 38 12 25 25

   * - Ports
     - Clock
     - Input delay, max and min
     - Output delay, max and min
   * - ``dec_valid``, ``dec_uop``
     - ``clk``
     - 445 ps, 0
     -
   * - ``dec_ready``
     - ``clk``
     -
     - 500 ps, 0
   * - ``ren_valid``, ``ren_uop``
     - ``clk``
     -
     - 500 ps, 0
   * - ``ren_credit``
     - ``clk``
     - 445 ps, 0
     -
   * - ``flush_valid``
     - ``clk``
     - 610 ps, 0
     -
   * - APB inputs
     - ``pclk``
     - 5 ns, 0
     -
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``pclk``
     -
     - 5 ns, 0
   * - ``scan_in``, ``scan_out``
     - clock of the chain's flip-flop at the port
     - half its period, 0
     - half its period, 0

For example, a decode register in the core that is clocked together with the
block's registers has 445 ps for its clock-to-output and the wire to the
west edge, and the rename register has 500 ps from the east edge, setup
included. Each input lands on a register and each output comes from one, and
no path runs through the block from port to port. ``scan_en`` and
``test_mode`` must be held at 0 in mission mode and in capture.

On run r17 ``signoff`` passes its checks of these budgets, drivers and
loads and of the clock arrival at the port registers, and setup is met by
6.3 ps at SS over every path of the block, ports included.

Clock latency and hold
======================

The block's tree must keep its insertion delay at most 350 ps and its skew
at most 80 ps at every corner. The routed tree of run r17 is within both.
The figures below are measured from the ``clk`` pin to the 9,225
flip-flops and the 32 macro clock pins, with the parasitics of the routing.

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion (latest arrival)
     - Mean arrival
     - Skew
   * - SS
     - 327.5 ps
     - 289.6 ps
     - 61.8 ps
   * - TT
     - 248.4 ps
     - 216.6 ps
     - 50.3 ps
   * - FF
     - 206.1 ps
     - 177.3 ps
     - 44.9 ps

The port delays count from the mean arrival, so the core balances its
decode and rename registers to it. The top's tree must clock the block's
``clk`` pin that much earlier than those registers at each corner, so that
the port budgets above hold as they were set. The timing models carry the
same latency as minimum and maximum clock tree paths, and their arcs count
from the ``clk`` pin. ``pclk`` has no insertion or skew limit, and its
latency is given by the models only.

Each input has a minimum delay of 0. The block is therefore repaired for
hold against a signal that changes at the mean clock arrival of its
registers. On run r17 ``signoff`` met hold in both modes by 6.3 ps at FF,
12.1 ps at TT and 20.4 ps at SS, with the worst path at FF inside the
block. Flat timing of a chip reads hold inside a hardened block 4 to 6 ps
worse than the block's own timing, so the flow's ECO repairs hold with a
margin of 10 ps, and its fixes after routing take back a threshold-voltage
swap on any hold path below 6 ps. The margin belongs to the chip's flat timing, and the top must leave it to
the block rather than count it as spare slack at the ports. The top must
not change a block input before the block's clock arrival, and it checks
its side of each port against the FF model.

Test
====

Eight scan chains run from ``scan_in[c]`` to ``scan_out[c]``. They are
stitched by location after placement, within 5% of each other in length
(1,165 or 1,164 flip-flops each in run r17). The ``pclk`` flip-flops lead
one chain and hand over to its ``clk`` part through a lockup latch. The scan
flip-flops have an inverting output only, so every stage of a chain inverts.
The flow writes the order of each chain to its scan chain report.

In shift, ``scan_en`` and ``test_mode`` are 1, both clocks run at 10 ns in
phase, and each port is timed at half that period each way. ``test_mode``
opens all clock gates, as specified in "mof: ports, registers and
behaviour", section Test mode. In mission mode both are 0.

In capture both pins must be 0 again. The chip's test controller must
therefore drive ``test_mode`` like ``scan_en`` (1 in shift, 0 in capture),
or drive both pins from its one scan enable. It must not hold
``test_mode`` at 1 for the whole test, as is usual for a static test-mode
signal. With ``test_mode`` at 1 every one of the seven clock gates is open
in capture, so a stuck-at fault on a gate's enable, or on the logic in
front of it, passes every pattern. The prefetch queue's enable stuck at 0,
for example, stops every queue write in mission mode and would escape in
all 96 cores.

``scripts/scan_capture.sh`` shows the protocol on the final netlist of run
r25 try 6 (run record r26), as it did on run r17's (run record r20). A
capture edge with ``test_mode`` at 0 writes the prefetch queue (53 bits)
and the write is seen on the chains. With the queue gate's
enable forced to 0 the write is lost and the check fails, as it should.
With the same fault and ``test_mode`` held at 1 the write is seen anyway,
which is the escape described above. A later layout will take the gates'
test enable from ``scan_en``, and the protocol will then hold by
construction.

APB registers
=============

The block is one APB3 slave, selected by ``apb_psel``, and decodes a 12-bit
byte address in ``apb_paddr`` itself, so it takes a 4 KB window of the
map. The registers (the class enables, a read-only configuration word and
one fused-pair counter per class), their reset values and the transfer are
specified in "mof: ports, registers and behaviour", sections Registers and
APB handshake. An access to any other address in the window, an unaligned
one, or any access while the core domain is in reset ends with
``apb_pslverr`` and has no effect. Each transfer is held with wait states
while it crosses to ``clk`` and back.

Open question on compare and branch
===================================

Class 7 (``slt_branch``, an SLT followed at once by a branch on its result)
cannot meet the first fusion condition as written, because a branch writes
no register. The block reads the condition so that the fused slot writes
the SLT's destination itself, and the pair then behaves as the two
micro-ops would. Whether rename and the rest of the core accept that
reading is still open with the customer. Bit 7 of ``ENABLE`` is 0 after
reset, so the class fuses nothing until software sets it. The reading is
given in "mof: ports, registers and behaviour", section Fusion, and the
cases behind it in "Design review", rows R5 and S3.

What is not checked
===================

No chip-level placement, route or grid has read the abstract yet, so
access to the pins under the M5 obstruction and the joining of the M9
straps are untried. The views carry the block's state of the run they were
written from. On r17 ``signoff`` finds no routing or DRC marker. Its DRC
runs the kit's deck on 46 of the die's 228 windows, drawn by a seed. The
default draw, seeds 2 to 15 and 13 further seeds ran 224 distinct windows
of r17's final layout, each without a marker (run record r21). The other
four, in the top row along the north edge, were never drawn in 117 draws
and were not run.
The rule report is clean: no clock trunk shape below M6 away from pins, no
metal on a reserved track, and the padding is kept.

The test protocol of section Test was shown on the prefetch queue's gate
only, with a capture state reached by mission traffic. The other six
gates and the fault coverage of a real pattern set were not simulated.
The macros' power comes from the kit's placeholder model.
