======================================================================
r17: the nets beside the trunks routed again, and the router's patches
======================================================================

Run r17 takes r15's ECO database (``eco/5_2_eco_fix.odb``: the ECO's
routing and its fixes without routing, netlist of the frozen RTL 9679dfb)
through the ECO's last steps and finishing, with the flow of commits
0574a8b to b159940. Everything before ``eco_clean`` is r15's (and r14's
before the ECO).

What r15 left
=============

Sign-off's routing check on r15 found 14 markers of the router's own
checker, all corner-to-corner spacing (M2 2, M3 11, M4 1), each between a
clock trunk held during routing and a net that the router laid beside it,
and its DRC 5 (M2.S.6 1, M3.S.6 4, on the 46 of 228 windows drawn), each on
one of them (``runs/r15_trunks_restored.rst``).

Step 1: the marked nets routed again (``eco_clean``, ``eco_clean_route``)
=========================================================================

The two-session version of the step, which r16 had not run:

- ``eco_clean`` (831 s): the checker in 10 um strips on the fixes'
  database marked 1,145 places (as in r16), 14 of them between a trunk and
  another net, naming the same 14 nets as sign-off; their wiring was taken
  up, global routing gave them guides and ``pin_access`` ran with every
  net plain.
- ``eco_clean_route`` (2,060 s, 12 threads, 28.5 GB at its peak), in a
  session of its own with the trunks held and ``-no_pin_access``: the
  router's incremental mode over the whole die::

     [INFO DRT-0199]   Number of violations = 115.
     [INFO DRT-0199]   Number of violations = 9.
     [INFO DRT-0199]   Number of violations = 8.
     [INFO DRT-0199]   Number of violations = 1.
     [INFO DRT-0199]   Number of violations = 1.
     [INFO DRT-0199]   Number of violations = 0.

  It wrote its database without the crash of r16's first try.
- ``final`` (580 s), then ``signoff run signoff/mof.toml --only
  routing,drc,lvs`` (20 min on 12 cores): LVS passes; routing 6 markers,
  DRC 2::

     fail rules/Corner_Spacing/M2: 2 ... _005394_ and clknet_4_10_0_window.payload_clk at 57.942 140.067 um, _006517_ and clknet_3_6__leaf_merge.slot_clk at 111.402 119.943 um
     fail rules/Corner_Spacing/M3: 4 ... _008568_ and clknet_3_0_0_clk_regs at 17.235 44.093 um, clknet_1_0_0_merge.slot_clk and net19159 at 108.027 43.325 um, clknet_5_17__leaf_prefetch.queue_clk and clknet_leaf_80_prefetch.queue_clk at 49.203 121.421 um and 1 more
     fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (111.40, 119.94)
     fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (49.20, 121.42)

  The sixth routing marker is ``clknet_5_26__leaf_prefetch.queue_clk`` and
  ``net15442`` at (80.523, 116.539). All six are among r15's fourteen: the
  router laid those six nets again as before.

What the six are
================

Read from the final database's wires (the opcodes and operands of each
net's wire, since the database's decoder gives no patch offsets in Tcl):
in each of the six, the net beside the trunk carries a patch of the
router's, a rectangle that lengthens a via landing (2 to 20 nm), and the
patch's outer edge forms the marker. At (111.402, 119.943) on M2, for
example, ``_006517_``'s via landing ends at x = 111.389 um and its patch
``RECT ( 14 -9 23 9 )`` takes it to 111.398; the trunk's own patch begins
at 111.406, one track below (y 119.916 to 119.934 against 119.952 to
119.970): 8 nm by 18 nm between the corners, where the technology LEF's
``CORNERSPACING CONVEXCORNER ... SPACING 0.02`` asks 20 on M2 and M3.

At four of the six, the via landing alone already faces the trunk's
corner across less than 20 nm (17 nm by 18 at the place above), so the
patch is not the whole cause: the access point's via lies there. The
router's pin access skips the corner-spacing check, and why its routing
iterations pass these corners was not found.

Step 2: the patches mended (``eco_corner``, new)
================================================

