====================================
r11: trunk stacks kept over the pins
====================================

Run
===

r10's placement, clock tree and global routing (flow of commits 1e02f67 to
957f6c6, unchanged), and trials of the trunk step on that database: the
clock trunks routed alone again, with the layers below M6 closed near the
trunks' pins. The first two ran in the flow (commit 49e3ff6), the others in
scratch copies at 12 threads. Detailed routing of the rest is set to 12
threads, because it runs alone on the machine; it has not started on r11.

Cause
=====

On r10's trunk database the rule report found 1,654 trunk shapes below M6
farther than 0.3 um from a pin of their net. Listed in full, they are 649
wires and their vias, 293 on M5, 235 on M4, 91 on M3 and 30 on M2, in
stacks from an M6 or M7 trunk down to the input of a clock buffer (569),
its output (69) or a clock gate (11). A typical one on ``clk`` at the root
buffer's input:

.. code-block:: text

   clk: M4 wire (59.856 58.176) (60.357 58.200)
   clk: M5 via VIA45 (59.856 58.165) (59.880 58.211)
   clk: M5 via VIA56 (59.856 58.165) (59.880 58.219)

The pin lies at x = 60.34 um. The stack rises to M4 over the pin, runs
0.5 um west on M4 and only then climbs to M6. Inside the pin's gcell the
global router's guide covers M2 to M5 as well, and a run on M4 costs the
detailed router no more than the same run on M6, so it takes either. The
power straps are not the cause: 195 of the 1,003 trunk pins have an M5
strap within 0.28 um, and every one of them still has a free M5 position
for a stack inside that distance, 0.072 um from the straps.

First fix
=========

While the trunks are routed, M2 to M5 were closed with routing
obstructions everywhere except in windows around the trunks' pin shapes,
grown by 0.28 um (3,926 windows, 3,660 obstructions a layer; commit
49e3ff6). The obstructions were taken out again before the database was
written, so the other nets would see only the held trunks. The rule
report allows 0.3 um.

First try
=========

With the obstructions at their drawn width, the router kept the wide-metal
spacing from them (0.072 um on M4 and M5 above a width of 0.025 um), and
the trunk step stalled. It was stopped after its eleventh iteration, about
100 minutes in:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - Violations, r11 first try
     - 206
     - 51
     - 49
     - 25
     - 25
     - 18
     - 18
     - 17
     - 17
     - 15
     - 15

r10's trunk step went 156, 16, 6, 0. The lengths below M6 fell all the
same: after the first iteration M2 to M5 held 5, 38, 87 and 37 um of trunk
wire, against 18, 71, 140 and 58 um in r10. The stalled violations were
metal spacing and shorts on M4 and M5 and shorts on M6; the router writes
its marker list only at its end, so their places were not read.

Second try
==========

Each obstruction was made to count as a wire of minimum width
(``setEffectiveWidth``), so that the router would keep only the minimum
spacing from it.
Its first iteration gave the same 206 violations, with the same mix by
layer, so the router does not read that width from a block obstruction.
It was stopped in its second iteration.

Where the violations stay
=========================

A copy of the first try's step in a scratch flow variant, with the router's
marker list written after every iteration, gave 51, 49, 25 and 25 after
iterations 1 to 4. Most markers name a supply net, and the rest an
obstruction at the edge of a window:

.. list-table::
   :header-rows: 1

   * - After iteration
     - 1
     - 2
     - 3
     - 4
   * - Violations
     - 51
     - 49
     - 25
     - 25
   * - against ``VDD`` or ``VSS``
     - 43
     - 35
     - 17
     - 16
   * - against an obstruction
     - 5
     - 13
     - 8
     - 9

.. code-block:: text

   Metal Spacing | net:VSS net:clknet_5_2__leaf_prefetch.queue_clk | (45.3880, 9.0130) - (45.4080, 9.0970) on Layer M5
   Short         | net:VDD net:clknet_5_8__leaf_prefetch.queue_clk | (61.6850, 6.0160) - (61.7390, 6.0480) on Layer M6
   Metal Spacing | net:VDD net:clknet_1_0_0_prefetch.queue_clk | (50.9330, 51.2320) - (50.9870, 51.2640) on Layer M6
   Metal Spacing | obstruction net:clknet_3_1__leaf_merge.slot_clk | (104.2280, 60.6720) - (104.2930, 60.6960) on Layer M4

