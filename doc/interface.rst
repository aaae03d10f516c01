=====================================
mof: ports, registers and behaviour
=====================================

The block ``mof`` sits between decode and rename of one core. Decode hands it
up to eight 92-bit micro-ops a cycle. The block stores them in a 256-entry
buffer, checks them in program order for producer-consumer pairs that match
one of eight pattern classes, and hands rename up to eight 120-bit slots a
cycle, each holding one single micro-op or one fused pair. Rename grants
slots by credits. A flush from the branch unit empties the block, and an APB3
port enables the pattern classes and reads one fused-pair counter per class.

This document gives everything that can be seen at the ports, cycle by
cycle, so that a model built from it predicts every slot, every value of
``dec_ready`` and every APB response. Internal names are used only where a
rule needs them.

Cycles are counted on ``clk``. "Edge t" is the rising edge of ``clk`` that
ends cycle t. A register "loaded at edge t" shows its new value in cycle t+1.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 8 61

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.111 ns.
   * - ``rst_n``
     - in
     - 1
     - async
     - Core-domain reset, active low.
   * - ``dec_valid``
     - in
     - 8
     - clk
     - Lane valid. Lane 0 is the oldest.
   * - ``dec_uop``
     - in
     - 736
     - clk
     - Eight micro-ops, lane k at bits 92k+91 to 92k.
   * - ``dec_ready``
     - out
     - 1
     - clk
     - Registered. Lanes are taken in a cycle with ``dec_ready`` high.
   * - ``ren_valid``
     - out
     - 8
     - clk
     - Slot valid, a prefix, slot 0 oldest. Registered.
   * - ``ren_uop``
     - out
     - 960
     - clk
     - Eight slots, slot k at bits 120k+119 to 120k. Registered.
   * - ``ren_credit``
     - in
     - 4
     - clk
     - Number of slots freed by rename in this cycle, 0 to 8.
   * - ``flush_valid``
     - in
     - 1
     - clk
     - Empties the block.
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to ``clk``. May stop between
       transfers, outside a reset.
   * - ``presetn``
     - in
     - 1
     - async
     - APB-domain reset, active low.
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - pclk
     - APB3 control.
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - Byte address.
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - Write data.
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - Read data, from a ``pclk`` register.
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - pclk
     - APB3 response, from ``pclk`` registers.
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - Test controls. Both are 0 in mission mode.
   * - ``scan_in``
     - in
     - 8
     -
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 8
     -
     - Scan chain outputs. Tied low in the RTL; the chains are stitched
       after placement.

Every input except ``clk``, ``pclk``, the resets and the test ports lands on
a register, and every output comes from one. ``dec_ready`` also passes an
AND gate with the inverted core-domain reset, so it is low in every cycle in
which that reset is seen, the first one included. ``ren_valid`` can still
show slots in that first cycle; rename is reset by the same core reset.

Parameters
==========

.. list-table::
   :header-rows: 1

   * - Parameter
     - Default
     - Range
     - Meaning
   * - ``WINDOW_DEPTH``
     - 16
     - 12 to 20
     - Entries in the scan window (D below).
   * - ``RENAME_CREDITS``
     - 40
     - 8 to 63
     - Credits held after reset.

Three sizes follow from them. The prefetch queue holds
P = 8 * ceil((48 - D) / 8) entries (40 at D = 12, 32 at D = 16 to 20). The
window takes at most R micro-ops a cycle, with R = D for D below 14 and
R = 8 from 14 up. The fusion reach is six: the two halves of a pair are at
most six micro-ops apart in program order.

Micro-op format
===============

Decode forms the 92-bit micro-op. The block reads only the fields marked
"used"; it carries every bit unchanged to rename.

