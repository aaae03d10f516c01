=========================================
r25: layout of the mended RTL, unfinished
=========================================

The mends of record r24 change the RTL, so the block is laid out again
from synthesis with the flow of release 1.0 unchanged: same floorplan,
placement settings, clock tree, trunk steps, routing and ECO. Four tries
ran: one for each of three versions of the window's age logic, and a
fourth with the third version's settled test written in another form of
the same function. Tries 1 to 3 did not reach detailed routing; try 4
passed global route and goes on through the flow.

.. list-table::
   :header-rows: 1

   * - Try
     - Age logic in ``mof_window``
     - Cells
     - Setup at SS after placement
     - Clock tree repair, start
     - Reached
   * - 1
     - counted from the write into the window, in cycles with the queue
       count 0
     - not kept
     - -37.5 ps, 83 endpoints (placed again afterwards, see below)
     - -139.6 ps, 978 endpoints; +0.03 ps after repair, 4,952 hold buffers
     - global route, no overflow (29 min); stopped when the rule changed
   * - 2
     - counted from the pair check: entries straight from the pair check
       skip a cycle, aged at 3 or at 2 with the queue count 0 now
     - 63,340
     - -648.0 ps, 6,228 endpoints
     - -674.4 ps, 6,956 endpoints; -209.8 ps after 790 iterations
     - clock tree, stopped
   * - 3
     - as 2, with the window's own bit for "the last edge left the queue
       empty", so the ages add no load to the queue count
     - 63,510
     - -370.7 ps, 5,294 endpoints
     - -400.1 ps, 6,576 endpoints; -33.0 ps on 563 endpoints after 3,500
       iterations
     - global route (run again in the next session: no convergence, see
       below)
   * - 4
     - as 3, the settled test written ``age[1] & (age[0] | queue_empty)``
       (commit 92e30a4)
     - 63,395
     - -27.0 ps, 18 endpoints
     - -136.8 ps, 491 endpoints; +0.04 ps after repair, 5,399 hold buffers
     - global route, no overflow; trunk steps running (see below)

Release 1.0's netlist placed with the same settings at -5.5 ps on 4
endpoints (r10). To rule out the machine and its tools, that netlist was
placed again here, from a clean checkout of commit 05ec48c with a build
folder of its own (``scripts/flow_run.sh place``, the committed netlist
restored under the same key): -5.5 ps, -13 ps of total negative slack, 4
violating endpoints, 65,621 instances, as in r10. The difference comes
from the netlist.

Try 1's netlist, written again from its age logic in a clone of commit
7d914fb and placed there the same way, gives -37.5 ps, -970 ps of total
negative slack, 83 violating endpoints and 65,964 instances. So the ages
alone cost little. What tries 2 and 3 add for counting from the pair
check, the bit that marks an entry written straight from the pair check
(from the late write enable and the fill offsets) and the queue-empty term
in the aged test, is what the placement pays for. The next try keeps the
rule of section Selection and looks for a form of it with less coupling to
the fill logic and the select loop. Two samples per form are few, so that
try also places the same form twice with a neutral change, to see how much
of the spread is the placer's own.

Try 2's worst path ran from the prefetch queue count to the buffer's
unissued count through the read issue's free-space sum, 1,684.6 ps
against 1,036.6 ps required. Its queue count flip-flop drove 39 loads
through one buffer, and the path crossed the block twice on wire buffers
(``BUFx16f``), because the nine bits of ``buffer.unissued`` stood from
x = 23.9 um to 107.7 um. The ages of try 2 loaded the queue count from
the window, so try 3 gave the window its own bit. Try 3's worst path is
the select loop instead, from ``window.head[8]`` to
``merge.held_slot[897]``, 1,404.6 ps, again with long wires (``BUFx24``
at the end, fanouts of 11 to 20 on the head decode).