``flow/eco_corner.tcl`` runs after ``eco_clean_route`` (which now writes
``5_2_eco_clean_route.odb``) and writes ``5_2_route.odb`` for finishing.
It runs the checker on the whole die, takes every Corner Spacing marker
between a trunk and another net and the other net's patch whose edge
forms it, and tries, in order: the patch left out (where the metal is long
enough without it for the layer's minimum area); the patch moved to the
other end of its metal; the patch lengthened 20 nm past the trunk's corner,
so that the two shapes run side by side on neighbouring tracks instead of
facing corner to corner; and the trunk's own patch moved, with the net's
left out or moved. After each round the checker runs on a box 1 um around
each changed place; a place where the marker stays, or an edited net
gains a marker that the whole-die check did not have, tries the next.
Each wire is written again through the database's encoder and compared
word by word with the wire as read and the edit asked; a rewrite of 770
routed nets without an edit gave the same words, and a rewrite from items
with one point moved by 1 nm was refused (scratch session on r17's
database).

The first version (removal and move only) mended 2 of the 6. The second,
in three rounds of the checker (617 s)::

   eco corner: the checker marked 1136 places, 6 of them corner spacing between a trunk and another net
   ... _008568_'s patch 17244 44093 17262 44113 left out; the checker marks nothing new around it
   ... clknet_leaf_80_prefetch.queue_clk's patch 49212 121421 49230 121441 left out; the checker marks nothing new around it
   ... _006517_'s patch 111389 119952 111398 119970 lengthened to 111389 119952 111426 119970; the checker marks nothing new around it
   ... _005394_'s patch 57929 140040 57938 140058 lengthened to 57929 140040 57966 140058; the checker marks nothing new around it
   ... net19159's patch 108000 43325 108018 43339 lengthened to 108000 43305 108018 43339; the checker marks nothing new around it
   ... net15442's patch 80532 116537 80550 116539 lengthened to 80532 116537 80550 116559; the checker marks nothing new around it
   eco corner: 6 places with a patch, in 3 rounds of the checker

Removal and move left a marker between the via landing and the trunk at
the other four, as read above.

The flow's step keys
====================

A first ``make signoff`` from a clean clone in another folder started the
trunk step again: each step's key held the checkout's own path (in the
``RUN_SCRIPT`` argument). It was stopped before it wrote anything; the key
now leaves the path out. The keys of the steps whose files had not
changed were carried over to the new form, each after its old key was
checked against the step's files.

Sign-off
========

``make signoff`` from a clean clone of commit b159940 (flow steps up to
date, finishing rerun: 486 s; ``signoff`` on ten cores with the project's
checks beside it; 52.5 min in all)::

   PASS  drc          3 of 3 items passed, 1170 s
   PASS  ir           2 of 2 items passed, 1547 s
   PASS  routing      6 of 6 items passed, 1979 s
   PASS  clocks       16 of 16 items passed, 2625 s
   PASS  sdc          21 of 21 items passed, 2628 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mof: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   make signoff: all passed

``lock`` is not applicable in a clone outside the project's own folder
(``signoff`` names no lock to compare there); the other five have nothing
to judge in this design (no frozen list, no antenna rules in the kit, no
rebuilt view, no hardened macro, no fault entry). ``record`` compared the
run with ``runs/signoff.csv`` (r15's figures) within its tolerances.

.. list-table::
   :header-rows: 1

   * - Item
     - r17
     - r15
   * - routing markers (router's checker, whole die)
     - 0
     - 14 (corner spacing)
   * - DRC (46 of 228 windows)
     - 0
     - M2.S.6 1, M3.S.6 4
   * - setup at SS, ``func``
     - +6.3 ps
     - +6.2 ps
   * - hold at FF / TT / SS
     - +6.3 / +12.1 / +20.4 ps
     - +6.3 / +12.1 / +20.4 ps
   * - static IR drop VDD / VSS
     - 1.10% / 1.13%
     - 1.10% / 1.13%
   * - LVS, clocks, slew, capacitance, gate-level simulation (22)
     - pass
     - pass

The worst path of each mode and corner (``signoff``'s timing reports of
that run):

.. code-block:: text

   func  SS setup    +6.3 ps  buffer.capture_uop[0][192]$_DFF_P_ -> window.entry_live[14]$_SDFF_PP0_
   func  SS hold    +20.4 ps  buffer.group_valid[0]$_SDFF_PP0_ -> buffer.capture_uop[1][316]$_DFF_P_
   func  TT setup  +216.4 ps  dec_valid[1] -> buffer.ready$_SDFF_PN0_
   func  TT hold    +12.1 ps  merge.held_slot[854]$_DFF_P_ -> merge.held_slot[848]$_DFF_P_
   func  FF setup  +313.6 ps  dec_valid[1] -> buffer.unissued[4]$_SDFF_PP0_
   func  FF hold     +6.3 ps  merge.held_slot[796]$_DFF_P_ -> credit.credits[4]$_SDFF_PN0_
   shift SS setup +1039.2 ps  rst_n -> core_reset_sync.first_stage$_DFF_P_
   shift SS hold    +20.4 ps  buffer.group_valid[0]$_SDFF_PP0_ -> buffer.capture_uop[1][316]$_DFF_P_
   shift TT setup +1062.8 ps  rst_n -> core_reset_sync.first_stage$_DFF_P_
   shift TT hold    +12.1 ps  merge.held_slot[854]$_DFF_P_ -> merge.held_slot[848]$_DFF_P_
   shift FF setup +1074.8 ps  rst_n -> core_reset_sync.first_stage$_DFF_P_
   shift FF hold     +6.3 ps  merge.held_slot[796]$_DFF_P_ -> credit.credits[4]$_SDFF_PN0_

Static IR drop and routing, from ``signoff``'s report:

.. code-block:: text

   drop/VDD: 1.1017 % (at most 2), 7.71 mV at macro_clock_buffer_2 (9.72, 53.19)
   drop/VSS: 1.1316 % (at most 2), 7.92 mV at buffer.bank_g[2].half0.macro (5.092, 64.32)
   rules: 0 violations
   opens: 0 of 74161 signal nets open
   shorts: 0 shorts

The project's checks beside it, all passed: clock tree 327.5 ps / 61.8 ps
at SS, 248.4 / 50.3 at TT, 206.1 / 44.9 at FF (limits 350 and 80); rule
report clean (no trunk shape below M6 away from its net's pins, the
farthest 0.187 um within 0.3; no shape on a reserved M6 or M7 track;
padding clean); Vt mix SLVT 10.9% of 72,615 cells; scan shift (chains of
1,164 and 1,165 flip-flops); four-state reset simulation; throughput at
depths 12 and 20; M6 use over the macro columns; hand-off views; pin
order file against the final database.

DRC on other draws of windows
-----------------------------

``signoff``'s DRC draws 46 of the die's 228 windows. On r17's final
layout (the same final database, every flow step up to date, after
``make signoff`` of commit 288de59), ``signoff run signoff/mof.toml
--only drc --seed S -j 3 --out build/drc-seedS`` for S = 2 to 15, each
gave::

   PASS  drc          3 of 3 items passed

with 0 violations (markers in the stock rules that ``signoff`` does not
judge: 25,697 to 29,595 a draw). With ``make signoff``'s own draw they
ran 199 distinct windows of 228 (``scripts/drc_windows.py``, which counts
the windows of each run's clipped GDS files). The other 29 windows were
not run.

Release 1.0
===========

From a clean clone of commit aef2cc9 (r17's layout, with the
README and integration notes brought to r17): ``make signoff`` found
every flow step up to date and gave SIGNOFF PASS with every project check
passed (43.6 min), with the same figures as the b159940 run; ``make
handoff`` wrote the views and found the pin order file in agreement with
the final database; ``signoff run signoff/mof.toml --release`` gave
``SIGNOFF PASS mof: 28 passed; not applicable: lock, frozen, antenna,
rebuilt, levels, faults`` (30.8 min).

