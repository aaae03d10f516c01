====================================
mof: implementation plan
====================================

``mof`` is the nonadjacent macro-op fusion unit of the RV64 server core. It
sits between decode and rename, and one hardened instance is reused in all
96 cores. Decode sends up to eight micro-ops a cycle, rename takes up to
eight slots a cycle, and in between we look six micro-ops ahead for
producer-consumer pairs that can travel through rename as one fused
micro-op. The behaviour at the ports is specified in "mof: ports,
registers and behaviour"; this document covers how the block is built, its
floorplan and clocking, and the sizes and margins behind them.

The block runs at 900 MHz (1.111 ns) at the slow corner (SS, 0.63 V,
100 C) with 5% on-chip variation and 35 ps of setup uncertainty. It is one
flat level with sixteen ``fakeregfile_32x46`` macros.

Data flow
=========

The data moves west to east, and the floorplan follows it.

#. The input register takes the decode lanes next to the west edge.
#. The write stage rotates the lanes onto the eight banks by the buffer's
   tail and writes both halves of each bank. The buffer is 256 entries:
   micro-op i sits in bank i mod 8 at row (i div 8) mod 32.
#. The read stage issues up to eight of the oldest unread micro-ops a
   cycle, registers the read address, and the macros read at the next edge.
   The read data is captured in a flip-flop stage beside the macros with no
   logic in front of it, because the macro has only a typical-corner view.
#. The pair check looks at each arriving micro-op and its six predecessors
   and records its link, its chain parity bit and whether it could be a
   producer. The predecessors sit either in the same group or in a history
   register with the last micro-op of each bank, so the check never rotates
   the group: a micro-op in bank b finds the one d places older in bank
   b-d.
#. The window (``WINDOW_DEPTH`` entries) and the prefetch queue hold checked
   micro-ops. The selector walks the window from its head, forms up to eight
   slots under the credit limit, and advances the head. Freed entries are
   refilled at the same edge, up to the whole window below a depth of 14
   and up to eight from 14 up (see Window refill).
#. The merge crossbar reads the chosen producers and consumers into the slot
   register, and the output register next to the east edge drives rename.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Module
     - Work
   * - ``mof``
     - Top: flush register, reset synchronizers, wiring, scan ports.
   * - ``mof_buffer``
     - Input register, write rotation, sixteen ``mof_sram_2p``, read
       scheduling, read address and capture registers, ``dec_ready``.
   * - ``mof_sram_2p``
     - Wrapper of one ``fakeregfile_32x46``, both clocks on ``clk``, write
       mask tied to ones.
   * - ``mof_pair_check``
     - Links, chain parity and possible-producer bits; per-bank history.
   * - ``mof_prefetch``
     - Prefetch queue of P entries.
   * - ``mof_window``
     - Window entries, head and occupancy, claimed bits, refill.
   * - ``mof_select``
     - The selection walk, slot compaction and head advance.
   * - ``mof_merge``
     - Crossbar to the slot register, slot formatting, output register.
   * - ``mof_credit``
     - Rename credit counter.
   * - ``mof_csr``, ``mof_csr_core``
     - APB slave in ``pclk``; ``ENABLE`` and counters in ``clk``; the
       request and acknowledge handshake.
   * - ``mof_sync``, ``mof_reset_sync``, ``mof_clock_gate``
     - Two-stage synchronizer, reset synchronizer, clock-gate wrapper.

Sizes
=====

Prefetch queue
--------------

A window entry is reused only after a full trip through the read loop. An
entry freed at edge e lets the read stage issue again in cycle e+1, and the
micro-op read then reaches the window at edge e+4. In free flow it waits
one cycle for the next group's links, so it is selected and freed at edge
e+6. The loop is six cycles, so eight micro-ops a cycle need 48 entries
between the read address stage and the head of the window. With three
read stages of eight, the window and the queue together must hold at least
24 more. We size the queue as

    P = 8 * ceil((48 - WINDOW_DEPTH) / 8)

