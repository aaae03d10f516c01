=========================================
r07: leave bits from one prefix scan
=========================================

Run
===

Commit 9679dfb against the RTL of a0a24ea, both synthesized and placed with
``scripts/flow_run.sh place`` at 4 threads in a scratch clone, and read by
``scripts/flow_report.sh`` on ``3_place.odb`` (after ``repair_design``). The
unchanged RTL at 4 threads gave exactly the figures of r04 at 8 threads.

Cause and fix
=============

After r05 every worst path started at the window's live bits and ran
through the selection walk into the refill, the queue head and the
crossbar. The walk was two prefix trees joined by an add, then a second
walk for the first stop, and the window's refill count came after the
head's advance and the free count.

The selector now counts the candidates up to each entry with one segmented
scan around the window, cut at the head, and ORs the waiting candidates in
a second scan, so each leave bit comes straight from the two. The window
takes the refill count from the leave bit x-1 places after the registered
tail, one 16-input multiplexer. The buffer forms its unissued count for
every take first, so the late decode lanes only drive the last select.
No port or cycle changed.

.. code-block:: text

   before   -170.7    18  dec_valid[*] -> buffer.unissued[*]
            -155.0    32  window.from_head[*] -> window.tail[*]
            -116.0  2642  window.entry_live[*] -> window.entry_data[*]
   after     -22.8  1500  window.head[*] -> merge.held_slot[*]
             -18.6     8  csr_core.class_enable[*] -> window.entry_live[*]
               6.5  2667  window.head[*] -> window.entry_data[*]
              39.9     4  dec_valid[*] -> buffer.unissued[*]

Result
======

.. list-table::
   :header-rows: 1

   * - RTL
     - Synthesized cells
     - Placed instances
     - WNS at SS (ps)
     - TNS at SS (ns)
     - Failing endpoints
   * - a0a24ea (r04)
     - 62,333
     - 66,867
     - -170.7
     - -182.7
     - 3,695
   * - 9679dfb
     - 62,976
     - 65,593
     - -22.8
     - -0.1
     - 11

The bench gave 8,000 micro-ops in, 8,000 slots out per kcycle and a
latency of 7 cycles again; coverage is 100% of lines and branches, and
mutants 28 of 30 and 17 of 20. One new survivor sets ``tail[15]`` in the
one-taken term only, which we believe no reachable state can show; it is
not proved. The worst path left is the crossbar select, of which about
200 ps is the fan-out to the 120 slot bits. Timing repair after placement
was not run on this RTL; the clock tree starts from ``3_place.odb``.
