==================================================
r14: full run with the trunk stacks, to sign-off
==================================================

Run
===

The frozen netlist through the flow of commit c3ff258 from the clock tree
on: the tree with the trunks' clock cells moved clear of the M5 straps,
global routing, the new trunk step of r13 (stacks first), detailed routing
around the held trunks with their patches, the ECO with the hold margin
and the fixes after it, finishing, and the whole ``signoff`` run with the
project's scripts. Synthesis, floorplan and placement are r10's, unchanged.
Flow steps ran at 8 threads and detailed routing at 12, alone except for
light scripts.

Clock tree and global route
===========================

The clock-tree step (1,339 s) moved 283 of the trunks' 873 clock cells
0.3 um clear of the M5 straps, and left none beside one. Global routing
took 2,422 s, of which 1,422 s were timing repair (249 hold buffers, 14
setup buffers, 432 cells resized). It ended without overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              502520        249564           49.66%             0 /  0 /  0
   M3              700027        443950           63.42%             0 /  0 /  0
   M4              535939        166495           31.07%             0 /  0 /  0
   M5              534194        254626           47.67%             0 /  0 /  0
   M6              359027         64876           18.07%             0 /  0 /  0
   M7              369899        108962           29.46%             0 /  0 /  0
   Total          3001606       1288473           42.93%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 897903 um

.. image:: r14_congestion.png
   :width: 60%

Global-route congestion of r14 (``scripts/congestion_picture.sh`` on
``5_1_grt.odb``), the database that the trunk step and detailed routing
start from. The middle rows east of the macro columns carry the most.

Trunk step
==========

.. list-table::
   :header-rows: 1

   * - Session
     - Result
     - Time at 8 threads
   * - 1: stacks and the pads' access points
     - 1,005 stacks for 132 trunks
     - 505 s
   * - 2: stacks on M2 to M6
     - 10, 0 violations
     - 1,370 s
   * - 3: taps and their access points
     -
     - 447 s
   * - 4: trunks on M6 and M7 between the taps, merge
     - 242, 25, 14, 5, 5, 0 violations; 1,005 stacks merged
     - 1,324 s

``scripts/rule_report.sh`` on ``5_2_trunks.odb``:

.. code-block:: text

   rule 2, clock trunks: 875 clock nets, 132 trunks, 21566 shapes of which 12052 below M6
     farthest that a shape below M6 reaches beyond a pin of its net, within 0.300 um: 0.187 um
     trunk shapes below M6 away from the net's pins: 0
   rule 3, reserved tracks: 727 on M6, 460 on M7
     shapes on a reserved track: 0
   rule report: clean

Detailed routing
================

The other nets were routed around the held trunks, which now carry the
router's minimum-area patches from the trunk step. The router ran to its
own end in eight iterations, 5,450 s at 12 threads, 28.6 GB at its peak:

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
   * - Violations, r14
     - 38,144
     - 10,285
     - 9,347
     - 434
     - 30
     - 5
     - 5
     - 0
   * - Violations, r12's ECO routing
     - 39,184
     - 10,845
     - 9,497
     - 405
     - 21
     - 5
     - 5
     - 0

No antenna violation was left. The routed block has 749,823 um of wire and
976,273 vias, at 57% utilization. The ECO read setup at -58.9 ps and hold
at -0.1 ps on its own extraction of this database (r10's routed block:
-33.7 ps and +1.6 ps).

ECO
===

The ECO's repair now keeps the hold margin of 10 ps. On its own extraction
of the routed block it repaired 190 setup endpoints (-58.9 ps to +0.113
ps, 203 cells resized, one cloned) and inserted 404 hold buffers for 382
endpoints below the margin, and 1,419 nets changed. Every net but the
trunks was then routed again around the held trunks.
