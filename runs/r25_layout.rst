=========================================
r25: layout of the mended RTL, unfinished
=========================================

The mends of record r24 change the RTL, so the block is laid out again
from synthesis with the flow of release 1.0 unchanged: same floorplan,
placement settings, clock tree, trunk steps, routing and ECO. Three tries
ran, one for each version of the window's age logic. None has reached
detailed routing.

.. list-table::
   :header-rows: 1

   * - Try
     - Age logic in ``mof_window``
     - Cells
     - Setup at SS after placement
     - Clock tree repair, start
     - Reached
   * - 1
     - counted from the write into the window, in cycles with the queue
       count 0
     - not kept
     - -37.5 ps, 83 endpoints (placed again afterwards, see below)
     - -139.6 ps, 978 endpoints; +0.03 ps after repair, 4,952 hold buffers
     - global route, no overflow (29 min); stopped when the rule changed
   * - 2
     - counted from the pair check: entries straight from the pair check
       skip a cycle, aged at 3 or at 2 with the queue count 0 now
     - 63,340
     - -648.0 ps, 6,228 endpoints
     - -674.4 ps, 6,956 endpoints; -209.8 ps after 790 iterations
     - clock tree, stopped
   * - 3
     - as 2, with the window's own bit for "the last edge left the queue
       empty", so the ages add no load to the queue count
     - 63,510
     - -370.7 ps, 5,294 endpoints
     - -400.1 ps, 6,576 endpoints; -33.0 ps on 563 endpoints after 3,500
       iterations
     - clock tree's hold repair, running when this was written

Release 1.0's netlist placed with the same settings at -5.5 ps on 4
endpoints (r10). To rule out the machine and its tools, that netlist was
placed again here, from a clean checkout of commit 05ec48c with a build
folder of its own (``scripts/flow_run.sh place``, the committed netlist
restored under the same key): -5.5 ps, -13 ps of total negative slack, 4
violating endpoints, 65,621 instances, as in r10. The difference comes
from the netlist.

Try 1's netlist, written again from its age logic in a clone of commit
7d914fb and placed there the same way, gives -37.5 ps, -970 ps of total
negative slack, 83 violating endpoints and 65,964 instances. So the ages
alone cost little. What tries 2 and 3 add for counting from the pair
check, the bit that marks an entry written straight from the pair check
(from the late write enable and the fill offsets) and the queue-empty term
in the aged test, is what the placement pays for. The next try keeps the
rule of section Selection and looks for a form of it with less coupling to
the fill logic and the select loop. Two samples per form are few, so that
try also places the same form twice with a neutral change, to see how much
of the spread is the placer's own.

Try 2's worst path ran from the prefetch queue count to the buffer's
unissued count through the read issue's free-space sum, 1,684.6 ps
against 1,036.6 ps required. Its queue count flip-flop drove 39 loads
through one buffer, and the path crossed the block twice on wire buffers
(``BUFx16f``), because the nine bits of ``buffer.unissued`` stood from
x = 23.9 um to 107.7 um. The ages of try 2 loaded the queue count from
the window, so try 3 gave the window its own bit. Try 3's worst path is
the select loop instead, from ``window.head[8]`` to
``merge.held_slot[897]``, 1,404.6 ps, again with long wires (``BUFx24``
at the end, fanouts of 11 to 20 on the head decode).

The placement pictures of tries 2 and 3 differ from r17's in the same way:
the bands above and below the macro columns, nearly empty in r17, are
filled with buffer, queue and merge cells, and the merge logic is no
longer one column at the east edge. The cause of the change from a
netlist only 0.8% larger was not found. Both tries passed the flow's gates,
``signoff --early`` and the floorplan check on their placed databases.

Not done: a placement that meets setup as release 1.0's did, the clock
tree, routing, ECO and ``make signoff`` of the mended RTL.