.. list-table::
   :header-rows: 1
   :widths: 10 10 14 66

   * - Bits
     - Field
     - Used
     - Meaning
   * - 91:53
     - ``pc``
     - no
     - Virtual address of the instruction.
   * - 52
     - ``rvc``
     - fused slot
     - Compressed (16-bit) instruction.
   * - 51:31
     - ``imm``
     - yes
     - Immediate as decode formed it, 21 bits.
   * - 30:28
     - ``funct3``
     - yes
     - RISC-V funct3.
   * - 27:22
     - ``kind``
     - yes
     - Micro-op kind, see below.
   * - 21:17
     - ``rs2``
     - yes
     - Second source register.
   * - 16:12
     - ``rs1``
     - yes
     - First source register.
   * - 11:7
     - ``rd``
     - yes
     - Destination register.
   * - 6
     - ``rd_we``
     - yes
     - Writes ``rd``.
   * - 5
     - ``rs1_re``
     - yes
     - Reads ``rs1``.
   * - 4
     - ``rs2_re``
     - yes
     - Reads ``rs2``.
   * - 3
     - ``branch``
     - yes
     - Branch or jump.
   * - 2
     - ``store``
     - yes
     - Store or atomic memory operation.
   * - 1
     - ``serial``
     - yes
     - Serializing operation (fence, CSR access, system call).
   * - 0
     - ``load``
     - no
     - Memory read.

Only these ``kind`` codes take part in fusion. Every other code is an
ordinary micro-op.

.. list-table::
   :header-rows: 1

   * - ``kind``
     - Name
     - Instructions
   * - 1
     - LUI
     - ``lui``
   * - 2
     - AUIPC
     - ``auipc``
   * - 3
     - ADDI
     - ``addi``
   * - 4
     - ADD
     - ``add``
   * - 5
     - SLLI
     - ``slli``; the shift amount is ``imm[5:0]``
   * - 6
     - SRLI
     - ``srli``; the shift amount is ``imm[5:0]``
   * - 7
     - LOAD
     - integer loads; ``funct3`` gives the size
   * - 8
     - SLT
     - ``slt`` and ``sltu``
   * - 9
     - BRANCH
     - conditional branches; ``funct3`` 0 is ``beq``, 1 is ``bne``

The block trusts the fields as given. It never checks that ``kind`` and the
flags agree.

Slot format
===========

A slot is 120 bits. Bits 91:0 are the single micro-op, or the producer of a
fused pair, unchanged. The upper bits describe the consumer of a fused pair
and are zero in a single slot. A slot whose ``ren_valid`` bit is low reads
0.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Value in a fused slot
   * - 91:0
     - ``uop``
     - The producer.
   * - 92
     - ``fused``
     - 1.
   * - 95:93
     - ``class``
     - Pattern class, 0 to 7.
   * - 98:96
     - ``distance``
     - Consumer position minus producer position in program order, 1 to 6.
   * - 99
     - ``c_rvc``
     - The consumer's ``rvc``.
   * - 102:100
     - ``c_funct3``
     - The consumer's ``funct3``.
   * - 107:103
     - ``c_source``
     - Class 5: the consumer's source that is not the producer's
       destination. Other classes: 0.
   * - 119:108
     - ``c_imm``
     - Classes 0 to 4 and 6: the consumer's ``imm[11:0]``. Class 7:
       ``imm[12:1]``. Class 5: 0.

A fused slot stands in the producer's place in program order. The
micro-ops between the producer and the consumer follow it, so the consumer
moves up to its producer. It writes the producer's destination, which the
consumer also writes (class 7 is the exception, see below). An exception on
a fused slot is taken at the producer's ``pc``, and the core restarts from
there, which replays the micro-ops in between as well.

Fusion
======

Pattern classes
---------------

Each class names a producer kind P and a consumer kind C. In the rules, p is
the producer, c the consumer, and d their distance (c's position minus p's).
Every class needs ``p.rd_we = 1`` and ``p.rd != 0``.

.. list-table::
   :header-rows: 1
   :widths: 6 16 10 10 58

   * - Class
     - Name
     - P
     - C
     - Further rules on p and c
   * - 0
     - ``lui_addi``
     - LUI
     - ADDI
     - A
   * - 1
     - ``auipc_addi``
     - AUIPC
     - ADDI
     - A
   * - 2
     - ``lui_load``
     - LUI
     - LOAD
     - A
   * - 3
     - ``auipc_load``
     - AUIPC
     - LOAD
     - A
   * - 4
     - ``add_load``
     - ADD
     - LOAD
     - A, and ``c.imm = 0``
   * - 5
     - ``slli_add``
     - SLLI
     - ADD
     - ``p.imm[5:0]`` is 1, 2 or 3. ``c.rd_we = 1``, ``c.rd = p.rd``,
       ``c.rs1_re = 1``, ``c.rs2_re = 1``, and exactly one of ``c.rs1``
       and ``c.rs2`` equals ``p.rd``. The other one is the consumer's other
       source.
   * - 6
     - ``slli_srli``
     - SLLI
     - SRLI
     - A
   * - 7
     - ``slt_branch``
     - SLT
     - BRANCH
     - d = 1, ``c.funct3`` is 0 or 1, ``c.rs1_re = 1``,
       ``c.rs1 = p.rd`` and ``c.rs2 = 0``.

