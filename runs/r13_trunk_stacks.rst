=========================================
r13: trunk stacks laid first (trunk step)
=========================================

Run
===

A trial of a new trunk step on the database of r11's third try: r10's
global route with the trunks' clock cells moved 0.3 um clear of the M5
straps and their access points found again. The trunks' routing was
removed, and the step ran in four sessions of its own at 4 threads beside
other runs, from scratch copies of the procedures that commit
``flow/trunks.tcl`` now holds. Only the trunk step ran; detailed routing of
the other nets, the ECO and sign-off have not run with it.

Method
======

r11 showed that the router, given a trunk whole, treats every layer of a
pin's gcell alike and runs the stack 0.3 um to 0.6 um along M2 to M5
before it climbs. So a trunk is now built in two parts, each routed by the
router and checked by it against the supplies, the cells and the other
parts:

1. Every pin of a trunk moves to a net of its own, a stack, whose second
   pin is a pad on M6: the M6 enclosure of a VIA56 (46 nm by 32 nm) where
   an M5 track crosses an M6 track over the pin shape, or within 72 nm in
   x and 96 nm in y of it. A pad keeps 96 nm from the supplies, the
   routing obstructions of the reserved tracks and the other pads on M6,
   and its M5 column 96 nm from the supplies on M5. The access points of
   the pads are found in a session of their own.
2. The stacks are routed alone on M2 to M6, every other net set aside.
3. Each trunk gets the M6 metal of each of its stacks as a pin, a tap; the
   pad pins go. The taps' access points are found in a session of their
   own.
4. The trunks are routed alone on M6 and M7 between their taps, the
   stacks' wiring detached meanwhile. Then the stacks' pins go back to
   their trunks, each stack's wire is appended to its trunk's wire, and the
   stack nets and taps are removed.

Detailed routing of the other nets then holds the trunks as before.

First try
=========

Pads chosen clear of the supplies only. Step 2 counted 47 violations after
its first iteration and stalled at 32 in its second and third; 32 of them
were M6 spacing to the routing obstructions on the reserved tracks, beside
pads. It was stopped. The stacks' shapes below M6 after that first
iteration reached at most 0.195 um beyond their pins (785 of 1,005 within
50 nm).

Second try
==========

Pads also clear of the obstructions:

.. list-table::
   :header-rows: 1

   * - Session
     - Result
     - Time at 4 threads, beside other runs
   * - 1: 1,005 stacks for 132 trunks, pads' access points
     - every pin got a pad
     - 12 min
   * - 2: stacks on M2 to M6
     - 16, 0 violations; farthest reach below M6 beyond a pin 0.187 um
     - 34 min, 16.0 GB
   * - 3: 1,005 taps, their access points
     -
     - 11 min
   * - 4: trunks on M6 and M7 between the taps, merge
     - 213, 27, 19, 7, 7, 0 violations; 1,005 stacks merged
     - 39 min, 16.2 GB

``scripts/rule_report.sh`` on the merged database:

.. code-block:: text

   rule 2, clock trunks: 875 clock nets, 132 trunks, 21507 shapes of which 12052 below M6
     farthest that a shape below M6 reaches beyond a pin of its net, within 0.300 um: 0.187 um
     trunk shapes below M6 away from the net's pins: 0

   rule 3, reserved tracks: 727 on M6, 460 on M7
     shapes on a reserved track: 0

   rule report: clean

.. list-table::
   :header-rows: 1

   * - Trunk step
     - Trunk shapes below M6 away from pins
   * - r09 (no trunk step)
     - 17,182
   * - r10 (trunks routed whole, first)
     - 1,654 (1,660 on r12's final database)
   * - r11, six tries
     - 1,597 to 1,664, or stalled
   * - r13, stacks first
     - 0

What the flow now does
======================

``flow/post_cts.tcl`` moves the trunks' clock cells 0.3 um clear of the M5
straps after the tree's timing repair. In the clock-tree step of the next
run (1,339 s) it moved 283 of the trunks' 873 cells and left none beside a
strap:

.. code-block:: text

   clock cells moved clear of the M5 straps: 283 of 873, still beside one: 0

``scripts/flow_run.sh`` runs the four
sessions as steps ``trunk_stacks``, ``trunk_stack_route``, ``trunk_taps``
and ``trunks``. The next run goes through the clock tree, global routing,
the new trunk step, detailed routing, the ECO and sign-off.

Not yet known: whether the held stacks leave the other nets' routing as
routable as r10's, and whether sign-off's routing check and rule deck pass
the stacks. r12's trunks from the old step failed both at their V1 vias
once the ECO had rewritten them (runs/r12_eco_reroute.rst); the new stacks'
M2 comes from the router's own session, with its minimum-area patches.
