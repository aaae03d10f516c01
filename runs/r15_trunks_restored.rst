====================================================================
r15: the ECO's routing with the trunks' wiring restored, to sign-off
====================================================================

Run
===

r14's database through the flow of commit cdc2f94 from the ECO's routing
on: the ECO's repair (unchanged, so r14's result was kept), the ECO's
routing, now with the trunks' wiring copied from the routing step before
they are held (``flow/trunk_restore.tcl``), the fixes after it, finishing,
and the whole ``signoff`` run with the project's scripts. Synthesis,
placement, the clock tree, global routing, the trunk step and detailed
routing are r14's. The ECO's routing ran at 12 threads alone on the
machine.

ECO's routing
=============

The session restored the 132 trunks before holding them::

   eco route: trunk wiring restored from the routed database: 132
   trunks held as fixed wiring: 132

The router ran to its own end in nine iterations, 5,524 s for the step
(89 min of routing at 12 threads, 28.7 GB at its peak):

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
   * - Violations, r15
     - 38,670
     - 10,780
     - 9,386
     - 422
     - 44
     - 13
     - 7
     - 7
     - 0
   * - Violations, r14
     - 38,604
     - 10,611
     - 9,789
     - 573
     - 57
     - 7
     - 7
     - 0
     -

No antenna violation was left. The routed block has 750,391 um of wire
and 979,326 vias.

The fixes after it (``flow/eco_fix.tcl``, 337 s) read setup at -26.0 ps
and hold at +7.7 ps on the flow's own extraction, swapped 628 cells to a
faster threshold voltage, and took 3 back on hold paths below 6 ps::

   eco fix: setup round 1, 91 endpoints below 5.0 ps, 625 swaps
   eco fix: slew at _089694_/A, driver place18982 (BUFx5_ASAP7_75t_SL) has no faster flavour to take
   eco fix: hold round 1, 3 endpoints below 6.0 ps, 3 swaps taken back
   eco fix: hold round 2, 0 endpoints below 6.0 ps, 0 swaps taken back
   eco fix timing after
   worst slack max 6.2
   worst slack min 6.3

The slew line names a pin within the fixes' 15 ps margin of its limit;
``signoff`` found no pin over the limit.

Sign-off
========

