=============
Design review
=============

The plan was reviewed against the statement of work by working concrete
cases through it: traffic, limits, errors and mode changes, and the timing,
area and power budgets. Each row below is a fault that was shown with a
failing case, the fix now in the specification or the plan, and the test or
run that covers it. Severity is "serious" where the case loses
correctness, throughput or a sign-off target, and "minor" otherwise.

Rows R1 to R15 came from the first review of the plan, and rows S1 to S4
from a second reading of the plan and the requirements. Rows T1 and T2
came from the review of the refill change after RTL freeze (section
Window refill of the plan), by a reviewer who had the statement of work
and the changed plan only and worked depths 12 to 20 through a cycle
model of the plan's rules.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At eight a cycle, ``lui x5`` in lane 5 of one group and
       ``addi x5,x5,1`` in lane 3 of the next. The first group is selected
       before the second has passed the pair check, so the producer leaves
       unfused, and most pairs that straddle two groups are lost.
     - serious
     - A possible producer leaves unfused only when its consumer question is
       settled: six younger micro-ops in the window, the window full, or
       nothing younger left upstream. Free-flow latency becomes 8.
     - bench run ``fusion`` (straddling pairs at every distance, at eight
       and four a cycle); latency figure of ``workload``
   * - R2
     - A chain i2, i4, i6 under three credits a cycle: i2+i4 leave, i4 waits
       claimed, and the next cycle pairs i4 with i6, so i6 is lost or the
       head stalls. A link to a producer that has left points at a refilled
       entry.
     - serious
     - The chain parity is fixed when each micro-op is checked; a link is
       used only if its producer is still in the window, and a claimed
       consumer is passed over.
     - bench run ``fusion`` (chains under three-credit and one-credit
       throttling, back to back). Only ADD is both a consumer and a
       producer in the class table, so the longest chain is SLLI, ADD, LOAD
       (two links); longer chains cannot be built.
   * - R3
     - Depth 12 with the refill one edge after the head advance: the window
       alternates eight and four slots, 6,000 slots per kcycle.
     - serious
     - The refill uses the free count after this cycle's head advance, at
       the same edge. Below a depth of 14 it takes back every entry that the
       walk frees, not only eight.
     - scripts/throughput_depths.sh at depths 12 and 20; ``workload`` at 16
   * - R4
     - A credit loop of five cycles with 32 credits gives 6.4 slots a cycle.
     - serious
     - The loop is four cycles in our pipeline and ``RENAME_CREDITS`` is 40.
     - ``workload`` (slots out per kcycle with rename freeing at once)
   * - R5
     - ``slt x5,x1,x2; bnez x5,L`` fuses although the branch does not
       overwrite x5, against the first fusion condition.
     - minor
     - Class 7 is off after reset; when enabled the fused slot writes the
       producer's destination. The reading is stated in the specification
       and listed as an open question.
     - bench run ``branch_class`` (off after reset, on when enabled)
   * - R6
     - An APB write flips the request, then ``rst_n`` clears the core's
       toggle, and after reset the core performs a write whose transfer
       ended with an error. A ``presetn`` reset alone invents an access.
     - serious
     - Each reset is synchronized into both domains, and both toggles and
       their synchronizers are held at 0 while either is seen (see S1).
     - bench run ``reset``
   * - R7
     - A flush after slots were charged empties them and their credits never
       return, so a few flushes stop the block. Reloading the counter
       instead overruns rename.
     - serious
     - The counter is never reloaded by a flush. It gains back only the
       slots that the flush removes from the slot register (see S2).
     - bench run ``flush``
   * - R8
     - A counter behind a clock gate whose enable is low during ``rst_n``
       never sees an edge, so a synchronous reset leaves its count (X after
       power-up).
     - serious
     - Every gate's enable includes its domain's reset.
     - scripts/reset_xcheck.sh; bench run ``reset`` (counters read 0 after
       a core reset in traffic)
   * - R9
     - ``apb_prdata`` driven from a core-domain register is launched by
       ``clk`` and budgeted against ``pclk``.
     - serious
     - A 32-bit ``pclk`` read-data register, loaded on the synchronized
       acknowledge, drives ``apb_prdata``.
     - sign-off crossings and timing; APB port budget
   * - R10
     - With ``test_mode`` held at 1 in the flow's constraints, OpenSTA
       passes no edge through the clock gates, so shift hold behind them is
       never repaired.
     - serious
     - The flow's own constraints leave ``scan_en`` and ``test_mode`` free;
       the sign-off modes hold them by case analysis.
     - sign-off slack in ``shift`` at the fast corner
   * - R11
     - A fusing workload takes 8,000 micro-ops per kcycle but sends only
       7,000 slots, so both goals cannot pass in one phase.
     - serious
     - Slots out are measured with every class disabled, micro-ops in with
       fusion on.
     - ``workload`` figures
   * - R12
     - With both macro columns facing east, M6 over half 1 carries the
       decode wires and the pins of half 0, more than it has tracks.
     - serious
     - The columns face a shared channel that holds the write and capture
       logic; decode pins are on M6.
     - global route with no overflow, M6 use over each column in runs/
   * - R13
     - About 52 gated groups on RVT ``ICGx1`` with no balancing give 84 to
       330 ps of skew.
     - serious
     - About sixteen coarse LVT gates at the trunk taps, hold multiplexers
       for per-entry enables, gated leaves balanced after the tree.
     - the project's insertion and skew script on the routed layout
   * - R14
     - The grid was sized on macro power alone; the clock adds about 7 mW and
       the logic's drop comes from the logic.
     - minor
     - The grid is sized for the workload's logic power plus 1.2 mW per
       macro, and its M6 landings are counted.
     - sign-off static drop at 2%
   * - R15
     - The pipeline put the pair check in the read cycle while the margins
       asked for a registered read.
     - minor
     - Read capture at edge 3, pair check at edge 4.
     - latency figure of ``workload``
   * - S1
     - During an APB reset the request copies the synchronized acknowledge,
       the core sees a new request and toggles back, and the pair circulates
       for as long as the reset lasts, each change an invented access.
     - serious
     - While either reset is seen, both toggles and the synchronizers of
       the other toggle are held at 0, and no access starts. Minimum reset
       length of four ``pclk`` periods.
     - bench run ``reset`` (each reset in every cycle of a transfer and its
       handshake)
   * - S2
     - The flush is registered, so the eight slots in the output register
       during the flush cycle's successor reach rename, while rename was told
       to discard only the flush cycle's slots; credits could be returned
       twice.
     - serious
     - Rename discards the slots shown in the flush cycle and the next, and
       returns their credits. The block restores only the slots still in
       the slot register.
     - bench run ``flush``
   * - S3
     - ``slt x5,x1,x2; addi x7,x7,1; bne x5,x0,L`` fused across the addi
       puts the branch ahead of it; a mispredict then discards the addi
       although it is older.
     - serious
     - Class 7 fuses only adjacent micro-ops.
     - bench run ``branch_class`` (nonadjacent compare and branch not fused)
   * - S4
     - ``slli x5,x6,3; addi x7,x7,1``, then decode stalls: the slli waits for
       six younger micro-ops that never come, and the block deadlocks.
     - serious
     - A possible producer is also settled when nothing younger is left
       upstream of the window.
     - bench run ``stall``
   * - T1
     - Depth 14, six ``lui x10`` to ``lui x15`` followed by six loads
       ``ld xN,0(xN)``, repeated at eight a cycle. Read without the
       specification's rule, the plan lets every unsettled producer of a
       full window leave, and one pair in three is lost at depth 14 with
       nothing gained in the refill.
     - minor
     - The specification already limits it: in a full window only the
       eight oldest positions may leave unsettled. The plan now states
       that rule. The bench run ``reach`` drives this stream and checks
       that every pair fuses from a depth of 14 up.
     - bench run ``reach`` at 16 (first block at lanes 0 to 3 at full
       rate, then under credit pulses); ``scripts/throughput_depths.sh``
       runs it at 12, 14, 16 and 20
   * - T2
     - Depths 12 and 13: the plan said a full window settles its eight
       oldest entries, while six and seven of them have six younger entries
       behind them. The select row gave no figure for depth 13 (14 values)
       and the plan gave no release for a producer with nothing behind it.
     - minor
     - Text corrected: at 12 and 13 eight a cycle comes from letting the
       oldest eight of a full window leave, at a cost in reach that the
       statement of work accepts. Depth 13 added; the release when nothing
       younger is in the block is stated.
     - ``scripts/throughput_depths.sh`` at 12 and 13; bench run ``stall``

