==========================================
r09: lower placement density, global route
==========================================

Run
===

The frozen RTL (commit 9679dfb) with ``PLACE_DENSITY`` lowered from 0.70 to
0.65 in ``flow/place.mk``, through placement, the clock tree and global
routing at 8 threads. Global routing was tried with four settings of the
layer derating (``flow/pre_grt.tcl``), on this placement and on r08's, at 5
or 8 threads side by side.

Placement and clock tree
========================

With the global placer's padding the movable cells fill 61.9% of the free
core area. At a target of 0.70, which timing-driven placement raised to
0.76, r08 packed the middle of the core and left its edges half empty. At
0.65 (raised to 0.71) the rows fill more evenly, and the wires get longer:

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - r08 (0.70)
     - r09 (0.65)
   * - placed WNS after ``repair_design``
     - -22.8 ps
     - -82.9 ps
   * - placed TNS, violating endpoints
     - -0.1 ns, 11
     - -11.5 ns, 512
   * - setup WNS after the tree, before and after repair
     - -49.5 ps, +0.45 ps
     - -139.2 ps, +0.15 ps
   * - hold endpoints after the tree, area of hold buffers
     - 2,841, +3.5%
     - 3,077, +3.4%
   * - tree step
     - 1,474 s
     - 1,777 s

The worst placed path runs, as in r07 and r08, from the buffer's group age
bits through the selection walk into ``window.entry_live``.

Global routing
==============

Every overflow that was left lies in the two gcell columns over the macro
pins (x 7.4 um and 39.9 um), where M1 to M4 are macro obstruction and only
M6 crosses. The decode bus crosses column 0 and the capture outputs cross
column 1 there, on about 95% of the free M6 tracks (r08), so the outcome
depends on the rip-up order more than on the derating of the other layers.

.. list-table::
   :header-rows: 1

   * - Derating (share of each layer withheld)
     - Placement
     - Overflowing gcells
   * - M2 0.50, M3 0.40, M4 and M5 0.25, M6 and M7 0.10
     - r08
     - 196 after 20 rip-up iterations, stopped
   * - M2 and M3 0.35, the rest as above
     - r08, r09
     - 77 after 35, 100 after 25, stopped
   * - as above away from the macros, 0.25 within 3 um of the columns
     - r08, r09
     - 78 after 40, 92 after 50, stopped
   * - 0.05 everywhere, the derating above set by region away from the macros
     - r08, r09
     - 877 after 5, 200 after 10, stopped
   * - r08's: M2 to M5 0.25, M6 and M7 0.10
     - r09
     - none after about 33 iterations

The region adjustments withheld more than was asked (28% of M6 in all,
against about 10%), so the fourth row says little. The run goes on with
r08's derating and 60 rip-up iterations allowed instead of 30
(``GLOBAL_ROUTE_ARGS`` in ``flow/pre_grt.tcl``).

.. code-block:: text

   M2              502240        271970           54.15%             0 /  0 /  0
   M3              698003        493811           70.75%             0 /  0 /  0
   M4              535915        186590           34.82%             0 /  0 /  0
   M5              534765        302898           56.64%             0 /  0 /  0
   M6              358463         62376           17.40%             0 /  0 /  0
   M7              370391        123786           33.42%             0 /  0 /  0
   Total          2999777       1441431           48.05%             0 /  0 /  0

Global routing with repair took 2 h 8 min (``repair_timing`` on the worst
tenth of the setup endpoints reached -39.1 ps, and hold repair at a 10 ps
margin ended at +10.0 ps with 2.5% more area).

Detailed routing
================

The router ran at 8 threads from the global route above. The density made
almost no difference to it:

.. list-table::
   :header-rows: 1

   * - Violations after iteration
     - r08 (0.70)
     - r09 (0.65)
   * - 1
     - 41,640
     - 40,448
   * - 2
     - 11,209
     - 9,205

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   EOL                  0    695      0    242      0     95      0     18      0      0      0
   Metal Spacing      202    181      0   1200      0    117      0     17      0      7      0
   Short                0    548     19    565      1    145      2      6      0    155      0
   eolKeepOut           0   3078      0    758      0    464      0     75      0      0      0