The placement pictures of tries 2 and 3 differ from r17's in the same way:
the bands above and below the macro columns, nearly empty in r17, are
filled with buffer, queue and merge cells, and the merge logic is no
longer one column at the east edge. The cause of the change from a
netlist only 0.8% larger was not found. Both tries passed the flow's gates,
``signoff --early`` and the floorplan check on their placed databases.

Try 3's global route
====================

Try 3's global route was started again from its clock tree database in the
next session. After its 3 min 48 s of pin access it went into the router's
extra rip-up iterations and had not cleared the overflow after 17 of them
(the previous session's run of the same step reached iteration 56 without
clearing it). The congestion reports written every five iterations
(``congestion-5.rpt`` to ``congestion-55.rpt``) held 96 to 160
overflowing gcells, each over by 1, all at x = 35 to 45 um: the pin edge
of the east macro column (x = 38.1 to 44.2 um), where over a macro only
M6 crosses. The run was stopped. Try 1 had cleared its overflow in 7 extra
iterations.

Nets across the east column
===========================

A count on each placed database (``openroad`` on ``3_place.odb``) of the
signal nets with pins on both sides of the east column, and of the
flip-flops of each unit west of its west edge:

.. list-table::
   :header-rows: 1

   * - Placement
     - Nets across the column
     - Buffer flip-flops west
     - Prefetch queue west
     - Merge west
     - CSR (both domains) west
   * - release 1.0's netlist, placed again (commit 05ec48c)
     - 1,046
     - 1,490
     - 420
     - 0
     - 2
   * - try 3
     - 1,608
     - 1,346
     - 634
     - 60
     - 47
   * - try 4
     - 1,021
     - 1,479
     - 401
     - 0
     - 4

In try 3 some of the output registers (``merge.ren_uop``) and the CSR
counters lie in the bands above and below the columns, as far west as
x = 19 um, although their ports are on the east and south edges, and more
buffer flip-flops lie east of the column. The extra nets across the column
are what its global route could not fit.

Try 4: the same function in another form
========================================

To see how much of the difference between the tries is the placer's own,
the settled test of ``mof_window`` was written as
``age[w][1] & (age[w][0] | queue_empty)`` in place of
``(age[w] == 2'd3) | ((age[w] == 2'd2) & queue_empty)``, which is the same
function of the same registers. The two versions of ``mof_window`` were
proved equal with yosys (``equiv_make``, ``equiv_simple -seq 2``,
``equiv_induct``, ``equiv_status -assert``) at ``WINDOW_DEPTH`` 12, 16 and
20: 3,535, 4,151 and 5,087 equivalence cells proven. The same proof with
the queue-empty term dropped from the new form fails with 12, 16 and 20
unproven cells, one for each entry's settled bit. Synthesis maps the whole
netlist differently (63,395 cells against 63,510; 9,363 flip-flops in
both). On commit 92e30a4, in a clean clone, ``make function-checks``
passed: signoff design and bench (15 of 15 items), coverage, mutants (the
same four survivors as before) and the four-state reset simulation.

Placed with the same flow, try 4 gives -27.0 ps of setup slack at SS, a
total of -182 ps, on 18 endpoints (``window.entry_live``), with 65,936
instances. Its placement picture shows the units where r17 has them: the
merge logic in one column at the east edge, the APB logic in the south-east
corner, the bands above and below the west columns nearly empty. A
placement at 6 threads in a clone and one at the flow's 14 threads in the
project wrote the same ``3_place.odb`` (MD5 3670531499...).
``runs/r25_try4_placed.png`` is that database drawn by
``scripts/layout_picture.sh`` (flip-flops coloured by unit).

Its clock tree step took 682 s: setup repair from -136.8 ps on 491
endpoints to +0.04 ps, and 5,399 hold buffers. Global route took 1,180 s,
cleared its overflow in 7 extra iterations (no overflow on any layer, M6
at 16.8% of its resource) and its repair left -1.9 ps on 2 endpoints, with
302 hold buffers more.