Rows P1 to P5 came from the review of a draft of finer clock gating after
release 1.0: a gate for each prefetch queue entry, each window payload
entry and each macro clock pin, with ``test_mode`` on every test enable. A
reviewer who had the statement of work and the whole plan worked the draft
through the released layout's figures. The draft was withdrawn, and the
plan's sections Power and Clocking state what stands.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A window entry's write enable is known only at the end of the select
       cycle, whose loop closed at +6.3 ps. As a gate enable it loses the
       gate's delay and a leaf buffer against the hold multiplexer that it
       replaces, about 70 to 100 ps. Registering it instead writes the
       payload one edge after the valid bit, and rename receives an old
       micro-op twice.
     - serious
     - The window payload stays on hold multiplexers behind its one coarse
       gate.
     - release 1.0's timing stands (setup +6.3 ps at SS on r17); no change
   * - P2
     - The macro clock pins set the insertion delay, 327.5 ps at SS. An LVT
       gate (75 ps) in place of a tree buffer (25 to 30 ps) takes each
       macro branch to about 372 ps against the 350 ps limit. At full rate
       every bank is written and read in every cycle, so the gates would
       never close there, and at idle the saving exists only in the kit's
       placeholder macro model.
     - serious
     - No macro clock gates.
     - none needed; the power runs of r19 show the macros at 99.0 mW at
       full rate and 98.6 mW at idle, both from the placeholder model
   * - P3
     - 48 entry gates, 32 macro gates and five coarse gates make 85 gated
       groups against the 52 of row R13 and the seven of release 1.0. Each
       entry gate needs leaf buffers, so its output becomes a trunk: about
       130 new trunk nets in the middle of the block, with 18 ps of skew
       left. This repeats row R13.
     - serious
     - Only the prefetch queue in four gated groups of eight entries stays a
       candidate, judged on power measured at full rate and at idle.
     - power runs of r19: the queue's flip-flops take 4.2 mW at full rate
       and 0.1 mW at idle, where their coarse gate is already closed
   * - P4
     - ``test_mode`` held at 1 through capture opens every gate, so a
       stuck-at fault on any gate's enable passes every scan pattern (the
       queue gate's enable stuck at 0 stops every queue write), in all 96
       cores. This holds for release 1.0's seven gates.
     - serious
     - The specification (section Test mode) and the integration notes
       (section Test) state the capture protocol: ``test_mode`` follows
       ``scan_en``, or the chip drives both from its scan enable. A later
       layout takes the gates' test enable from ``scan_en``.
     - ``scripts/scan_capture.sh`` on r17's final netlist (run r20): a queue
       write is observed in capture with ``test_mode`` at 0, is lost with the
       queue gate's enable forced to 0, and escapes with ``test_mode`` at 1
   * - P5
     - Release 1.0's only power figure is a whole-run average, and 79.8 mW
       of it is the kit's placeholder macro model charging every clock
       edge. Figures over other windows compare unlike with unlike, and an
       idle saving in the macros would rest on that model.
     - serious
     - Power is measured at full rate and at idle, at TT and FF, with the
       logic stated apart from the macros and every macro figure marked as
       the placeholder model's. ``signoff`` judges power and IR drop over
       the full-rate window.
     - power runs of r19 (``make power``); integration notes, section Power