Each supply marker lies beside an M5 strap, on the strap itself or on the
M6 landing of a power stack from M5 to M8 over it. Where an M8 strap
crosses, such stacks stand on every other M6 track for 1.6 um. A clock cell
whose pin lies beside an M5 strap there has no straight path to M6 inside
its window: the stack must step aside by more than 0.28 um, which is what
r10's router did with its jogs. So the cause is the place of the clock
cells against the grid, not the router.

Third try: clock cells clear of the straps
==========================================

In a scratch copy of the trunk step, the 190 clock cells of the trunks
whose pins lay within 0.3 um of an M5 strap were moved clear of it and
legalized with placement blockages beside the straps and every other cell
held (total displacement 188.6 um, at most 3.5 um), and the pins' access
points were computed again. The trunks then routed in four iterations
(109, 17, 6, 0) and 13 minutes, against the stall above.

The rule report on that database still found 1,597 trunk shapes below M6
away from their pins. Two things let them through. The windows of all
trunks were open to every trunk, and a clock buffer's input and output pins
lie on two trunks a fraction of a micrometre apart, so a stack could run
over to the other pin's window. And the router does not keep out of a
block obstruction: a fourth try routed the trunks of even and odd depth in
turn, each in the windows of its own pins, and still left 1,664, among
them a 16 um M4 run of ``clknet_0_clk`` straight through an obstruction,
with no violation reported. It reports spacing to an obstruction's edge,
as in the lists above, but not a wire across it.

Fifth try: a fence of special wiring
====================================

The fourth try again, with the lower layers closed by the wiring of a
special net outside the windows instead of obstructions. The router
counted 59,438 violations by 30% of its first iteration, 20 minutes in,
against the fence where it overlaps the supply rails, straps and vias, and
was stopped.

Sixth try: the layer range
==========================

The third try again without obstructions, and with the routing layers set
to M6 and M7 for detailed routing as well (the router reads them from
``set_routing_layers``; its own ``-bottom_routing_layer`` option is gone,
DRT-0509). The first iteration gave exactly the third try's 109 violations
and the same wire on M2 to M5 (12, 67, 135 and 60 um), so the range does
not hold a net inside its pins' gcells either. It was stopped there.

Where this leaves the trunk step
================================

.. list-table::
   :header-rows: 1

   * - Try
     - Trunk step
     - Trunk shapes below M6 away from pins
   * - r10 (trunks first, no fence)
     - 156, 16, 6, 0
     - 1,654
   * - 1, 2: obstructions outside windows
     - stalled at 15
     - not measured
   * - 3: and clock cells clear of the straps
     - 109, 17, 6, 0
     - 1,597
   * - 4: and even and odd depths in turn
     - 59, 7, 3, 0 (even depths)
     - 1,664
   * - 5: fence of special wiring
     - 59,438 by 30% of the first iteration, stopped
     - not measured
   * - 6: clock cells clear, layer range M6 to M7
     - 109 after the first iteration, stopped
     - not measured

None of the router's own means keeps a trunk's stack straight over its
pin, because inside a pin's gcell it treats every layer alike, and it does
not keep out of an obstruction. The flow therefore goes back to r10's trunk
step, which finishes without violations. Rule 2 still fails with r10's
1,654 shapes. Moving the clock cells clear of the straps is needed for any
straight stack and made the windows converge, so it is kept for the next
attempt, which must build each stack itself, for example by laying the
vias from the pin to the nearest free M6 track as the trunk's own wiring
before the router joins the stacks on M6 and M7.

What failed or went unchecked
=============================

- Every try ran in a scratch copy of the trunk step on r10's global-route
  database; none of them is in the flow. The clock cells were moved after
  global routing there, so timing with them moved was not measured.
- Detailed routing of the rest, the ECO, the final database and the whole
  ``signoff`` run have not run on r11.
- The second try's setting (``setEffectiveWidth``) had no effect and was
  taken out of the script again.
