==================================================
r10: trunks first, channels in the macro columns
==================================================

Run
===

The frozen netlist (RTL commit 9679dfb; the refill change of commit
c939e0e leaves depth 16 equivalent) with the flow of commits 1e02f67 to
d4e3163, at 8 threads, through placement, the clock tree and global
routing, and the trunk step of commit 957f6c6. Detailed routing to its end
is left for a session of its own. Several trials
on r09's databases, listed under Trials, decided the changes.

Changes against r09
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason
   * - the macros of a column stand 2 um apart (``flow/macros.tcl``)
     - r09's global routing overflowed only over the columns, in the
       gcells where the M5 straps cross them (x 7.4 um and 39.9 um). Over a
       macro only M6 crosses the column, and the power stacks take M6
       tracks there. The seven channels of a column carry M2 and M4 across,
       about 670 tracks a column.
   * - no dummy loads in the tree (``-dont_use_dummy_load``)
     - The 665 dummy loads of r09 sat on 611 leaf nets, which then counted
       as trunks. Without them a leaf net drives registers only: 132 trunk
       nets instead of 755, and no net that drives both.
   * - trunks routed first and held (``flow/trunks.tcl``,
       ``flow/route_trunks.tcl``, ``flow/detail_route.tcl``)
     - The detailed router treats the global router's clock layers as
       advice and left 17,182 trunk shapes below M6 in r09. The trunks now
       get global routes on M6 and M7 alone and are routed in detail with
       every other net set aside, then held as special wiring while the
       rest is routed.
   * - the router runs to its own end
     - r09 stopped it after three iterations.
   * - placement density 0.70 again
     - 0.65 left the first routing iteration as it was and cost 60 ps.
   * - post-route ECO stage (``flow/eco.tcl``, flow variant ``eco``)
     - setup, hold, slew and capacitance repair on extracted parasitics,
       then incremental routing with the trunks held.
   * - macro straps of 0.408 um, M8 over the macros (``flow/pdn.tcl``,
       ``flow/pdn_post.tcl``)
     - static drop at the macros (r09: VDD 4.23%, VSS 3.26%).
   * - scan ports on their chain's clock, clocks synchronous in shift
     - r09's shift setup at ``scan_in[6]`` (-4.27 ns) and the missing
       mission-mode budget of the scan ports.

Placement and clock tree
========================

.. list-table::
   :header-rows: 1

   * - Figure
     - r09
     - r10
   * - placed instances
     - 65,833
     - 65,621
   * - placed WNS at SS after ``repair_design``
     - -82.9 ps (density 0.65)
     - -5.5 ps, 4 endpoints (density 0.70)
   * - trunk nets, leaf nets
     - 755, 166 (611 leaves with a dummy load)
     - 132, 743
   * - insertion and skew at SS, placement estimate
     - 213.7 ps
     - 212.1 ps, 47.3 ps (TT 161.3 and 36.1, FF 132.4 and 29.8)
   * - setup after the tree's repair
     - +0.15 ps
     - +1.0 ps (438 endpoints repaired)
   * - hold buffers after the tree
     - 5,411
     - 5,228 (+3.4% area)

The floorplan check passes on the placed database: 53.9% of the core with
taps and macros, SLVT 9.5%, 0 of the 727 M6 and 460 M7 reserved tracks
without an obstruction. The new grid has 8,208 stacks on VDD and 7,860 on
VSS from M5 to M8.

Global routing
==============

The derating is r09's (M2 to M5 0.25, M6 and M7 0.10). With the channels
the overflow left after each five rip-up iterations fell much faster than
in r09, and the overflowing gcells were again all over the columns:

.. list-table::
   :header-rows: 1

   * - Overflowing gcells after
     - 5
     - 10
     - 20
     - 30
     - 60
   * - r09, no channels
     - 256
     - 91
     - 24
     - 2
     - none after about 33
   * - r10, channels
     - 77
     - 1
     - none
     -
     -
   * - r10, channels, M2 and M3 derated a further 20% east of x = 50 um
     - 94
     - 5
     - 4
     - stopped
     -
   * - r09's placement, no channels, M2 and M3 derated as in the row above
     - 299
     - 111
     - 62
     - 54
     - 16 (GRT-0116)

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              502520        251409           50.03%             0 /  0 /  0
   M3              700027        447258           63.89%             0 /  0 /  0
   M4              535939        169515           31.63%             0 /  0 /  0
   M5              534194        256784           48.07%             0 /  0 /  0
   M6              359027         60609           16.88%             0 /  0 /  0
   M7              369899        103582           28.00%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 900603 um
   Took 290 seconds: global_route ... -congestion_iterations 60