So the placement of this block moves a long way with small changes to the
netlist: two netlists of one function placed at -370.7 ps and -27.0 ps.
Try 4's netlist is the one taken forward. The flow has no constraint that
keeps the units in their places (no region or guide), so a later change to
the RTL can meet the same spread again; this is listed as open.

Try 4 through detailed routing
==============================

The flow went on from try 4's global route in the project's build folder
(``scripts/flow_run.sh final``), each step's time from its own line:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - floorplan to detailed placement
     - 1,018 s
     - as above
   * - clock tree
     - 682 s
     - as above
   * - global route
     - 1,180 s
     - as above
   * - trunk steps (stacks, stack routing, taps, trunks)
     - 318, 1,001, 371 and 1,230 s
     - 
   * - detailed routing
     - 4,382 s
     - 37,575, 9,714, 9,514, 370, 33, 9, 9 and 0 violations in eight
       iterations; no antenna violation; 11,804 um2 of cells, 57% of the
       core
   * - ECO repair
     - 1,313 s
     - from -61.6 ps of setup slack (-8,030 ps in total) and +4.2 ps of
       hold, read with the routed parasitics, to +0.2 ps and no violating
       endpoint; 218 cells resized, 9 buffers for slew and 350 hold
       buffers; 1,333 nets to route again

   * - ECO routing
     - 4,122 s
     - 37,976, 9,799, 8,862, 464, 50, 1, 1 and 0 violations in eight
       iterations; no antenna violation
   * - ECO fixes without routing
     - 213 s
     - read with the new wiring: -94.8 ps of setup (-4,093 ps in total),
       +9.1 ps of hold, and 8 pins over the 320 ps slew limit, the worst
       386.8 ps at ``place17774/A`` and ``_073418_/B2``, both driven by
       ``wire25379`` (``HB1xp67``); after 481 threshold-voltage swaps
       (6 taken back for hold): +5.3 ps of setup, +6.1 ps of hold, no
       negative slack. Four drivers of the slew pins were swapped faster;
       19 pins within 15 ps of the limit have drivers with no faster
       flavour. The step does not read slew again after its swaps.
   * - ECO clean-up beside the trunks
     - 574 s
     - the router's checker on the whole die marked corner spacings
       between a trunk and 14 nets (M2 to M4); their wiring taken up for
       the next step

Release 1.0's routed database read -33.7 ps and -1,232 ps at the same
point (record r12).

Not done when this was written: the ECO's last steps (routing the 14
nets beside the trunks again, the corner patches), the final step
and ``make signoff`` of the mended RTL. Whether the slew of the eight pins
above is within the limit after the swaps is for ``signoff``'s electrical
check on the final database.

Try 5: a rebuild from an empty build folder
===========================================

The build cache of try 4 was lost with its machine before the ECO's last
steps had run. Try 5 is ``make signoff`` started on 2026-12-29 at
08:25 UTC from an empty build folder on a new machine of the same kind,
at commit 1849af4, whose netlist and flow inputs up to detailed routing
are try 4's.

Try 4's repair on the routed block ran without the flow's list of cells
not to use: ``load_design`` does not set it, and every stock step sets it
itself. So the repair put ``wire25379``, an ``HB1xp67`` (a drive strength
that the list leaves out), on a long net, the driver of the worst slew
after the ECO's routing. Commit 331c5cf sets the list in
``flow/eco.tcl`` and gives the repair a slew margin of 5% (16 ps), for
the ECO's routing of every net that follows it. It landed before try 5
reached its ECO steps, whose keys hold that file; the steps before them
have try 4's keys.

The repair on the routed block reads the extracted parasitics of the
routing before it, but the nets that it changes it times with no wire at
all (OpenROAD warns ``EST-0027``: no estimated parasitics, wire load
models, of which ASAP7 has none). Try 5's repair found 12 nets over the
slew limit less its 5% margin (79 pins over 320 ps), inserted 11 buffers
and resized 2 cells; it took setup from -61.6 ps to +0.04 ps and added 353
hold buffers, 1,345 nets to route again (586 s). Every net is then routed
again, so what the repair met is read afresh only after that routing.

