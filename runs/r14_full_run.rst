==================================================
r14: full run with the trunk stacks, to sign-off
==================================================

Run
===

The frozen netlist through the flow of commit 7f43a69 from the clock tree
on (its steps up to detailed routing are those of f3a32ee): the tree with the trunks' clock cells moved clear of the M5 straps,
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
   * - Violations, r14's ECO routing
     - 38,604
     - 10,611
     - 9,789
     - 573
     - 57
     - 7
     - 7
     - 0

It took 6,111 s in all (99 min of routing at 12 threads, 28.5 GB at its
peak), against r12's 84 min. The fixes after it (``flow/eco_fix.tcl``)
restored the 132 trunks' wiring from the routing step and read setup at
-25.0 ps and hold at +7.8 ps. Two rounds of threshold-voltage swaps took
626 cells faster, and the new hold guard took two of them back:

.. code-block:: text

   eco fix: setup round 1, 91 endpoints below 5.0 ps, 621 swaps
   eco fix: setup round 2, 1 endpoints below 5.0 ps, 5 swaps
   eco fix: hold round 1, 2 endpoints below 6.0 ps, 2 swaps taken back
   eco fix: hold round 2, 0 endpoints below 6.0 ps, 0 swaps taken back
   eco fix timing after
   worst slack max 5.2
   worst slack min 6.1

Sign-off
========

``signoff run signoff/mof.toml --record -j 10`` on the final database, with
the rows for routing and DRC taken off ``signoff/pending`` beforehand:

.. list-table::
   :header-rows: 1

   * - Check
     - r14
     - r12b
   * - setup, SS, ``func``
     - +5.3 ps
     - +5.1 ps
   * - hold, worst of both modes
     - +6.1 ps at FF, +11.4 ps at TT, +20.9 ps at SS
     - +0.1 ps at FF, +8.5 ps at TT, +15.0 ps at SS
   * - slew and capacitance
     - none over
     - none over
   * - static IR drop
     - VDD 1.10%, VSS 1.13%
     - VDD 1.04%, VSS 1.13%
   * - LVS, clocks, gate-level simulation (22 of 22), equivalence, power,
       parasitics, corners, bench, mutants, coverage, crossings, constraints
     - pass
     - pass
   * - DRC (46 of 228 windows)
     - M3.S.6: 4 markers
     - M3.S.6 1, M4.S.2 2, M5.S.2 2
   * - routing (the router's own checker on the final layout)
     - 66 markers, each between a trunk and a neighbouring net
     - 145 markers between trunk patches and other nets

The worst path of each mode and corner (``signoff``'s timing reports):

.. code-block:: text

   func  SS setup    +5.3 ps  dec_valid[1] -> buffer.tail[6]$_SDFF_PP0_
   func  SS hold    +20.9 ps  merge.held_slot[735]$_DFF_P_ -> merge.held_slot[747]$_DFF_P_
   func  TT setup  +204.4 ps  dec_valid[1] -> buffer.tail[6]$_SDFF_PP0_
   func  TT hold    +11.4 ps  merge.held_slot[735]$_DFF_P_ -> merge.held_slot[747]$_DFF_P_
   func  FF setup  +309.6 ps  dec_valid[1] -> buffer.unissued[4]$_SDFF_PP0_
   func  FF hold     +6.1 ps  merge.held_slot[796]$_DFF_P_ -> credit.credits[4]$_SDFF_PN0_
   shift SS setup +1039.2 ps  rst_n -> core_reset_sync.first_stage$_DFF_P_
   shift SS hold    +20.9 ps  merge.held_slot[735]$_DFF_P_ -> merge.held_slot[747]$_DFF_P_
   shift TT setup +1062.8 ps  rst_n -> core_reset_sync.first_stage$_DFF_P_
   shift TT hold    +11.4 ps  merge.held_slot[735]$_DFF_P_ -> merge.held_slot[747]$_DFF_P_
   shift FF setup +1074.8 ps  rst_n -> core_reset_sync.first_stage$_DFF_P_
   shift FF hold     +6.1 ps  merge.held_slot[796]$_DFF_P_ -> credit.credits[4]$_SDFF_PN0_

The DRC markers, from ``signoff``'s report:

.. code-block:: text

   fail rule/M3.S.6: 4 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (49.17, 121.42) in mof, (89.38, 38.77) in mof, (113.57, 67.90) in mof and 1 more; stock blocks have none

and the routing check, whose 66 markers each name a trunk and a
neighbouring net:

.. code-block:: text

   fail rules/Corner_Spacing/M3: 12 ... _000998_ and clknet_0_clk at 61.011 58.445 um ...
   fail rules/Corner_Spacing/M4: 32 ... _001286_ and clknet_4_13_0_window.payload_clk at 83.929 103.716 um ...
   fail rules/Corner_Spacing/M5: 2
   fail rules/Lef58EolKeepOut/M2: 3, M4: 9, M5: 3
   fail rules/Lef58SpacingEndOfLine/M4: 3, M5: 1
   fail rules/Metal_Spacing/M4: 1 ... _001018_ and clknet_3_2_0_prefetch.queue_clk at 68.047 36.396 um

Each of the four DRC markers is also a corner-spacing marker of the
routing check at the same place, so the router models the rule and the
markers share one cause. The final DEF has the router's minimum-area
patches on the trunks beside each marker. Written out as DEF, the
databases differ in those patches on clock nets:

.. list-table::
   :header-rows: 1

   * - Database
     - Patches on clock nets
   * - routing step, ``base/5_2_route.odb``
     - 10,442 on 843 nets
   * - ECO's repair, ``eco/5_2_eco.odb`` (only the trunks still wired)
     - 0
   * - ECO's routing, ``eco/5_2_eco_route.odb`` (trunks released)
     - 7,557 on 727 nets

The ECO's repair session writes the trunks as connected paths without
their patches, as r12 found. ``eco_fix`` put them back after the routing,
but the ECO's routing had held the trunks as they stood in the repair's
database, and so routed the other nets beside trunks without patches. The
fix moves the restoring ahead of the hold: ``flow/eco_route.tcl`` now
copies the trunks' wiring from the routing step's database before it holds
them (``flow/trunk_restore.tcl``, shared with ``eco_fix``). In a session on
r14's ``5_2_eco.odb`` the trunks held 0 patches before the copy and 2,995
after, in 17,238 special wiring shapes. The ECO's repair stays as it is, so
the next run starts at the ECO's routing.

The project's scripts on the final database:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``scripts/clock_tree_report.sh``
     - passes: insertion and skew 327.5 and 62.4 ps at SS, 248.3 and 50.7
       ps at TT, 206.0 and 45.3 ps at FF; mean arrival 289.4, 216.5 and
       177.2 ps
   * - ``scripts/rule_report.sh``
     - clean: no trunk shape below M6 away from a pin (farthest 0.187 um
       beyond a pin), no cell without a free site beside it, no shape on a
       reserved track
   * - ``scripts/scan_shift.sh``
     - passes: eight chains of 1,164 or 1,165 flip-flops, spread 0.09%
   * - ``scripts/reset_xcheck.sh``, ``scripts/throughput_depths.sh 12 20``
     - pass
   * - ``scripts/vt_mix.sh``
     - passes: SLVT 11.0% of 72,615 cells; core utilization 57.1%
   * - ``scripts/handoff_views.sh``, ``scripts/pin_order.sh --check``
     - all views written; the pin order file agrees with the final database

With the two rows of ``signoff/pending`` brought to these results,
``signoff run signoff/mof.toml --only routing,drc`` on the same database
gave both as OPEN:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 1034 s
   OPEN  routing      5 of 14 items passed, 1489 s

Not run: DRC on the other 182 windows (``signoff`` draws 46), and the ECO
again with the trunks' wiring restored before the hold.