Rule A is ``c.rd_we = 1``, ``c.rd = p.rd``, ``c.rs1_re = 1`` and
``c.rs1 = p.rd``.

Class 7 needs a reading of the first fusion condition, because a branch
writes no register. We take the fused slot to write the producer's
destination itself, so the pair behaves as the two micro-ops would. The
class is off after reset (see ``ENABLE``). It fuses only adjacent micro-ops:
were the branch moved up past other micro-ops, a mispredict would discard
them although they are older than the branch.

Links
-----

A micro-op c is linked to the micro-op p that is d places older
(1 <= d <= 6) when p and c match an enabled class, and every micro-op b
strictly between them meets all of these:

* b does not read ``p.rd`` (``b.rs1_re = 1`` with ``b.rs1 = p.rd``, or
  ``b.rs2_re = 1`` with ``b.rs2 = p.rd``);
* b does not write ``p.rd`` (``b.rd_we = 1`` with ``b.rd = p.rd``);
* in class 5, b does not write the consumer's other source (``b.rd_we = 1``
  with ``b.rd`` equal to it, x0 included);
* b has none of ``branch``, ``store`` and ``serial`` set.

The flags of p and c themselves are not checked against the last rule.
Because nothing between them may touch ``p.rd``, c is the first micro-op
after p that touches it, so a micro-op has at most one link to a younger one
and at most one to an older one. Links form chains.

The link is found when c passes the pair check, using the class enables of
that cycle. p may by then have left the block; the link then stays unused.
Only micro-ops taken since the last reset or flush count.

Chain parity
------------

Pairs do not overlap and the oldest link of a chain is taken first. Each
micro-op c gets a selected bit when it passes the pair check:
``selected(c) = linked(c) and not selected(p)``, where p is c's producer.
So along a chain the first, third and fifth links are selected. The bit
never changes later. A selected link fuses if its producer is still in the
window when both are there; otherwise neither end is fused by that link
(see Selection).

Pipeline
========

With the buffer empty, rename credits available and nothing else in the
block, a micro-op taken at edge 0 goes through these stages.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - In cycle
     - Stage
     - Work
   * - 1
     - input
     - Held in the input register. Written to the buffer at edge 1. May be
       issued for reading in the same cycle.
   * - 2
     - read address
     - Read address registered at edge 1. Macros read at edge 2.
   * - 3
     - read data
     - Macro output. Captured at edge 3.
   * - 4
     - pair check
     - Links and selected bits formed. Into the window, or the prefetch
       queue, at edge 4.
   * - 5
     - select
     - Slots chosen; loaded into the slot register at edge 5.
   * - 6
     - merge
     - Slots formatted; loaded into the output register at edge 6.
   * - 7
     - port
     - ``ren_valid`` is high.

The latency from the decode port to the rename port is therefore 7 cycles
for a group with nothing behind it. In free flow at eight a cycle, a group
waits one cycle in the window for the next group's links, so the latency is
8 cycles.

A micro-op finds the buffer empty when nothing older is left unread in
the buffer at the edge that takes it. Such a micro-op, with a credit count
of at least eight in every cycle from the one that ends with its take
until it reaches rename, reaches the rename port in cycle 10 at the latest,
at every window depth. It passes the pair check at edge 4. Each later
edge either leaves the prefetch queue empty, which ages the micro-op and
every possible producer older than it by one, or leaves micro-ops in the
queue, which happens only when that edge fills the window or takes R
micro-ops into it. At depths 12 and 13, where R = D, such an edge leaves
the window full, and it is the full-window rule of Selection, not the age,
that lets the eight oldest micro-ops leave in the next cycle. From 14 up,
where R is eight, such an edge takes eight micro-ops into the window, since
with eight or more credits a walk always leaves room for eight, and each
micro-op that stays in the window then has at least six younger ones in
the next cycle. These cases of ``settled(k)`` in Selection, the age, the
full window and six younger micro-ops, therefore bring the micro-op to the
walk, with nothing before it waiting, in cycle 8 at the latest. A trickle
of possible producers with no consumer, one a cycle, gives exactly 10.