Commit 9e3d14c adds a second slew repair to the clean-up step, on the
parasitics of the ECO's routing, whose changed nets are routed with the
nets beside the trunks in the clean-up's incremental routing. Tried on try
5's detailed-routing database, it found the same 12 nets, inserted 11
buffers and changed 29 nets, and left hold as it was. It landed before try
5 reached the clean-up step.

Try 5 ran to its end: the flow took 2 h 54 min (global placement 341 s,
clock tree 429 s, global route 570 s, the trunk steps 1,354 s, detailed
routing 1,971 s, the ECO's repair 586 s and its routing 2,658 s, the
clean-up and its routing 1,473 s), and ``make signoff``'s checks 28 min
more. Setup is +5.3 ps at SS and hold +6.1 ps at FF, DRC, LVS, IR drop,
routing, clocks and the gate-level runs pass, and every check that waits
in ``signoff/pending`` for this database reported that nothing under its
row fails. Three things fail:

.. code-block:: text

   fail slew/func/FF: 15 pins over; worst _076452_/C1 0.3712 ns (at most 0.32), _076349_/C1 0.3701 ns (at most 0.32)
   fail die_area_um2: 22041 (at most 21958)
   pin order: FAIL handoff/mof_pin_order.csv differs from build/flow/results/asap7/mof/eco/6_final.odb

Slew. The clean-up's second repair found 3 of the 47 pins over the limit
on the ECO routing's parasitics, since it timed every net with no wire
(``EST-0027`` again), and inserted 2 buffers. Read on those parasitics,
all 47 pins lie on three nets, and their drivers switch fast, so the slew
comes from the wire:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Loads
     - Driver slew
     - Worst load slew
   * - ``net13272``
     - ``BUFx10``
     - 32, over 24 um by 37 um
     - 33.2 ps
     - 371.2 ps
   * - ``net12301``
     - ``BUFx10``
     - 55, over 17 um by 20 um
     - 87.5 ps
     - 334.1 ps
   * - ``net19561``
     - ``BUFx24``
     - 119 scan enables, over 5 um by 24 um
     - 79.6 ps
     - 333.0 ps

Sizing the first driver up to ``BUFx12`` took its worst load from 359 to
357 ps on a trial, so the loads are moved instead. Commit 60f5a41 gives
each net's loads over 80% of the limit to new ``BUFx4f`` buffers, in
groups of at most 12 along the longer side of their box, each buffer at
its group's centre. On try 5's database that placed 13 buffers on the
three nets, with setup and hold unchanged before routing.

Outline. The floorplan step sized the core from the mended RTL's own
synthesized area (10,002 um2 against the frozen RTL's 9,648 um2 as the
floorplan step counts them), so the die grew to 118.121 um by 186.594 um,
over the goal that fixes the outline of the RTL at freeze, and the pins
of the west edge spread with it (the check's excerpt shows three moved
by 64 and 128 nm). Commit
f705989 sets the die and core boxes to that outline. A floorplan run of
the mended RTL then gives the frozen RTL's rows and every pin where
``handoff/mof_pin_order.csv`` has it, at 48.3% starting utilization.

Try 6: the fixed outline
========================

Try 6 is ``make signoff`` started on 2026-12-29 at 14:43 UTC from an
empty build folder, at commit f705989 (the fixed outline); the clean-up's
load split (commit 60f5a41) landed before the flow reached it. The flow
took 3 h 24 min to the end of the final step, with the tests of the load split
beside it (global placement 436 s, clock tree 374 s, global route 780 s,
the trunk steps 1,724 s, detailed routing 2,961 s, the ECO's repair 892 s
and its routing 2,592 s).