The third iteration left 8,441. Each iteration took 34 to 46 minutes at
about 25 GB. The violations lie on
M2 to M4 around the cell pins as before, so the rows' density is not their
main cause. Global routing put 854 mm of wire into a 22,000 um2 die and
loaded M3 to 71% and M2 to 54% of their derated capacity: the wiring of the
window and the crossbar comes close to what the 48% floorplan carries below
M5. ``DETAILED_ROUTE_END_ITERATION`` counts from 0, so the setting of 2
in ``flow/cts.mk`` lets the router run a third iteration.

Routed block and sign-off
=========================

Fill, the final report and the GDS took 7.5 minutes. The whole ``signoff``
run (``signoff run signoff/mof.toml --record -j 12``) on that database and
the project's scripts gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - setup, ``func``, SS
     - -123.6 ps, 299 of 20,299 endpoints, -5.50 ns in all, from
       ``buffer.capture_uop`` through the selection walk to ``window.entry_live``
   * - hold, FF and TT, both modes
     - -18.3 ps (FF), 12 endpoints, all from the decode inputs to
       ``buffer.input_lane``; scan shift paths meet hold at FF
   * - setup, ``shift``
     - -4.27 ns at one endpoint: ``scan_in[6]``, timed against ``clk`` at
       half the period, enters a ``pclk`` flip-flop under the core-period
       bound between the clocks
   * - slew and capacitance
     - 193 pins over 0.32 ns at SS (worst 0.581 ns), one output at 29.5 fF
       against 23.0 fF
   * - static IR drop
     - VDD 4.23%, VSS 3.26% (limit 2%), worst at the macros of column 0 and 1
   * - LVS (traced)
     - 489 shorts, from the router's unresolved shorts
   * - DRC beyond a stock block
     - eight rules on M4 to V6 (M4.AUX.3, M4.S.1, M4.S.2, M5.S.2, V3.S.2,
       V4, V5 and V6 spacing), on 46 of 228 windows
   * - clock tree (``scripts/clock_tree_report.sh``)
     - insertion 373.3, 290.7, 245.3 ps and skew 101.0, 89.2, 82.1 ps at
       SS, TT, FF: over 350 ps and 80 ps
   * - rule report
     - padding and reserved tracks clean; 17,182 trunk shapes on M2 to M5
       away from pins
   * - Vt mix, utilization
     - SLVT 11.6% of 77,307 instances; 59.0% of the core with macros
   * - scan shift on the routed netlist, reset simulation
     - pass
   * - gate-level runs, equivalence, crossings, power
     - pass (20 of 20 runs)

The routed clock is 160 ps later than the placement estimate of r08
(213.7 ps at SS). The clock wire model of ``flow/pre_cts.tcl`` underrates the
routed trunks, whose detours on M4 and M5 also break the trunk rule: the
router left the M6 and M7 guides of 755 trunk nets in 17,182 places.

Worst paths, from ``signoff``'s timing reports:

.. code-block:: text

   == func SS setup: worst slack -123.6 ps
   Startpoint: buffer.capture_uop[1][190]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: window.entry_live[2]$_SDFF_PP0_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
     ...
                                          -1.4457   data arrival time
   -------------------------------------------------------------------------------------
                                          -0.1236   slack (VIOLATED)

   == func SS hold: worst slack 10.3 ps
   Startpoint: dec_uop[440] (input port clocked by clk)
   Endpoint: buffer.input_lane[4][72]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

     ...
                                          -0.3650   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0103   slack (MET)

   == func TT setup: worst slack 124.2 ps
   Startpoint: buffer.input_base[1]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: buffer.bank_g[1].half0.macro
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
     ...
                                          -1.1249   data arrival time
   -------------------------------------------------------------------------------------
                                           0.1242   slack (MET)

   == func TT hold: worst slack -7.4 ps
   Startpoint: dec_uop[440] (input port clocked by clk)
   Endpoint: buffer.input_lane[4][72]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

     ...
                                          -0.2666   data arrival time
   -------------------------------------------------------------------------------------
                                          -0.0074   slack (VIOLATED)

   == func FF setup: worst slack 248.1 ps
   Startpoint: buffer.input_base[1]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: buffer.bank_g[1].half0.macro
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
     ...
                                          -0.9598   data arrival time
   -------------------------------------------------------------------------------------
                                           0.2481   slack (MET)

   == func FF hold: worst slack -18.3 ps
   Startpoint: dec_uop[440] (input port clocked by clk)
   Endpoint: buffer.input_lane[4][72]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

     ...
                                          -0.2122   data arrival time
   -------------------------------------------------------------------------------------
                                          -0.0183   slack (VIOLATED)

   == shift SS setup: worst slack -4266.7 ps
   Startpoint: scan_in[6] (input port clocked by clk)
   Endpoint: csr.apb_prdata[15]$_SDFFE_PN0P_
             (rising edge-triggered flip-flop clocked by pclk)
   Path Group: path delay
   Path Type: max

     ...
                                          -5.3513   data arrival time
   -------------------------------------------------------------------------------------
                                          -4.2667   slack (VIOLATED)

   == shift SS hold: worst slack 10.3 ps
   Startpoint: dec_uop[440] (input port clocked by clk)
   Endpoint: buffer.input_lane[4][72]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

     ...
                                          -0.3650   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0103   slack (MET)

   == shift TT setup: worst slack -4167.6 ps
   Startpoint: scan_in[6] (input port clocked by clk)
   Endpoint: csr.apb_prdata[15]$_SDFFE_PN0P_
             (rising edge-triggered flip-flop clocked by pclk)
   Path Group: path delay
   Path Type: max

     ...
                                          -5.2615   data arrival time
   -------------------------------------------------------------------------------------
                                          -4.1676   slack (VIOLATED)

   == shift TT hold: worst slack -7.4 ps
   Startpoint: dec_uop[440] (input port clocked by clk)
   Endpoint: buffer.input_lane[4][72]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

     ...
                                          -0.2666   data arrival time
   -------------------------------------------------------------------------------------
                                          -0.0074   slack (VIOLATED)

   == shift FF setup: worst slack -4114.9 ps
   Startpoint: scan_in[6] (input port clocked by clk)
   Endpoint: csr.apb_prdata[15]$_SDFFE_PN0P_
             (rising edge-triggered flip-flop clocked by pclk)
   Path Group: path delay
   Path Type: max

     ...
                                          -5.2134   data arrival time
   -------------------------------------------------------------------------------------
                                          -4.1149   slack (VIOLATED)

   == shift FF hold: worst slack -18.3 ps
   Startpoint: dec_uop[440] (input port clocked by clk)
   Endpoint: buffer.input_lane[4][72]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

     ...
                                          -0.2122   data arrival time
   -------------------------------------------------------------------------------------
                                          -0.0183   slack (VIOLATED)

What failed or went unchecked
=============================

- ``scripts/rule_report.sh`` crashed OpenROAD (heap corruption) on the
  routed database while it made and deleted a wire iterator for each net;
  it now makes them once, and the figures above come from that version. Its
  bad copies (``tests/cases/rule_report_faults.sh``) were made from this
  database, and each failed its own rule on top of the 17,182 trunk
  shapes: the padding copy rule 1 (one cell), the trunk copy rule 2 (17,183)
  and the track copy rule 3 (two shapes).
- The post-route timing ECO is not part of the flow yet.
- The lower density cost 60 ps of placed slack, which the tree's repair
  recovered. M3 is loaded more than in r08 (70.8% against 66.2%).
- The M6 budget over the macro columns is the floorplan's limit. Global
  routing converged with r08's derating on both placements, after 28 and
  about 33 rip-up iterations, and with none of the other settings. No
  setting of the other layers removed the overflow at the pins.

Cells added after placement
===========================

We counted the instances of r09's placed, clock-tree, global-route and
final databases by the name prefix that each tool gives its cells
(``clkbuf``, ``clkload``, ``delaybuf``, ``hold``, ``rebuffer``, ``clone``,
``wire``, ``load_slew``, ``scan_*``, ``macro_clock_buffer``) and by
master, reading them with OpenROAD's database API. Fill, decap, tap cells
and the sixteen macros are not counted. Every cell of the final database
carries one of these prefixes or was already in the placed database, and
detailed routing and fill add none.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Cells
     - Placed
     - Routed
     - Added by
   * - synthesized logic, flip-flops, clock gates and ties
     - 55,760
     - 55,752
     - synthesis, less eight ties that the scan output buffers replace
   * - port buffers (``input``, ``output``)
     - 1,800
     - 1,800
     - placement
   * - placement repair buffers (``place``, ``wire``, ``load_slew``)
     - 8,273
     - 8,260
     - timing-driven placement, 13 of them removed by later setup repair
   * - clock tree buffers (``clkbuf*``, ``delaybuf``), BUFx12 SLVT
     -
     - 896
     - clock tree
   * - macro clock leaves (``macro_clock_buffer``)
     -
     - 16
     - clock tree script, one beside each macro
   * - dummy loads (``clkload``), INVx1 to INVx8, CKINVDC, BUFx12
     -
     - 665
     - clock tree
   * - hold buffers (``hold``), BUFx2
     -
     - 9,533
     - 5,411 after the tree, 4,122 at global route
   * - setup repair (``rebuffer``, ``clone``)
     -
     - 87
     - 22 after the tree, 65 at global route
   * - slew, capacitance and long wires (``wire``, ``load_slew``)
     -
     - 281
     - global route
   * - scan port buffers and lockup latch
     -
     - 17
     - scan stitching
   * - total
     - 65,833
     - 77,307
     -