A cycle with fewer credits is a stall of rename and delays the micro-op
further. After a stall that filled the window and the prefetch queue, a
micro-op taken in the last cycle without credits finds no room to be read
in the next cycle and reaches rename in cycle 11.

Decode port
===========

In a cycle with ``dec_ready`` high, the block takes lanes 0 to n-1, where n
is the number of leading ones of ``dec_valid`` (lanes after the first 0 are
ignored). The taken micro-ops get consecutive positions in program order.

``dec_ready`` is a register. Let O be the number of micro-ops in the input
register plus those in the buffer that the macros have not yet read (this
includes those in the read address stage). ``dec_ready`` is high in cycle
t+1 exactly when all of these hold:

* the core-domain reset is seen neither in cycle t nor in cycle t+1, and
* ``flush_valid`` is low in cycle t, and
* O after edge t is at most 248.

So ``dec_ready`` is low in the cycle after a flush request, and the buffer
never overflows.

Buffer and reads
================

Micro-op number i (counted from 0 after each reset or flush) is held in bank
i mod 8 at address (i div 8) mod 32 of both halves, bits 45:0 in half 0 and
91:46 in half 1.

In each cycle the block issues r micro-ops for reading, the oldest not yet
issued, with r = min(8, A, S):

* A is the number of micro-ops in the buffer not yet issued, plus those in
  the input register (written at the end of this cycle).
* S is D + P minus the number of micro-ops in the read address, read data
  and pair check stages, the prefetch queue and the window, all as of the
  start of the cycle. Micro-ops that leave the window at the end of this
  cycle are not yet counted as gone.

Issued micro-ops move one stage a cycle and reach the pair check three
cycles after issue. They arrive there in groups of up to eight consecutive
micro-ops.

Pair check, prefetch queue and window
=====================================

In the pair check cycle each arriving micro-op gets its link (distance and
class) and its selected bit against its six predecessors, whether they
arrive in the same group or earlier.

It also gets a "possible producer" bit: set when it meets the producer
rules of some class (kind, ``rd_we = 1``, ``rd != 0``, and for class 5 only,
the shift amount), whatever the enables.

At the end of the pair check cycle the window is refilled. The window holds
micro-ops in program order, at most D. Let n be its occupancy during the
cycle and a the number of micro-ops that leave it at the end of the cycle
(see Selection). It then takes, oldest first, up to
min(R, D - n + a) micro-ops, first from the prefetch queue and then from the
arriving group. The rest of the arriving group joins the prefetch queue. The
queue never overflows, because reads are issued against S.

Selection
=========