.. image:: r10_congestion.png
   :width: 60%

Global-route congestion of r10 (``scripts/congestion_picture.sh`` on
``5_1_grt.odb``), the database that detailed routing starts from. The
channels show as breaks in the west column. The rows between y = 50 um and
140 um carry the most, and the north and south ends are light, because a
density of 0.70 packs the middle of the core.

Global routing itself took 290 s against r09's two hours. M3 carries 63.9%
of its derated capacity and M2 50.0% (r09: 70.8% and 54.2%). The heavier
derating of M2 and M3 east of the pair check, where nine in ten of r09's
router violations lay, still left overflow over the columns, so the flow
keeps r09's derating.

Repair on global-route parasitics left setup at -33.5 ps on 26 endpoints,
all from ``scan_en`` into the ``SE`` pins of ``pclk`` flip-flops. The
flow's own constraints leave ``scan_en`` free and time it on ``clk``, and
the bound between the clocks then applies; in both sign-off modes
``scan_en`` is held by case analysis, so these paths do not exist there.
Hold repair added 474 buffers and ended at +10.0 ps. The step took 2,645 s
(r09: about two hours).

.. code-block:: text

   [INFO RSZ-0094] Found 314 endpoints with setup violations.
       final |  3 |  828 |  0 |  1 |  1 | +0.0% | -33.490 | ... |  26 | csr.held_wdata\[3\]$_SDFFE_PN0P_/SE
   [INFO RSZ-0032] Inserted 474 hold buffers.

Trials on r09's databases
=========================

Detailed routing to its own end. The router was started again on r09's
routed database (``5_2_route.odb``) with no end iteration, at 10 threads
beside other jobs. It did not continue from r09's wires: it began a full
first iteration, reached 20% after 11 minutes with 21.9 GB, and was
stopped at 26 GB so that the machine could take the other runs. No figure
after the third iteration exists yet.

Trunks alone. ``route_trunks_first`` on r09's global-route database (755
trunks, with r09's dummy loads) set 77,433 nets aside, routed the trunks
globally on M6 and M7 in 10 s (24,682 um, no overflow) and started the
detailed router on them alone. Its first iteration left 2,281 violations
and the second was down to 1,593 at 40% when the trial was stopped. The
router's memory reached 14.7 GB at 4 threads for the trunks alone, which
is why the trunks now have a session of their own. The 909,814 guides of
the nets set aside came back identical (sorted and hashed before and
after).

The ECO stage. ``flow/eco.tcl`` on r09's routed database, at 6 threads:

.. list-table::
   :header-rows: 1

   * - Figure at SS (setup) and FF (hold)
     - before
     - after repair, on estimated parasitics for the changed nets
   * - setup WNS
     - -123.6 ps
     - +0.006 ps
   * - setup endpoints repaired
     - 366
     - 0 left
   * - hold WNS
     - -19.0 ps
     - +0.121 ps (11 hold buffers)
   * - slew and capacitance
     - 34 slew and 1 capacitance violation found by ``repair_design``
     - 19 buffers, 1 resize

.. code-block:: text

   [INFO RSZ-0051] Resized 198 instances: 58 up, 0 up match, 0 down, 140 VT
   [INFO RSZ-0043] Swapped pins on 51 instances.
   [INFO RSZ-0049] Cloned 4 instances.
   [INFO RSZ-0032] Inserted 11 hold buffers.
   Took 1632 seconds: repair_timing -repair_tns 100 -verbose
   eco: 34 cells added, 690 nets to route again

The before figures equal ``signoff``'s for setup (-123.6 ps) and are
0.7 ps off for hold (-18.3 ps). The first try stopped on its own check,
because a resized flip-flop sat on a leaf net that r09's dummy loads made
a trunk; the second try held only the trunks that drive clock cells. Its
detailed routing started a full first iteration and needed 30 GB at a
fifth of it, at 6 threads, so it was stopped. The slack after routing is
therefore not known, and on r10 the ECO must run alone on the machine.

Trunks alone (r10)
==================