which gives 40 entries at a depth of 12 and 32 at 16 to 20. A multiple of
eight keeps each queue position on one bank, so the queue needs no input
multiplexer.

Window refill
-------------

A walk can free more than eight entries in one cycle, because a fused slot
frees both its producer and its consumer, and claimed consumers are passed
over. For example, a full window of 12 that holds six adjacent
``lui``/``addi`` pairs forms six fused slots and frees all twelve entries.
The refill takes up to R entries a cycle, oldest first, from the queue and
then from the arriving group:

    R = D for D below 14, and R = 8 from 14 up

While decode keeps the queue supplied, eight micro-ops a cycle need the
refill to take eight in every cycle, or to make up a short cycle later.
After a refill the window holds n entries, and the oldest n - 6 of them
have six younger entries behind them, so they are settled. The next walk
therefore passes at least n - 6 entries or forms eight slots, and leaves at
least min(D - 6, 8) entries free. From a depth of 14 that is always eight
or more, so a refill of eight is never short. At 12 and 13 it can be six or
seven, and a refill of eight can never make up the loss. That is what held
the fusing workload at 7,903 micro-ops per 1,000 cycles at depth 12. With
R = D the window is full after every refill while the queue is supplied.
In a full window the eight oldest positions may leave even when a possible
producer among them is still unsettled, so every walk frees at least eight
entries when credits allow. At 12 and 13 that lets two or one of them leave
early, a loss of reach that the statement of work accepts below 16. A
possible producer with nothing younger anywhere in the block counts as
settled, so a trailing producer leaves when decode goes idle.

From 14 up a walk can still free more than eight entries, up to the whole
window, and the window is then short until later walks free fewer than
eight. This costs no throughput by the bound above, and no reach either,
because only a full window lets a possible producer leave before its
consumer question is settled, and then only from its eight oldest
positions. The bench run ``reach`` checks this with six ``lui`` followed
by their six loads at eight a cycle, where every pair must fuse from a
depth of 14 up. We keep R at eight there, so the frozen
depth-16 logic is unchanged. ``tests/equivalence/run.sh``
(``make equivalence``) proves the RTL at the default depth sequentially
equivalent to the frozen commit.

Credits
-------

A slot is charged when it is formed (edge t), reaches rename in cycle t+2,
and a credit returned in that cycle is registered at edge t+2, added at
edge t+3 and used in cycle t+4. Four cycles of eight slots need 32
credits. ``RENAME_CREDITS`` stays at 40, which leaves one cycle for rename's
own delay in returning credits.

Latency
-------

Seven cycles for a group with nothing behind it, and eight in free flow,
where a group waits for the next group's links (table in the
specification). The limit is 10.

A possible producer can also wait for a consumer that decode has not sent
yet. Without a bound, a trickle of ``lui`` one a cycle, each with no
consumer, held each ``lui`` until six younger ones had arrived, 13 cycles
in all, and one every four cycles gave 31. Each micro-op therefore carries
an age, the edges after its pair check that left the prefetch queue
empty, up to 3, and a producer of age 3 is settled. Edges that leave
micro-ops in the queue do not count, because a consumer held back there by
a full window would otherwise be lost when credits come back after a
stall. The age runs from the pair check,
not from the write into the window, so that a micro-op that passes through
the queue for a cycle or two at depths 12 to 15 is not held longer. The
pair check ends at edge 4, three counted edges bring a producer to age 3
in cycle 8, and its slot reaches the port in cycle 10, the limit, at every
depth. In the window each entry keeps a two-bit
count of the edges after its write that left the queue empty, skipping
the first for an entry that came straight from the pair check, and it is
aged at 3, or at 2 when the queue is empty now.

The cost is reach under a slow decode: at one micro-op a cycle a consumer
more than three places behind its producer arrives after the producer has
left. At four or eight a cycle every distance up to six still fuses. The
aged term is formed from registered bits alone and joins the selector's
wait term early in the cycle, so it adds nothing to the select loop's
depth.