``signoff run signoff/mof.toml --record -j 10`` on the final database,
with ``signoff/pending`` empty (49 min, beside the project's scripts):

.. list-table::
   :header-rows: 1

   * - Check
     - r15
     - r14
   * - setup, SS, ``func``
     - +6.2 ps
     - +5.3 ps
   * - hold, worst of both modes
     - +6.3 ps at FF, +12.1 ps at TT, +20.4 ps at SS
     - +6.1 ps at FF, +11.4 ps at TT, +20.9 ps at SS
   * - slew and capacitance
     - none over
     - none over
   * - static IR drop
     - VDD 1.10%, VSS 1.13%
     - VDD 1.10%, VSS 1.13%
   * - LVS, clocks, gate-level simulation (22 of 22), equivalence, power,
       parasitics, corners, bench, mutants, coverage, crossings,
       constraints, goals
     - pass
     - pass
   * - routing (the router's own checker on the final layout)
     - 14 markers: corner spacing on M2 2, M3 11, M4 1
     - 66 markers
   * - DRC (46 of 228 windows)
     - M2.S.6 1, M3.S.6 4
     - M3.S.6 4

``SIGNOFF FAIL mof (not signed off): 26 passed; failed: routing, drc``.

The worst path of each mode and corner (``signoff``'s timing reports):

.. code-block:: text

   func  SS setup    +6.2 ps  buffer.capture_uop[0][192]$_DFF_P_ -> window.entry_live[14]$_SDFF_PP0_
   func  SS hold    +20.4 ps  buffer.group_valid[0]$_SDFF_PP0_ -> buffer.capture_uop[1][316]$_DFF_P_
   func  TT setup  +216.6 ps  dec_valid[1] -> buffer.ready$_SDFF_PN0_
   func  TT hold    +12.1 ps  merge.held_slot[854]$_DFF_P_ -> merge.held_slot[848]$_DFF_P_
   func  FF setup  +313.4 ps  dec_valid[1] -> buffer.unissued[4]$_SDFF_PP0_
   func  FF hold     +6.3 ps  merge.held_slot[796]$_DFF_P_ -> credit.credits[4]$_SDFF_PN0_
   shift SS setup +1039.2 ps  rst_n -> core_reset_sync.first_stage$_DFF_P_
   shift SS hold    +20.4 ps  buffer.group_valid[0]$_SDFF_PP0_ -> buffer.capture_uop[1][316]$_DFF_P_
   shift TT setup +1062.8 ps  rst_n -> core_reset_sync.first_stage$_DFF_P_
   shift TT hold    +12.1 ps  merge.held_slot[854]$_DFF_P_ -> merge.held_slot[848]$_DFF_P_
   shift FF setup +1074.8 ps  rst_n -> core_reset_sync.first_stage$_DFF_P_
   shift FF hold     +6.3 ps  merge.held_slot[796]$_DFF_P_ -> credit.credits[4]$_SDFF_PN0_

Static IR drop, from ``signoff``'s report:

.. code-block:: text

   drop/VDD: 1.1017 % (at most 2), 7.71 mV at macro_clock_buffer_2 (9.72, 53.19)
   drop/VSS: 1.1316 % (at most 2), 7.92 mV at buffer.bank_g[2].half0.macro (5.092, 64.32)

The routing check's 14 markers, each a corner-to-corner spacing between a
clock trunk and another net:

.. code-block:: text

   Corner Spacing/M3: _004556_ and clknet_3_5_0_prefetch.queue_clk at 48.411 148.589 um
   Corner Spacing/M3: _004678_ and clknet_3_5__leaf_buffer.capture_clk at 48.627 128.333 um
   Corner Spacing/M3: _008568_ and clknet_3_0_0_clk_regs at 17.235 44.093 um
   Corner Spacing/M3: _008587_ and clknet_2_0__leaf_buffer.input_clk at 10.071 38.491 um
   Corner Spacing/M3: _029076_ and clknet_4_6_0_window.payload_clk at 78.435 88.925 um
   Corner Spacing/M3: clknet_1_0_0_merge.slot_clk and net19159 at 108.027 43.325 um
   Corner Spacing/M3: clknet_5_0__leaf_prefetch.queue_clk and net16044 at 33.291 5.213 um
   Corner Spacing/M3: clknet_5_11__leaf_prefetch.queue_clk and net12696 at 89.379 38.765 um
   Corner Spacing/M3: clknet_5_17__leaf_prefetch.queue_clk and clknet_leaf_80_prefetch.queue_clk at 49.167 121.421 um
   Corner Spacing/M3: clknet_5_23__leaf_prefetch.queue_clk and net15095 at 47.907 175.147 um
   Corner Spacing/M3: clknet_5_26__leaf_prefetch.queue_clk and net15442 at 80.523 116.539 um
   Corner Spacing/M4: clknet_3_5__leaf_buffer.capture_clk and net16187 at 31.765 124.260 um
   Corner Spacing/M2: _005394_ and clknet_4_10_0_window.payload_clk at 57.942 140.067 um
   Corner Spacing/M2: _006517_ and clknet_3_6__leaf_merge.slot_clk at 111.402 119.943 um

Each of the five DRC markers lies on one of them: M2.S.6 at (111.40,
119.94), and M3.S.6 at (78.43, 88.92), (49.17, 121.42), (89.38, 38.77)
and (33.29, 5.21), the last three also r14's.

What the markers are
====================

Restoring the trunks' patches before the hold took away every end-of-line
and metal-spacing marker of r14 and all but the corner-spacing ones
(66 to 14). What is left is one kind of geometry. At (49.167, 121.421) the
trunk ``clknet_5_17__leaf_prefetch.queue_clk`` ends on M3 at y = 121.421
um (the top of its VIA34 landing, x 49.176 to 49.194), and the leaf net
``clknet_leaf_80_prefetch.queue_clk`` begins on the next M3 track at
y = 121.441 um (x 49.140 to 49.158): two line ends on neighbouring tracks,
staggered so that their corners face each other across 18 nm. The
technology LEF's M3 rule is ``CORNERSPACING CONVEXCORNER WIDTH 0.0
SPACING 0.02``.

The router ended every routing of r14 and r15 at 0 violations, but its
checker, run on the final layout, finds these. In a session on r15's
final database (``drt::check_drc -box`` over 3 um around four of the
markers), the checker found each of the four both with the trunks as
plain routed nets and with them held as fixed special wiring, as the
routing step holds them. The router's own iterations therefore did not
flag geometry that its checker flags in the same state; why was not
found.

Two observations from sessions on the same layout bear on a fix:

- The checker over the whole die in one session stopped when the machine
  ran out of memory (49 GB); in vertical strips of 10 um it took 537 s and
  about 12 GB.
- On the flow's database in a flow session, the checker marked 1,145
  places (Lef58EolKeepOut 730, Metal Spacing 158, Corner Spacing 111,
  Lef58SpacingEndOfLine 97, Min Width 49), where ``signoff``'s check of the
  same layout, read back from DEF, marks 14. The extra markers lie between
  ordinary nets as well; their cause was not found. Only markers with a
  trunk on one side are taken as the ECO's work below.

The fix
=======

The router's incremental mode, which r12a found counting 1.6 million
violations on the ECO's repair database, behaves on the routed and fixed
database. In a trial session on r15's ``eco/5_2_route.odb``, the wiring of
the 14 non-trunk nets of the markers was removed (the other two nets of the
pairs are trunks), global routing gave them guides incrementally, and the
router ran with the trunks held: its first iteration, over the whole die
with every other net kept, took 13.5 min and ended at 115 violations; the
second was at 29 with 90% done when the trial was stopped to leave the
machine to the flow's run of the same step.

The ECO now ends with that step. ``flow/eco_clean.tcl`` (stage
``eco_clean``) runs the router's checker in strips in a session of its own
on the fixes' database; each marker with a trunk on one side names the
nets on its other side; their wiring goes, global routing gives them
guides, and access points are found for every pin while every net is
plain. ``flow/eco_clean_route.tcl`` (stage ``eco_clean_route``) then routes
them incrementally around the held trunks in a session of its own and
writes ``5_2_route.odb`` for finishing; ``eco_fix`` now writes
``5_2_eco_fix.odb``.

r16: first tries of the step
============================

On r15's ECO database, with the fixes run again (same result), the
checker marked the same 1,145 places, 14 of them between a trunk and
another net, and named exactly the 14 nets of ``signoff``'s routing
markers::

   eco clean: the checker marked 1145 places, 14 between a trunk and another net; 14 nets to route again

The routing was first tried in the same session as the rest, and stopped
three times:

.. list-table::
   :header-rows: 1

   * - Try
     - Access points
     - Router
   * - 1
     - found by the router itself, with the trunks held
     - 115, 9, 8, 1, 1, 0 in 23.5 min, then signal 11 in
       ``dbITerm::setAccessPoint`` while writing them back
   * - 2
     - those of the fixes' database (``-no_pin_access``)
     - stopped before routing on a missing pin access (signal 6)
   * - 3
     - found by ``pin_access`` with every net plain, in the same session,
       then ``-no_pin_access``
     - 366, 260, 259, 131, 114, 109, 102, every one of the last 102 a
       metal spacing between a held trunk's root net (``clknet_0_*``) and
       a supply strap or another net; stopped after 59 min

The ECO's repair and routing, which converge, find the access points and
route in two sessions; the step is now split the same way
(``eco_clean`` and ``eco_clean_route``). That version has not run.

Not run on r15: DRC on the other 182 windows, and ``signoff --only
routing,drc`` with the pending rows brought to these figures.
