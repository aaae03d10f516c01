==================================
r06: clock tree trials
==================================

Run
===

Three trial trees on the placed database of r04 (commit a0a24ea), with the
chains stitched and the clock-tree hooks of commit 668dcf2 in their state
at the time, built in a scratch folder at 4 threads with ORFS's
``do-4_1_cts`` and timing repair left out. The clock arrivals were read by
a scratch OpenSTA session: slow corner, late arrival with the 5% derate,
placement parasitics, every register clock pin and both macro clock pins,
grouped by the buffer or gate that drives them.

LVT tree, macro pins on the nearest leaf
========================================

``BUFx12_ASAP7_75t_L`` with balanced levels. Each level takes about 38 ps
at SS, and a gated branch has the gate and five levels under it:

.. code-block:: text

   48.38   48.38 ^ clk (in)
   48.22   96.60 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
   38.14  134.74 ^ clkbuf_1_0__f_clk/Y (BUFx12_ASAP7_75t_L)
   26.67  161.41 ^ prefetch.queue_gate.gate/GCLK (ICGx2_ASAP7_75t_L)
   ...
   37.75  347.05 ^ clkbuf_leaf_100_prefetch.queue_clk/Y (BUFx12_ASAP7_75t_L)

The flip-flops lay between 309 and 362 ps. Hung directly on the nearest
free leaf, the macros' clock pins loaded leaves that were already among the
latest, and arrived at up to 417 ps.

SLVT tree, one twin leaf for each macro
=======================================

The same tree in ``BUFx12_ASAP7_75t_SL``, and each macro on a buffer of its
own, a twin of the nearest free leaf. The flip-flops came to 275 to 340 ps.
The twins of the leaves in the north-west, whose nets are long, put three
macros at 345 to 358 ps, and two twins were copies of a buffer one level up
(271 ps), because the leaf test accepted any buffer that drives a
flip-flop.

The leaf test now requires a buffer that drives flip-flops and no further
buffer, and of the free leaves within 40 um of the macro the one with the
earliest input is copied.

Buffer at the clock pin
=======================

A ``BUFx12_ASAP7_75t_SL`` put at the pin before the tree, to take the
47 ps of the port's weak driver off the path, stopped the tree builder
from building the top tree at all:

.. code-block:: text

   [WARNING CTS-0105] Net "clk" already has clock buffer clock_input_buffer22390. Skipping...

The trial was dropped.

Result
======

.. list-table::
   :header-rows: 1

   * - Tree
     - Flip-flops at SS (ps)
     - Macro pins at SS (ps)
   * - LVT, macros on leaves
     - 309 to 362
     - up to 417
   * - SLVT, macros on twin leaves
     - 275 to 340
     - 271 to 358

These are estimates from placement parasitics on the older RTL. The
insertion and skew of the block are measured on the routed layout by
``scripts/clock_tree_report.sh``.