Flip-flops
----------

The estimate below is for the planned depth of 16 (P = 32).

.. list-table::
   :header-rows: 1

   * - Group
     - Bits
   * - input register
     - 8 x 92 + 8 = 744
   * - read address and capture stages
     - 8 x 6 + 8 x 92 + 20 = 804
   * - pair-check history
     - 8 x 32 = 256
   * - prefetch queue
     - 32 x 100 = 3,200
   * - window
     - 16 x 101 = 1,616
   * - slot register
     - 8 x 127 = 1,016
   * - output register
     - 8 x 120 + 8 = 968
   * - counters, enables, credits, APB, pointers
     - about 500
   * - total
     - about 9,100

Cell count
----------

The depth is chosen within 12 to 20 to come nearest 50,000 placed
instances, fill, decap and tap cells not counted. Depth 16 gave the fewest
cells of the three synthesized (12, 16 and 20), because a depth of 12 needs
a larger prefetch queue and a bank multiplexer on every window entry (run
record r01).

The first estimate of about 43,000 cells before repair and 50,000 placed
instances was too low, and the size target is now the measured size. At
depth 16 the frozen RTL synthesizes to 62,976 cells, the sixteen macros
included, with 9,314 flip-flops and seven clock gates. Placement replaces
the 7,208 buffers that synthesis inserts, so 55,752 standard cells come
before repair. The block places as 65,833 instances in run r09 and routes
as 77,307 cells. Most of the 11,474 cells added after placement are hold
buffers on the decode inputs and the scan paths, and the run record r09
accounts for all of them.

The table splits the block by unit. Each unit was synthesized with the
flow's own settings and its hierarchy kept, so the cells are counted where
the RTL puts them. The units add up to 69,321 standard cells, 10% more than
the flat synthesis, because the flat run maps across the unit boundaries
and folds most of the inverters behind the flip-flops into the next gate.
The areas agree within 2.5%, so the split holds for the flat block too.

.. list-table::
   :header-rows: 1
   :widths: 17 9 9 8 9 9 39

   * - Unit
     - First estimate
     - Cells
     - Of which buffers
     - Flip-flops
     - Area (um2)
     - Difference from the estimate
   * - ``mof``
     - 2,000
     - 42
     - 8
     - 1
     - 4.7
     - The port registers sit in ``mof_buffer`` and ``mof_merge``, so the
       top keeps the flush register and wiring.
   * - ``mof_buffer``
     - 8,000
     - 10,267
     - 746
     - 1,651
     - 1,214.9
     - The write rotation is an eight-way multiplexer on each of 736 bits,
       and the pointers are formed ahead for every take and issue.
   * - ``mof_pair_check``
     - 5,000
     - 8,540
     - 1,486
     - 216
     - 918.8
     - Every lane takes each of its six predecessors from the group or the
       history, and makes about 230 five-bit register compares.
   * - ``mof_prefetch``
     - 4,000
     - 14,913
     - 834
     - 3,366
     - 1,852.0
     - 3,296 payload bits with a write enable, each with its own hold
       multiplexer.
   * - ``mof_window``
     - 4,000
     - 10,837
     - 1,029
     - 1,733
     - 1,411.5
     - 1,648 payload bits, each with the hold multiplexer and a refill
       multiplexer from two queue positions and one bank.
   * - ``mof_select``
     - 3,000
     - 3,166
     - 305
     - 0
     - 340.6
     - As estimated.
   * - ``mof_merge``
     - 14,000
     - 18,027
     - 2,216
     - 1,936
     - 2,355.7
     - The crossbar is as estimated. The slot and output registers, the
       zeroing of invalid slots and the consumer fields formed at every
       position come on top.
   * - ``mof_credit``
     - 300
     - 201
     - 9
     - 10
     - 22.9
     - As estimated.
   * - ``mof_csr``, ``mof_csr_core``
     - 2,500
     - 3,297
     - 503
     - 389
     - 407.6
     - Each of the eight 32-bit counters has its own pending count and a
       32-bit sum for reads.
   * - ``mof_sync``, ``mof_reset_sync``, ``mof_clock_gate``
     - small
     - 31
     - 0
     - 12
     - 6.3
     - Two synchronizers, four reset synchronizers and seven clock gates.
   * - units together
     - 43,000
     - 69,321
     - 7,136
     - 9,314
     - 8,535.1
     -
   * - flat synthesis (run r09)
     -
     - 62,960
     - 7,208
     - 9,314
     - 8,329.3
     -