Row L1 came from the review of the two mends after release 1.0, the held
APB response at a core reset and the bound on a producer's wait. A
reviewer who had the statement of work, the changed specification and
plan, and the RTL and reference model worked trickles, bursts, credit
stalls, depths 12 to 20 and resets of each domain at every phase of a
transfer through both in simulation. The held values that cross between
the domains, including the latched address, data and direction on the
``pclk`` side, held in every case worked.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Depth 12, every credit returned at once: six lanes with ``lui x1``
       (no consumer) and five others, three cycles later eight lanes ending
       with ``lui x2``, then one micro-op a cycle. The second group only
       partly fits the window at its pair check, so ``lui x2`` waits a cycle
       in the prefetch queue. With the age counted from the write into the
       window it reaches rename in cycle 11. The same holds at depths 12 to
       15 for a lone ``lui`` taken as credits come back after a stall that
       filled the window and the queue.
     - serious
     - The age counts the edges after the pair check that leave the queue
       empty (specification, section Selection), so a cycle in the queue
       is not added to the three cycles of waiting. The latency argument
       in section Pipeline no longer assumes an empty queue.
     - bench run ``workload`` (latency figure over lone groups, the fusing
       phase, trickles and the queue cases); ``scripts/throughput_depths.sh``
       at every depth from 12 to 20