.. list-table::
   :header-rows: 1

   * - Stage
     - Try 5 (grown outline)
     - Try 6 (outline of the freeze)
   * - setup at SS after the clock tree's repair
     - not read
     - +0.5 ps (1,095 hold buffers)
   * - setup at SS after global route's repair
     - -1.9 ps
     - -26.1 ps (620 hold buffers), no overflow
   * - detailed routing
     - 0 violations
     - 0 violations
   * - the ECO's repair on the routed parasitics
     - -61.6 to +0.04 ps
     - -60.6 to +0.2 ps, 374 hold buffers
   * - the ECO's routing and swaps
     - +5.3 ps setup, +6.1 ps hold
     - -33.1 to +5.2 ps setup (615 swaps), +5.4 ps hold
   * - pins over the slew limit before the clean-up
     - 47
     - 0

With nothing over the slew limit, the load split placed no buffer, so it
has been tried only before routing, on try 5's database (an earlier trial
of its routing beside try 6's detailed routing ran out of memory). Every
check of ``signoff`` passed (SIGNOFF PASS, 29 passed), with setup
+5.2 ps at SS, hold +5.4 ps at FF, slew at most 294.7 ps, IR drop 1.16%,
and DRC and LVS clean. Of the project's checks the clock tree report
failed:

.. code-block:: text

   SS: late arrival at the macro clock pins min 327.8 max 352.6 ps
   SS: insertion 352.6 ps (limit 350), skew 53.8 ps (limit 80)
   FAIL SS: insertion 352.6 ps above 350 ps

Both clock pins of bank 0 half 0 hang on ``macro_clock_buffer_0``, a
``BUFx12`` 20 ps of wire down its trunk net, which takes 51 ps to drive
the macro's two 25 fF pins at SS. On the final parasitics a ``BUFx24``
there reads 346.3 ps and a ``BUFx16f`` 342.9 ps; the macro's own paths
have 232 ps of setup and 10.4 ps of hold to spare. The ``BUFx24`` has
exactly the ``BUFx12``'s input pin shapes, so the trunk's via stack still
lands on it. Commit 4711618 resizes a macro clock buffer whose pins are
reached late in the clean-up step, which keeps the buffer in place, moves
aside the three cells that the wider cell covers and routes their nets and
the buffer's output net again. Its first run judged the falling edge too,
resized every macro clock buffer and stopped at a tap cell; the next
commit judges the rising edge only, from 347 ps.
Its second run resized ``macro_clock_buffer_0`` alone (352.6 ps on the
ECO routing's parasitics) and moved three cells aside, but the incremental
global routing that follows dropped the wiring of the buffer's trunk net,
and the clean-up's routing stopped (``trunk clknet_3_0_0_clk_regs has no
routing to hold``). The step now copies that trunk's wiring back from the
routing step's database, as the ECO's fixes restore every trunk, and stops
on any other trunk without wiring.

With that, the clean-up's routing ended at 0 violations and ``make
signoff`` at commit f031750 passed: SIGNOFF PASS (29 passed) and every
project check.

.. list-table::
   :header-rows: 1

   * - Figure
     - Try 6 before the resize
     - Try 6 with the resize
   * - clock insertion and skew at SS
     - 352.6 ps, 53.8 ps (fail)
     - 346.5 ps, 47.8 ps
   * - clock insertion at TT and FF
     - 265.7 ps, 218.8 ps
     - 262.9 ps, 218.0 ps
   * - setup at SS, hold at FF
     - +5.2 ps, +5.4 ps
     - +5.2 ps, +5.4 ps
   * - worst slew
     - 294.7 ps
     - 294.7 ps
   * - IR drop, VDD
     - 1.16% at macro_clock_buffer_0
     - 1.47% at macro_clock_buffer_0
   * - power at TT
     - 147.3 mW
     - 147.3 mW

The wider buffer draws its current through the same rail, so the worst
VDD drop rose to 1.47% beside it, within the 2% limit. ``signoff run
--record`` on the same database wrote ``runs/signoff.csv`` (SIGNOFF PASS,
27 passed). At commit 8fbb575, which holds that record, every flow step is
up to date.