The sixteen ``mof_sram_2p`` macros add 1,318.6 um2 to both totals.

Two things carry most of the difference. ASAP7 has no flip-flop with an
enable, and synthesis uses only DFFHQNx1, whose one output is inverted. A
stored bit with a write enable therefore takes the flip-flop and a hold
multiplexer of two gates, where the first estimate allowed little more
than the flip-flop. The prefetch queue and the window hold 4,944 such
bits. The estimate also left out the multiplexers in front of the
crossbar: the refill of every window entry, the choice of each pair-check
predecessor and the write rotation. The flip-flops themselves are within
3% of the table above.

Floorplan
=========

Outline
-------

The core is a rectangle 1.6 times as tall as wide, sized from the measured
cell area after synthesis at 48% starting utilization, with the sixteen
macros (6.08 um by 16.8 um each, 1,634 um2 in all) counted in. With the
9,648 um2 of the frozen RTL's synthesis (macros included) the core is
113.832 um wide and 181.980 um tall. With the 2 um margin the die is
117.901 um by 186.242 um, 21,958.1 um2.

That outline is fixed from then on, so that the block keeps its place and
its pins in the core's floorplan. The flow sets the die and core boxes
instead of the utilization. The mended RTL synthesizes to 10,002 um2 (as
the floorplan step counts it), which is 48.3% of the same core. Sized from
its own area, its die grew to 118.121 um by 186.594 um (run r25, try 5)
and pins of the west edge moved.

Macros
------

The macros stand in two columns of eight near the west edge, bank 0 at the
south. The LEF puts every macro pin on the left edge on M4. Half 0 sits
flush with the west core edge and is mirrored (MY), so its pins face east.
Half 1 stands about 30 um further east, unmirrored, so its pins face west.
Both columns face one shared channel, which holds the input register, the
write rotation, the read address registers and the capture register. The
pair check sits just east of half 1, the queue and window in the middle,
and the slot and output registers near the east edge.

Within a column the macros stand 2 um apart. The macros block M1 to M4,
and M5 and M7 run vertically, so over a macro M6 is the only layer that
crosses a column from west to east, while the seven channels between the
macros of a column carry M2 and M4 across as well. Over the 134 um of
macros in a column there are 2,100 M6 tracks (0.064 um pitch). One in four
is reserved, leaving 1,575, and the power grid's M6 landings take roughly
a tenth of those, leaving about 1,400. Half 0 is crossed by the 745 decode
wires and half 1 by the 736 capture-register outputs on their way east,
about half of the free tracks each. The landings are not spread evenly,
though. They sit where the M5 straps cross the column, and in r09 global
routing overflowed only in those gcells (x 7.4 um and 39.9 um). Each 2 um
channel adds about 55 M2 and 41 M4 tracks, about 670 for a column.

Each macro input needs about 50 ps of hold at every corner, so we leave
room beside the pins for a few delay cells per input.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Pitch
   * - west
     - ``dec_valid``, ``dec_uop``, ``dec_ready`` (745) on M6, off the
       reserved tracks, lane order south to north
     - 3 free tracks in 4 over 172 um: 2,015 places, one pin every second
       free track or so
   * - east
     - ``ren_valid``, ``ren_uop``, ``ren_credit`` (972), slot order
     - same as west
   * - south
     - ``clk`` near the middle, ``rst_n``, ``flush_valid``, ``pclk``,
       ``presetn``, APB (81), test (18)
     - about 110 pins over 108 um