The trunk step (``scripts/flow_run.sh trunks``, 1,130 s at 8 threads) set
73,613 nets aside, routed the 132 trunks globally on M6 and M7 (7,435 um)
and in detail. The router went from 156 violations to 16, 6 and none in
four iterations, and put 6,181 of its 6,542 um on M6 and M7 (M2 30 um,
M3 95 um, M4 179 um, M5 54 um). Its first try stopped after routing with
``DRT-0300 Preferred access point is not found``: the router computed
access points again and found none for the pins of the nets set aside.
With ``-no_pin_access`` it takes the access points that global routing's
pin access left in the database, and the main routing step does the same.

The rule report on the trunk database (``5_2_trunks.odb``), where only the
trunks are routed:

.. code-block:: text

   rule 2, clock trunks: 875 clock nets, 132 trunks, 18283 shapes of which 12295 below M6
     farthest that a shape below M6 reaches beyond a pin of its net, within 0.300 um: 0.300 um
     trunk shapes below M6 away from the net's pins: 1654
     clknet_0_buffer.capture_clk: M3 wire (34.380 123.336) (34.398 123.717)
   rule 3, reserved tracks: 727 on M6, 460 on M7
     shapes on a reserved track: 0

The trunk shapes below M6 away from the pins fell from 17,182 (r09) to
1,654. Those left are the router's jogs on M2 to M5 in the stack from a
pin up to M6, 0.3 um to about 0.6 um long, beside the clock cells' pins:
the global router's guides for a pin cover its whole gcell (0.57 um) on
every layer below M6. Rule 2 still fails.

First iteration of detailed routing (trial)
===========================================

``flow/detail_route.tcl`` was run once on ``5_2_trunks.odb`` with the
router stopped after its first iteration, in a scratch variant at 8
threads, to try the step before the full run: the trunks were held, the
router ran and wrote its result without ``DRT-0300``, and the trunks came
back with the same 18,283 shapes (rule report on the result: 1,654 trunk
shapes below M6 away from pins, no shape on a reserved track, padding
clean).

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 38268.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Metal Spacing      243    988      0   2014      0    246      0     72      0     71      0      1
   Short                0   3364    159   1551     33    324     19    376      1    188      1     11
   eolKeepOut           0  13185      0   2483      0   1093      0     90      0    219      0      6
   Total wire length = 751557 um.

.. list-table::
   :header-rows: 1

   * - After the first iteration
     - r08
     - r09
     - r10
   * - violations
     - 41,640
     - 40,448
     - 38,268
   * - wire
     -
     - 853.8 mm
     - 751.6 mm
   * - time at 8 threads, memory
     -
     - 34 min, 26 GB
     - 28 min, 25 GB

The first iteration is hardly better than r09's, and its mix is the same:
end-of-line keep-out on M2 (13,185) around the cell pins leads. The global
routing's lower load on M2 and M3 does not show in it. Whether the later
iterations converge is what the full run must show; r09's second and third
iterations brought 40,448 down to 9,205 and 8,441. The full run of the
step (``scripts/flow_run.sh route``), started at the end of the session,
repeated the 38,268 of the first iteration exactly and left 10,550 after
its second (r09: 9,205) before the session ended and stopped it, so the
channels and the lower global-route load have not reduced the router's
violations so far. Started again at the beginning of the next session, the
run gave 38,268 after the first iteration once more, and was stopped in
its second for the trunk change of run r11 (``runs/r11_trunk_stacks.rst``),
which changes the database that detailed routing starts from. With the
trunk step back to r10's (commit ace066b), the step was started once more
at 12 threads: 38,268 after the first iteration again, in 25.7 minutes and
26 GB at its peak (28 minutes at 8 threads), so the result does not depend
on the thread count. Its second iteration left 10,550 again, in 36
minutes. The router's marker list after it (``5_route_drc.rpt-1.rpt``)
has r09's pattern: end-of-line keep-out on M2 (3,582) leads, then spacing
and end-of-line rules on M3 and M4, and 83% of the markers lie east of
x = 60 um, in the merge and window logic, between y = 40 and 140 um.

.. list-table::
   :header-rows: 1

   * - x (um)
     - 0-60
     - 60-70
     - 70-80
     - 80-90
     - 90-100
     - 100-110
     - 110-118
   * - markers after the second iteration
     - 1,780
     - 1,472
     - 1,566
     - 1,881
     - 2,225
     - 1,575
     - 51

