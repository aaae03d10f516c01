=====================================================================
r24: held APB response at a core reset, and the latency bound
=====================================================================

Two defects of the RTL released as 1.0 were mended at commit 82fd844.
Both come from rules of the specification that the bench did not
exercise, so the bench passed before the mend.

APB response at a core reset
============================

``mof_csr_core`` cleared its held read data and error bit in every core
reset cycle. The ``pclk`` side copies them when its synchronized
acknowledge matches the request, and the acknowledge crosses on its own
synchronizer, apart from ``rst_n``. The core side sees its reset two or
three ``clk`` edges after ``rst_n`` falls, the ``pclk`` side two or three
``pclk`` edges after it. When ``rst_n`` fell after the acknowledge had
reached the first stage of its synchronizer, the core cleared the held
values before the ``pclk`` side copied them, and the transfer ended with
success and read data 0. A read of an unused address and a write to
``CONFIG`` ended with success too, where the specification asks for
``apb_pslverr``.

The two registers are now left out of the core reset. They change only at
an access, and an access needs a new request. The latched address, data
and direction on the ``pclk`` side keep their APB reset, because the core
side sees ``presetn`` within three ``clk`` edges and stops taking accesses
before the ``pclk`` side can clear them (second ``pclk`` edge at the
earliest).

The bench's ``apb`` run now sweeps a 40 ns core reset over 61 offsets,
0.61 ns apart, from 3 ns before the transfer's setup edge to 33.6 ns after
it, for a read of ``COUNT3`` holding 0x00001234, a read of 0x100 and a
write to ``CONFIG``, and checks each response against the rule.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``apb`` run
   * - before (bf38116)
     - ``BENCH FAIL ... test apb: rst_n fell 10.42 ns after the setup edge:
       COUNT3 read ended with success and 00000000, expected 00001234 or an
       error``
   * - after (82fd844)
     - pass: ``COUNT3`` 39 offsets with success and 0x00001234, 22 with an
       error; 0x100 and ``CONFIG`` 61 errors each

Latency under a trickle
=======================

``settled(k)`` in section Selection let a possible producer wait until six
younger micro-ops were in the window, with no bound when decode sends one
micro-op at a time. A probe of our own (not part of the bench) sent
``lui`` micro-ops with no consumer in lane 0 at one every g cycles,
``ENABLE`` at its reset value and every credit returned at once, and
measured decode port to rename port for 60 of them:

.. list-table::
   :header-rows: 1

   * - g
     - 1
     - 2
     - 3
     - 4
     - 5
   * - before (bf38116)
     - 13
     - 19
     - 25
     - 31
     - 7
   * - after (82fd844)
     - 10
     - 10
     - 10
     - 10
     - 7

With one every five cycles the block is empty before the next arrives.
The bench's workload run measured only lone groups for its latency
figure, so ``FIGURE latency_cycles`` read 7.

Each micro-op now carries an age, the edges after its pair check that
left the prefetch queue empty, up to 3, and a producer of age 3 is
settled. A first version counted the age from the write into the window
and only in cycles with the queue empty. A review of that version found
11 cycles at depths 12 and 13 for a micro-op whose group only partly fits
the window at its pair check, and at depths 12 to 15 for a lone micro-op
taken as credits return after a stall, because the micro-op spends a
cycle in the queue before its age starts (design review, row L1). Counting
from the pair check removes that cycle. Counting every edge, with the
queue holding micro-ops too, was rejected because a consumer held back in
the queue by a full window is then lost after a credit stall. The bench's
reach run under credit pulses failed that way (``selected pair left
unfused ... at distance 6``).

The bench then took the review's cases into its workload run, so that
``scripts/throughput_depths.sh`` measures them at every depth from 12 to
20. One timing gave 11 cycles at every depth: after a rename stall that
filled the window and the prefetch queue, a micro-op taken in the last
cycle without credits finds no room to be read in the next cycle, passes
the pair check at edge 5 and reaches rename in cycle 11. The same case
with eight credits already in its take cycle gives 10. The specification
(section Pipeline) now states the credit condition from the cycle that
ends with the take, and gives the stalled case and its 11 cycles; the
bench checks that case apart and leaves it out of the figure.

The workload run's latency figure is now the worst of the lone groups
(7), the fusing phase at eight a cycle with the classes enabled (8), the
trickles of possible producers at one every one to five cycles (10, 10,
10, 10, 7), a mixed trickle of producers, other micro-ops and pairs at
one every one to five cycles with the classes at reset (10), the same with
bursts of one to eight lanes (10), and the review's queue cases (10); the
stalled take, outside the bound, gives 11 as the specification states.
``scripts/throughput_depths.sh`` gives 10 at every depth from 12 to 20. Before the
mend the same run failed with ``micro-op 34463, taken in cycle 4552 with
the buffer empty, reached rename after 13 cycles, limit 10``.

Cost in reach: at one micro-op a cycle, pairs more than three apart leave
unfused, 394 pairs in the workload run's trickles. The stream of design review row T1
fuses as before: every pair at depths 14, 16 and 20, and 979 in 1,000 at
12.

Size and checks
===============

Synthesis at ``WINDOW_DEPTH`` 16 gives 63,510 cells (62,976 before) with
9,363 flip-flops (9,314): 32 for the ages, 16 for the bit that marks an
entry written straight from the pair check, and one that holds whether the
last edge left the prefetch queue empty. That last bit is the window's own,
formed from the stream count and the number taken, rather than a decode of
the queue count (commit 7d914fb); record r25 gives the reason. ``signoff`` lock, design,
bench (11 runs, 8.5 s of simulation), coverage (100% of lines and
branches) and mutants (29 of 30 and 17 of 20, the four survivors of
``tests/mutants``, each proved again on the mended RTL) pass. The four-state reset simulation
passes. The layout of this RTL is run r25.