In each cycle the window's micro-ops are numbered by age, k = 0 (oldest) to
n-1. Each carries its link (distance ``d(k)``), its selected bit
``s(k)``, its possible-producer bit ``pp(k)``, a claimed bit (set for a
consumer whose fused slot has already been sent while it waits for the
window's head) and its age ``a(k)``. The age is the number of edges after
the one that ends k's pair check cycle that left the prefetch queue empty,
counted up to 3. For a micro-op that goes straight from the pair check into
the window at edge 4, the age is 0 in cycle 5, and 1, 2 and 3 in cycles 6,
7 and 8 if the queue stays empty. Edges that leave micro-ops in
the queue do not count, because a consumer can wait there for room in a
full window.

For each k:

* ``skip(k)``: k is claimed, or ``s(k) = 1`` and ``d(k) <= k`` (its producer
  is in the window).
* ``fuse(k)``: some j with k < j < n has ``s(j) = 1`` and ``j - d(j) = k``.
  That j is k's consumer.
* ``settled(k)``: ``n - 1 - k >= 6``, or the window is full (n = D) and
  k < 8, or no micro-op younger than the window is anywhere in the block
  (the input register, the buffer, the read address, read data and pair
  check stages and the prefetch queue are all empty), or ``a(k) = 3``.
* ``wait(k)``: ``pp(k) = 1``, ``fuse(k) = 0`` and ``settled(k) = 0``.

Let L = min(8, C), where C is the credit count (see Credits). Walking k
upwards from 0 and counting slots from 0, each micro-op is handled as
follows, and the walk ends at the first stop:

#. If ``skip(k)``, pass over it. It forms no slot.
#. Otherwise, if L slots are already formed, stop.
#. Otherwise, if ``wait(k)``, stop.
#. Otherwise k forms the next slot: a fused slot with its consumer if
   ``fuse(k)``, else a single slot.

The micro-ops before the stop (all n if there is none) leave the window at
the end of the cycle, emitted or passed over. A consumer whose producer
formed a fused slot but which stands after the stop gets its claimed bit and
stays until the head reaches it. The slots go to the slot register at the
end of the cycle, in walk order, and reach ``ren_valid`` and ``ren_uop`` two
cycles later. No slot is formed in a cycle in which the flush register is
set (see Flush) or the core-domain reset is active.

Some consequences:

* A possible producer leaves unfused only once its consumer question is
  settled. Pairs that straddle two groups fuse at every distance.
* The age bounds how long a possible producer waits for a consumer that
  decode has not sent, and with it the latency (see Pipeline). With the
  queue empty, a producer that enters the window at edge e waits there
  until cycle e + 4 at the latest, so its consumer must enter the window by
  edge e + 3. When decode sends one micro-op a cycle, pairs more than three
  apart leave unfused. At four or eight a cycle every distance fuses.
* The full-window case keeps micro-ops moving at small depths: with the
  window full, the eight oldest micro-ops may always leave. At a depth of 14
  or more each of them already has six younger micro-ops in the window, so
  the case changes nothing there. At 12 and 13, a possible producer among
  the eight oldest whose consumer is not yet in the window leaves unfused.
  This is where window depth limits reach.
* A walk can pass more than eight entries, because a fused slot frees two
  and claimed consumers are passed over. Below a depth of 14 the window
  takes back all of them at the same edge, as far as the queue and the
  arriving group hold micro-ops, since a window left short there
  would stop the next walk early at a possible producer. From 14 up it takes
  back eight a cycle and can be short for a few cycles, which costs neither
  rate nor reach. The bench's fusing workload holds eight micro-ops a cycle
  at every depth from 12 to 20.
* If a producer leaves unfused, its selected consumer is not fused by that
  link, and the next link of the chain stays unselected.
* A group followed by nothing (decode stalls) leaves as soon as all of it
  has passed the pair check.

Credits
=======

The block holds a credit counter C, loaded with ``RENAME_CREDITS`` by the
core-domain reset. ``ren_credit`` is registered at every edge (the register is cleared in
reset cycles, so credits returned then are dropped). At each edge
C becomes C minus the slots formed in this cycle, plus the registered
``ren_credit`` value of this cycle, plus, in a flush, the slots that the
flush removes from the slot register. A slot is charged when it is formed.

A credit charged at edge t reaches rename at cycle t+2. If rename returns it
in that cycle, it is registered at edge t+2, added to C at edge t+3, and used
in cycle t+4. The loop is four cycles, so 32 credits hold eight slots a
cycle, and the default of 40 leaves one cycle for rename's own delay.

Rename must return a credit for every slot shown to it with ``ren_valid``,
including the slots it discards after a flush, and never more than that.
The counter is six bits wide; returning more credits than slots shown is
outside the specification.

Flush
=====

``flush_valid`` is registered at every edge into the flush register. Take
``flush_valid`` high in cycle N:

* Cycle N: the block works as usual. A transfer from decode in cycle N is
  taken into the input register, and will be discarded.
* Cycle N+1: the flush register is set. ``dec_ready`` is low. No slot is
  formed. ``ren_valid`` shows the slots formed in cycle N-1.
* Edge N+1: the input register, buffer, read stages, pair check history,
  prefetch queue, window, slot register and output register are emptied.
  Numbering of micro-ops restarts at 0. C gains the slots that were in the
  slot register (formed in cycle N), which never reach the port.
* Cycle N+2: ``ren_valid`` is low, and ``dec_ready`` follows the rules of
  the decode port (high unless there is a reset or a new flush).

Rename must discard the slots it sees in cycles N and N+1, and return their
credits as usual. The slots of cycle N+1 were formed before the flush
arrived, and the credit counter never counts a slot twice.

A second flush in cycle N+1 repeats the emptying at edge N+2 and keeps
``dec_ready`` low in cycle N+2. The fused-pair counters are not touched by a
flush; they count every fused slot formed, including those discarded later.

Registers
=========

The APB port reaches these 32-bit registers. Addresses are byte addresses
in ``apb_paddr``.

.. list-table::
   :header-rows: 1
   :widths: 12 14 8 14 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ENABLE``
     - RW
     - 0x0000007F
     - Bit c enables class c. Bits 31:8 read 0, writes to them are ignored.
   * - 0x004
     - ``CONFIG``
     - RO
     - 
     - Bits 7:0 ``WINDOW_DEPTH``, 15:8 ``RENAME_CREDITS``, 23:16 the
       reach (6), 31:24 zero.
   * - 0x010 + 4c
     - ``COUNT0`` to ``COUNT7``
     - RW
     - 0
     - Fused slots of class c formed since reset, wrapping at 2^32. A write
       loads the written value.

Any other address, an ``apb_paddr`` with bits 1:0 not zero, and a write to
``CONFIG`` end with ``apb_pslverr`` high, change nothing and read 0. The
registers live in the core domain and are reset by the core-domain reset
only.

APB handshake
=============

The APB side (``pclk`` domain) holds the transfer state, the latched
address, write data and direction, a request toggle, and the read-data,
ready and error registers that drive ``apb_prdata``, ``apb_pready`` and
``apb_pslverr``. The core side (``clk`` domain) holds an acknowledge toggle
and the held read data and error bit. Each toggle crosses through a
two-stage synchronizer.

A transfer runs as follows. All steps but the core access are on ``pclk``
edges.

#. Idle, at a ``pclk`` edge with ``apb_psel`` high: the address, write data
   and ``apb_pwrite`` are latched. If the core side is in reset as seen by
   the APB side, the transfer ends with an error at this edge (ready and
   error registers set, read data 0). Otherwise the request toggle flips.
#. Core side, at the ``clk`` edge where the synchronized request differs
   from the acknowledge: the access is performed, the held read data and
   error bit are loaded, and the acknowledge is set equal to the
   synchronized request.
#. At the ``pclk`` edge where the synchronized acknowledge equals the
   request: the read-data and error registers are loaded from the held
   values and the ready register is set.
#. At the next ``pclk`` edge the ready and error registers clear and the
   side returns to idle. Only then is a new ``apb_psel`` taken.

A transfer waits, with ``apb_pready`` low, for as long as ``clk`` is stopped.

``apb_pready`` is low in every other cycle, and ``apb_prdata`` holds its
value between transfers. Every transfer that reaches the core loads
``apb_prdata`` with the addressed register's value from before the access,
writes included. A transfer that ends with an error loads 0, and the APB
reset clears it. A transfer therefore starts from either the setup
or the access phase. The master sees ``apb_pready`` high once, in the access
phase, and the transfer ends there.

A read returns the register value from before the core edge of step 2. A
write takes effect at that edge.

Resets
======

Both resets are asserted asynchronously at the port and synchronized inside
by two flip-flops into each clock domain, four synchronizers in all. Each
synchronizer samples its port at every edge of its clock, and the reset is
seen in every cycle in which the second flip-flop holds 0. Registers take
their reset values at the end of every cycle in which their domain's own
reset is seen.

.. list-table::
   :header-rows: 1

   * - Synchronizer
     - Clock
     - Seen as
   * - ``rst_n``
     - ``clk``
     - the core-domain reset
   * - ``presetn``
     - ``pclk``
     - the APB-domain reset
   * - ``rst_n``
     - ``pclk``
     - the core reset as seen by the APB side
   * - ``presetn``
     - ``clk``
     - the APB reset as seen by the core side

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Core domain
     - APB domain
   * - ``rst_n`` alone
     - The pipeline, credits (to ``RENAME_CREDITS``), ``ENABLE`` (to its
       reset value), the counters and the acknowledge are cleared. The held
       read data and error bit keep their values. ``dec_ready`` and
       ``ren_valid`` are low.
     - The request toggle is held at 0. A waiting transfer ends with an
       error, and new transfers end with an error at once, until the
       release reaches the APB side.
   * - ``presetn`` alone
     - The acknowledge is held at 0 and no access is performed. The
       pipeline, credits, ``ENABLE`` and counters keep their values, and
       traffic goes on.
     - Everything is cleared. ``apb_pready`` and ``apb_pslverr`` are low.
   * - both
     - As for each alone.
     - As for each alone.

While either reset is seen by a domain, that domain holds its toggle and
the two stages that synchronize the other toggle at 0, and performs no
access, so the toggles agree when the resets end and no access is replayed
or invented. The held read data and error bit are left out of the core
reset, because the APB side can copy them up to three ``pclk`` edges after
the core side has seen that reset. On the APB side, a transfer waiting at step 3 ends with an
error at the first edge where the core reset is seen, and this takes
precedence over a matching acknowledge at the same edge. A write that the core side performed before ``presetn`` reached it
keeps its effect. An access during a core reset ends with an error and has
no effect.

A reset must be held for at least four ``pclk`` periods (40 ns), with both
clocks running. Two synchronizer stages take up to three edges of the slower
clock to see an assertion, and the other domain's toggle must have reached 0
and crossed its synchronizer before the faster domain leaves reset.

After ``rst_n`` falls, ``dec_ready`` is low from the second ``clk`` edge and
``ren_valid`` and ``ren_uop`` are zero from the third (one edge later each if
the fall is close to an edge), and after ``presetn`` falls ``apb_pready``,
``apb_pslverr`` and ``apb_prdata`` are zero from the third or fourth ``pclk``
edge. Before that the outputs follow from the state that the block holds,
which is unknown after power-up.

After ``rst_n`` rises, the core-domain reset ends two or three ``clk``
edges later, and ``dec_ready`` rises in the cycle after that. After
``presetn`` rises, the APB side is back two or three ``pclk`` edges later and
takes an ``apb_psel`` that is already high then.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - APB write to ``COUNTc`` and a fused slot of class c at one edge
     - The write wins; that edge's increments are lost.
   * - APB read of ``COUNTc`` and an increment at one edge
     - The read returns the value before the increment.
   * - ``ENABLE`` write and a pair check in the same cycle
     - The pair check of that cycle uses the old value; links already found
       are kept.
   * - Flush and a transfer from decode in cycle N
     - The transfer is taken and discarded.
   * - Flush and slot formation
     - Slots formed in cycle N are charged and then restored at edge N+1.
       No slot is formed in cycle N+1.
   * - Flush and ``ren_credit``
     - Credits returned in any cycle are added as usual.
   * - Reset and a transfer from decode
     - ``dec_ready`` is low, so no transfer happens.
   * - Core reset and an APB transfer
     - See Resets: an error with no effect, or, if the access was done
       before the reset, success followed by the reset's clearing.

Test mode
=========

``test_mode`` enables every clock gate so that scan shift reaches every
flip-flop, and ``scan_en`` selects the scan path of the scan flip-flops
inserted after synthesis. Both are 0 in mission mode. ``scan_in`` and
``scan_out`` are the eight chains. In the RTL ``scan_out`` is tied to 0 and
``scan_in`` and ``scan_en`` are unused.

A scan test shifts with ``scan_en`` and ``test_mode`` at 1 and captures
with both at 0. ``test_mode`` must follow ``scan_en``, or the chip must
drive both pins from its one scan enable. The seven clock gates then close
in capture exactly as in mission mode, and a capture edge writes only the
register groups whose enables are high.

The reason is the gates' own logic. With ``test_mode`` held at 1 through
capture every gate is open, so a stuck-at fault on a gate's enable or on
the logic in front of it changes nothing that a pattern can observe. For
example, the prefetch queue's gate enable stuck at 0 stops every queue
write in mission mode, yet every scan pattern would still pass.

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 45

   * - Phase
     - ``scan_en``
     - ``test_mode``
     - Clock gates
   * - Mission
     - 0
     - 0
     - Open when their enables are high
   * - Shift
     - 1
     - 1
     - All open
   * - Capture
     - 0
     - 0
     - Open when their enables are high