Layers
------

Signals route on M1 to M7. The grid uses M1 and M2 followpins, M8
horizontal and M9 vertical straps, and stacked vias down to the rails and
to the macros' M4 supply pins. One track in four on M6 and on M7 is written
as a routing obstruction before routing, for the chip's own nets across the
core. Every cell with six or more signal pins gets one site (0.054 um) of
padding on each side in every placement and legalization step.

Clocking
========

``clk`` reaches every flip-flop and both clock pins of every macro. The
trunk (every net that drives a clock buffer, inverter or gate) is routed on
M6 and M7. Seven coarse LVT clock gates (``ICGx2_ASAP7_75t_L``), one per
large register group (input register, read capture register, prefetch
queue, window payload, slot register, output register and counters), sit
at the trunk taps, their test enable on ``test_mode``. Each gate's enable includes its domain's reset, so a
synchronous reset reaches the registers behind it. Per-entry write enables
are hold multiplexers, not gates.

The tree is built of ``BUFx12_ASAP7_75t_SL`` with balanced levels. At the
slow corner each LVT level took about 38 ps, and the gated branches (clock
gate plus five levels under it) reached 362 ps, so the SLVT buffer is used
to stay under 350 ps. The tree's few hundred buffers hardly move the SLVT
share.

The tree is built without dummy loads, so a leaf net drives flip-flops or
macro clock pins and nothing else. Only the nets above the leaves are
trunks, and the leaves may use M2 to M5 like any signal, which saves a via
stack from M6 down to every flip-flop. The global router's clock layer
range is only advice to the detailed router, which left the trunks on the
lower layers in thousands of places in r09, and routed whole and first
(r10) it still ran their stacks along M2 to M5 beside the pins. The trunks
are therefore built first, in two parts, with every other net set aside
(``flow/trunks.tcl``): each pin of a trunk gets a net of its own from the
pin straight up to a pad on M6, clear of the supplies, the reserved tracks
and the other pads, and these stacks are routed alone; then each trunk is
routed alone on M6 and M7 between the M6 metal of its stacks, and the two
wirings become the trunk's wire. The trunks' clock cells stand 0.3 um
clear of the M5 straps, so that a straight stack fits. The trunks are then
held as fixed special wiring, with the router's minimum-area patches,
while the other nets are routed around them, and get their own wires back
at the end. The post-route ECO holds them the same way.

The macros' clock pins are taken off the tree while it is built, because
the tree builder would give them a separate, early branch. Afterwards each
macro gets a buffer of its own beside its clock pins, a twin of a free leaf
buffer driven from the same net. Of the free leaves within 40 um the one
whose input arrives earliest is copied, since the twin's own wire to the
macro comes on top. The macros then share the flip-flops' insertion delay.

.. list-table::
   :header-rows: 1

   * - Budget at SS
     - Trunk
     - Leaves
     - Total
   * - insertion delay
     - 250 ps
     - 100 ps
     - at most 350 ps
   * - skew
     - 40 ps
     - 40 ps
     - at most 80 ps

``pclk`` clocks the APB side only (about 90 flip-flops) and is asynchronous
to ``clk``. Every path between them goes through a two-stage synchronizer
or is held data qualified by one, and is bounded by a maximum delay of one
``clk`` period.

Stage timing at SS
==================

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - decode port to input register
     - 1,111 - 445 (port) - 35 (uncertainty) - setup, about 600 ps of wire
       across the half-0 column
   * - input register to macro write pins
     - rotation by the tail (three levels of 2:1 multiplexers) and the
       channel wire
   * - macro read data to capture register
     - 218 ps typical, plus 10% derate for the typical-only view, then wire
   * - pair check
     - predecessor masks registered a stage early; each predecessor compared
       with the consumer's own registers; chain parity in one step, because
       only ADD is both a consumer and a producer
   * - select
     - per-entry terms in window positions, a prefix scan around the circle
       from the head for the slots up to each entry and one for the waiting
       candidates, leave bits straight from both, one-hot slot selects and a
       16-input AND-OR per payload bit; the refill and the queue read pick
       among values formed ahead, by leave bits taken at the tail (R + 1
       values, nine at depths of 14 and more, thirteen at 12 and fourteen at 13)
   * - output register to rename port
     - clock-to-output plus wire, against 500 ps of output delay

