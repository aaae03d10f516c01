======================================
r08: first full pass of the frozen RTL
======================================

Run
===

The frozen RTL (commit 9679dfb) through ``scripts/flow_run.sh final`` at
8 threads in ``build/``, with the flow of commits 668dcf2 to 4f206b0. The
chains are stitched and the macro clock pins taken off the clock before the
tree (``flow/pre_cts.tcl``), the macros get their twin leaves and every
failing endpoint is repaired after it (``flow/post_cts.tcl``), and global
routing derates M6 and M7 by 10% (``flow/pre_grt.tcl``).

Synthesis and placement
=======================

.. code-block:: text

   synthesized: 62976 cells, 9648 um2 (Liberty areas)
   placed: 65593 instances, 9415 um2 of cells
   worst setup slack at SS: -22.8 ps
   total negative slack at SS: -101 ps
   violating endpoints at SS: 11

Scan and clock tree
===================

.. code-block:: text

   scan: 9314 flip-flops, 9225 on clk, 89 on pclk
   scan: 1 lockup latches
   scan chain lengths: 1165 1165 1164 1164 1164 1164 1164 1164

The tree step took 1,474 s, most of it timing repair on placement
parasitics with propagated clocks: setup from -49.5 ps to +0.45 ps, and
2,841 hold endpoints (scan inputs most of them) mended with 444 buffers.
``scripts/clock_tree_report.sh --estimate`` on the tree's database, before
routing:

.. code-block:: text

   SS: insertion 213.7 ps (limit 350), skew 43.8 ps (limit 80)
   TT: insertion 162.4 ps (limit 350), skew 33.6 ps (limit 80)
   FF: insertion 133.3 ps (limit 350), skew 27.7 ps (limit 80)

The macro clock pins arrive at 207.5 to 213.7 ps at SS, the latest sinks
of the tree.

Global routing
==============

The first global route kept the platform's 25% derating on every layer
and stopped after 30 congestion iterations:

.. code-block:: text

   M6              295035         58723           19.90%             2 /  0 / 116
   Total          2868839       1433683           49.97%             3 /  1 / 126
   [ERROR GRT-0116] Global routing finished with congestion.

Every overflowing gcell lay over a macro column: at the pin edge of half 0
(x 7.4 um) and of half 1 (x 39.9 um), where the decode bus and the capture
outputs cross on M6 beside the macros' own pin escapes. A second try gave
full capacity over the two columns only; by the tenth iteration the
overflow had moved to the gcells beside them (201 at the west margin, 157
west of half 1), and the run was stopped. Because the reserved tracks
already withhold a quarter of M6 and M7, the third try derates both layers
by 10% everywhere, and converged:

.. code-block:: text

   M6              358463         65345           18.23%             0 /  0 /  0
   M7              370391        119427           32.24%             0 /  0 /  0
   Total          2999445       1374985           45.84%             0 /  0 /  0

M6 over the macro columns, from the guides (``scripts/column_m6.sh``):

.. code-block:: text

   column x 2.05 to 8.13 um: 237 gcell rows with M6 guides, 1503 nets on 1583 free M6 tracks (94.9%)
   column x 38.12 to 44.20 um: 237 gcell rows with M6 guides, 1478 nets on 1583 free M6 tracks (93.4%)

On global-route parasitics the setup slack fell to -395 ps before repair.
``repair_design`` added 303 buffers, setup repair on the worst tenth
reached -46.0 ps (44 endpoints of that tenth left), and hold repair took
2,549 s for 1,346 endpoints, ending at -7.3 ps (-62 ps total). The stage
took 4,255 s.

Detailed routing
================

The first iteration left 41,640 violations, most on M2 and M3
(end-of-line keep-out 13,458 on M2) at 24 GB:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   EOL                  0   2521      0    910      0    319      0     24      0     89      0      0
   Metal Spacing      267   1065      0   2361      0    325      0    112      0    121      0     56
   Short                0   3267    193   1679     39    413     30    359      8    277      5     75
   eolKeepOut           0  13458      0   2839      0   1509      0    186      0    276      0      0

Each iteration took 40 to 50 minutes at 8 threads and about 25 GB:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
   * - 1
     - 41,640
   * - 2
     - 11,209
   * - 3
     - 9,794

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   EOL                  0    624      0    275      0    133      0     27      0      1      0      1
   Metal Spacing      208    189      0   1281      0    135      0     26      0     16      0      1
   Short                0    552     38    565      5    211      2     16      0    181      0      0
   eolKeepOut           0   3114      0    848      0    687      0    105      0      3      0      3

The router was still working when this record was written, so fill, GDS,
the routed clock tree report, the rule report, the Vt mix on the final
layout and the whole ``signoff`` run are not recorded here.

Almost all of what is left lies on M2 to M4 and is end-of-line and
spacing between wires that reach cell pins, which points at pin access
in crowded rows rather than at the M6 and M7 budget. Placement packs the
cells to the global placer's target density of 0.70 while the core as a
whole is at about 50%, and the padded cells add their sites on top. The
next run lowers the target density so that the rows are filled more
evenly, and judges it at global routing and on the first iterations of
detailed routing before letting the router run on.

What failed or went unchecked
=============================

- ``signoff``'s grid check on the global route's database found 7,396
  supply pins on no net, on the buffers that repair adds at global
  routing. ``flow/final.tcl`` now connects them before the final database
  is written; that is checked only once the final database exists.
- The cts step's key was set by hand after ``PRE_GLOBAL_ROUTE_TCL`` moved
  from ``padding.tcl`` to ``pre_grt.tcl`` in ``flow/cts.mk``. The tree step
  does not read that setting, so its database stands; a clean build runs
  the step again.
- The clock tree figures above are placement estimates.