The run then went on to the router's own end, with no violation left
after its ninth iteration, in 96 minutes at 12 threads and 28.4 GB at its
peak (``flow: detail_route took 5753 s`` with loading and writing), and no
antenna violation:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 535.
   [INFO DRT-0199]   Number of violations = 22.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   trunks released: 132
   [INFO ANT-0002] Found 0 net violations.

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
   * - Violations, r10 (12 threads, commit ace066b)
     - 38,268
     - 10,550
     - 9,133
     - 535
     - 22
     - 2
     - 1
     - 1
     - 0
   * - Violations, r09 (stopped by the flow)
     - 40,448
     - 9,205
     - 8,441
     -
     -
     -
     -
     -
     -

So r09's routing was stopped one iteration before the drop: the fourth
iteration, the first with the router's own rip-up schedule past r09's
limit, took the count from 9,133 to 535. The rule report on the routed
database (``5_2_route.odb``) gives padding clean, no shape on a reserved
track among 55,510 signal shapes on M6 and M7, and the trunks' 1,654
shapes below M6 away from their pins, unchanged from the trunk step.

On the routed database the clock tree report (``scripts/clock_tree_report.sh``,
parasitics extracted from the routing) passes at every corner, where r09's
routed tree failed at SS:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion (ps)
     - Skew (ps)
     - r09 routed
   * - SS
     - 331.4
     - 69.9
     - 373.3, 101.0
   * - TT
     - 252.0
     - 57.8
     - 290.7, 89.2
   * - FF
     - 209.6
     - 52.0
     - 245.3, 82.1

.. code-block:: text

   SS: insertion 331.4 ps (limit 350), skew 69.9 ps (limit 80)
   SS: late arrival at the macro clock pins min 311.1 max 331.4 ps

The latest sinks are the macros' clock pins.

The ECO stage's repair session (``flow/eco.tcl``, flow variant ``eco``) read
the extracted routing and repaired it in 531 seconds of ``repair_timing``.
Its figures after the repair are on the parasitics of the unchanged wires
and estimates for the 256 nets it tore up; they need the ECO's routing and
the sign-off run to stand:

.. list-table::
   :header-rows: 1

   * - ``func``, flow constraints
     - Before the ECO (extracted)
     - After the repair (not routed)
   * - setup WNS
     - -33.7 ps, 116 endpoints
     - +0.191 ps
   * - setup TNS
     - -1.232 ns
     - 0
   * - hold WNS
     - +1.6 ps
     - no violation
   * - slew, capacitance
     - 1 pin each
     - repaired with 2 buffers

.. code-block:: text

   final |       0 |      82 |        0 |      8 |     1 |    +0.0% |    0.191 |    -5096.3 |        0.0 |      0 | window.entry_live\[15\]$_SDFF_PP0_/D
   eco: 10 cells added, 256 nets to route again

The ECO's routing session (``flow/eco_route.tcl``: pin access for every
cell, the trunks held, ``detailed_route``) did not work as meant. Half way
through its first iteration, 17.6 minutes in and at 30.7 GB, the router
counted 1,595,326 violations, where the routed database had none and only
256 nets had been torn up, so it treats most of the existing wiring as in
conflict. It was stopped. The likely suspects are the access points that
``pin_access`` computes again for cells whose pins are already routed, and
the held trunks beside their own detached wires; neither was checked.

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 50% with 1595326 violations.
       elapsed time = 00:17:37, memory = 30677.70 (MB).

The markers of the second iteration were read for where they lie before
the end was known. Neither cell density nor pin count explains the split. Read from r10's
global-route database in 10 um columns, the standard cells cover 48% to
64% of each column from x = 50 um to 110 um, and 50% to 55% from 10 um to
30 um beside the macros, with about 43,000 pins a column on both sides.
The west columns, with as many pins, hold about 400 markers each and the
east ones 1,500 to 2,200, which points at the wiring demand of the crossbar
and the selection logic on M2 and M3 in the east; the router cleared it in
its later iterations.

What failed or went unchecked
=============================

- Detailed routing of r10 ran to its end without violations (above); the
  routed timing, IR drop, DRC and LVS of r10 are not measured, and the ECO
  and the final database had not finished when this was written.
- The ECO stage has not run to its end on any database.
- The macro straps' drop figures (1.27% and 1.22%) come from a trial on
  r09's placement and power with the grid rebuilt, not from ``signoff``.