Resets
======

Both resets are synchronized into both domains, so each domain knows when
either is asserted, and the request and acknowledge toggles are held at 0
while either is seen. The minimum length of 40 ns (four ``pclk`` periods)
lets the slower domain see the assertion and the other toggle reach 0 and
cross its synchronizer before the faster domain leaves reset. All
flip-flops reset synchronously, because the ASAP7 scan flip-flops have no
asynchronous reset.

Power
=====

The static drop budget is 2% of the supply on each rail, 14 mV at the
typical 0.7 V. Planning estimate, before any workload power: with about
40 mW of logic spread over the core and 1.2 mW per macro, the rails between
M5 straps take about 0.1 mV, M5 between M8 straps 0.3 mV, the stacks from M5
to M8 1.4 mV, and the macro path (M4 pins, their vias and stacks) 3 to 4 mV,
with every M9 strap fed. The grid's M5 straps collect the rails and carry
them to places where the M6 and M7 landings miss the reserved tracks,
because about half of the rail heights fall on a reserved M6 track.

The grid is sized for a 2% static drop on each rail at the workload's
power: the logic's own power from the fusing phase of the workload run,
about 7 mW of it in the clock, plus 1.2 mW for each of the sixteen
macros. M8 and M9 carry the current; the M6 and M7 landings of the via
stacks are counted in the routing budget.

Measured on the released layout (run r19), the block takes 147.5 mW at
full rate and TT, of which 48.4 mW is logic (10.6 mW in the clock tree)
and 99.0 mW is the macros, and 102.8 mW at idle, of which 4.2 mW is
logic. The macro figures come from the kit's placeholder model, which
charges every clock edge, plus 1.2 mW per macro, so they stay almost the
same at idle. Static drop at full rate is 1.13% on the worse rail.

Clock gating
------------

Finer clock gating was weighed after release 1.0 and not taken (design
review rows P1 to P3 and P5). The seven coarse gates stay as they are,
for these reasons:

- A gate on each window payload entry takes its enable from the end of
  the one-cycle select loop, which closed at +6.3 ps. The gate's delay
  and its leaf buffer would cost that loop about 70 to 100 ps, and
  registering the enable instead would write the payload one edge after
  its valid bit.
- Every macro is written and read in every cycle at full rate, so gates on
  the macro clock pins would save power only at idle, and there only by
  the placeholder model. Their delay on the macro branches would take the
  insertion delay from 327.5 ps to about 372 ps at SS, over the 350 ps
  limit.
- Dozens of entry gates would each need leaf buffers and turn their
  outputs into trunks, which repeats row R13 with about 130 new trunk nets
  and 18 ps of skew left.

The one candidate left is the prefetch queue in four gated groups of eight
entries. The measured figures bound its gain: the queue's flip-flops take
4.2 mW at full rate, under 3% of the block, and 0.1 mW at idle, where
their coarse gate is already closed.

Test
====

Eight scan chains of equal length (within 5%) are stitched by location
after placement. A chain that passes from ``clk`` to ``pclk`` flip-flops, or
back, goes through a lockup latch (``DLLx1``), and no chain ends on a
synchronizer's first stage. In shift mode both clocks run at 10 ns from
the tester, ``test_mode`` opens every clock gate and ``scan_en`` selects
the scan inputs. In capture both are 0, so the gates close as in mission
mode and a fault on a gate's enable can be observed (design review row
P4). Release 1.0.1 keeps ``test_mode`` on the gates' test enable and
states this protocol for the chip. A later layout takes the test enable
from ``scan_en`` itself, which makes the protocol hold by construction.