The hold buffers are 695 um2 of the 1,046 um2 added, and they follow the
paths below. A buffer counts on the path whose ends it lies between,
through any other buffers.

.. list-table::
   :header-rows: 1

   * - Hold buffers on
     - After the tree
     - Global route
     - Routed
   * - decode inputs to the input register
     - 2,599
     - 2,733
     - 5,332
   * - scan shift paths (``SI`` pins)
     - 2,350
     - 1,355
     - 3,705
   * - flip-flop to flip-flop, functional
     - 339
     - 24
     - 363
   * - macro inputs
     - 71
     - 0
     - 71
   * - other input ports (``scan_in``, APB, ``ren_credit``)
     - 52
     - 10
     - 62
   * - total
     - 5,411
     - 4,122
     - 9,533

The decode link's minimum input delay is 0 ps against the mean clock
arrival at the registers, so every one of its 744 bits is delayed. After
the tree most bits had three or four hold buffers, and after global route
seven or eight. The routed block still misses hold at FF by 18.3 ps on 12
of them. Global route put most of its hold buffers (2,478 of 4,122) in
front of those placed after the tree, lengthening their chains.

The tree builder added 665 dummy loads (``CTS-0207 Dummy loads
inserted``), inverters and buffers with open outputs that even out the
leaf loads. Each sits on a leaf net, and 611 leaf nets that otherwise drive
only sequential cells count as trunks under the first added rule because
of them. They are 611 of the 755
trunk nets that the rule report holds to M6 and M7. The clock tree was not
run again without them.

.. code-block:: text

   [INFO RSZ-0026] Removed 7208 buffers.
   [INFO RSZ-0027] Inserted 799 BUFx2_ASAP7_75t_L input buffers.
   [INFO RSZ-0028] Inserted 1003 BUFx2_ASAP7_75t_L output buffers.
   [INFO CTS-0036]  inserted 6 delay buffers
   [INFO RSZ-0032] Inserted 5411 hold buffers.
   [INFO RSZ-0038] Inserted 289 buffers in 170 nets.
   [INFO RSZ-0032] Inserted 745 hold buffers.

The last line, from global route, disagrees with its database. Detailed
placement counted 73,136 cells after the slew repair and 77,307 after the
timing repair, whose setup part added 49, so the hold part added 4,122
buffers. We take the database's figure and did not find why the message
says 745. Two of the 799 input buffers are gone by the end of placement.

Size by unit
============

The frozen RTL was synthesized again with the flow's settings and every
module kept (``SYNTH_HIERARCHICAL`` 1, ``SYNTH_MINIMUM_KEEP_SIZE`` 0), in
a scratch copy at one thread. The units add up to 69,321 standard cells
with 7,136 synthesis buffers, 9,314 flip-flops and 8,535.1 um2, against the
flat run's 62,960 cells, 7,208 buffers, 9,314 flip-flops and 8,329.3 um2.
The flat run uses 3,584 inverters and the units 8,680. The table by unit is
in the implementation plan (section Sizes, Cell count). A second run with
the platform's own keep size (1,000 gates) folds the small modules into
their parents and gives 69,157 standard cells.

The figure of about 59,600 cells before repair came from r01, on the RTL of
commit b3f0612 (67,612 cells less 7,976 buffers, 9,274 flip-flops). The
frozen RTL gives 55,752 standard cells before repair and 9,314 flip-flops.
