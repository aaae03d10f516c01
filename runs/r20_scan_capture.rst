=============================================
r20: scan capture with the clock gates closed
=============================================

The seven clock gates of ``mof`` (``ICGx2_ASAP7_75t_L`` behind
``mof_clock_gate``) take ``test_mode`` on their test enable ``SE``. If the
tester holds ``test_mode`` at 1 through capture, every gate is open at the
capture edge, and a stuck-at fault on a gate's enable passes every scan
pattern (design review, row P4). The capture protocol is therefore that
``test_mode`` follows ``scan_en``: 1 in shift, 0 in capture.

This run shows the protocol on the final routed netlist of run r17 with
the prefetch queue's gate (``prefetch.queue_gate``). A capture edge with
``test_mode`` at 0 takes a queue write through the gate and the unload
shows it, the gate's enable stuck at 0 then shows up as a wrong unload,
and the same stuck enable passes when ``test_mode`` stays at 1 through the
capture edge.

What was run
============

::

   SCAN_CAPTURE_WORK=/var/cache/mof-work/scan-capture nice scripts/scan_capture.sh \
     build/flow/results/asap7/mof/eco/6_final.v build/flow/reports/asap7/mof/base/scan_chains.tsv

The general form is ``scripts/scan_capture.sh NETLIST.v CHAINS.tsv``, with
the work folder ``build/scan_capture`` unless ``SCAN_CAPTURE_WORK`` names
another. It ran in the working tree of commit 9a6d635 with Icarus Verilog
13.0 and Yosys 0.69, single-threaded, in 468 s on a machine at a load of
about 11.

The script builds the cell models from the flow's Liberty files and the
clock gate model in ``tb/`` as ``scripts/scan_shift.sh`` does, and finds
the queue gate and the 3,296 queue flip-flops (``prefetch.queue_entry``,
32 entries of 103 bits) in the netlist by name. The gate's enable is the
net ``_047450_``. Every queue flip-flop must be on a chain of the chain
file. The testbench (``tests/capture/scan_capture_tb.sv``) is then run
three times from reset:

#. Both resets are held for 100 ns with both clocks running (``clk`` at
   2 ns, ``pclk`` at 10.3 ns), with ``scan_en`` and ``test_mode`` at 0.
#. Decode offers full groups of eight ADD micro-ops, each with its own
   pc, immediate and registers, and rename returns no credit. Every group
   that leaves the pair check is written into the queue (micro-op i at
   entry i mod 32), so the queue holds known data after 32 micro-ops. Before
   each ``clk`` edge the testbench reads the gate's enable and the ``D``
   and ``QN`` pins of every queue flip-flop. The first edge at which the
   enable is 1 and some ``D`` differs from the stored bit is the capture
   edge.
#. ``pclk`` stops low. In the second and third runs the enable net is
   forced to 0 there, while ``clk`` is low and the gate's latch is open.
   In the third run ``test_mode`` is also set to 1. One edge of both
   clocks is given with ``scan_en`` at 0.
#. With ``scan_en`` and ``test_mode`` at 1 and ``scan_in`` at 0, the chains
   are shifted out over 1,165 cycles, ``scan_out`` strobed before each
   edge as in the shift testbench.

A flip-flop at position p of a chain of length L reaches ``scan_out`` at
strobe L-1-p, through L-p inverting stages. The write counts as observed
when every queue flip-flop unloads its ``D`` from before the capture edge,
the written ones included, with no unknown bit.

The script's output::

   queue gate prefetch.queue_gate.gate (ICGx2_ASAP7_75t_L), enable net _047450_, 3296 queue flip-flops
   none: CAPTURE MISSION cycle 11 taken 64 enable 1 written 53
   none: CAPTURE EDGE scan_en 0 test_mode 0 enable 1 written 53
   none: CAPTURE QUEUE_CLOCK_EDGES 1
   enable: CAPTURE MISSION cycle 11 taken 64 enable 1 written 53
   enable: CAPTURE EDGE scan_en 0 test_mode 0 enable 0 written 53
   enable: CAPTURE QUEUE_CLOCK_EDGES 0
   enable_test_mode: CAPTURE MISSION cycle 11 taken 64 enable 1 written 53
   enable_test_mode: CAPTURE EDGE scan_en 0 test_mode 1 enable 0 written 53
   enable_test_mode: CAPTURE QUEUE_CLOCK_EDGES 1
   fault              test_mode enable queue clk written seen new seen old other wrong unknown  write observed
   none                       0      1         1      53       53        0           0       0  yes
   enable                     0      0         0      53        0       53           0       0  no
   enable_test_mode           1      0         1      53       53        0           0       0  yes
   capture at mission cycle 11, 53 queue bits written; the first 8:
     flip-flop                                  chain position strobe  old new captured
     prefetch.queue_entry[7]$_DFFE_PP_              1      241    923    1   0        0
     prefetch.queue_entry[8]$_DFFE_PP_              1      240    924    0   1        1
     prefetch.queue_entry[36]$_DFFE_PP_             4       14   1149    0   1        1
     prefetch.queue_entry[38]$_DFFE_PP_             4       35   1128    0   1        1
     prefetch.queue_entry[41]$_DFFE_PP_             4       44   1119    0   1        1
     prefetch.queue_entry[60]$_DFFE_PP_             4       19   1144    0   1        1
     prefetch.queue_entry[110]$_DFFE_PP_            1       70   1094    0   1        1
     prefetch.queue_entry[139]$_DFFE_PP_            5     1070     93    1   0        0
   fault enable: write not observed, as expected (expected failure)
   fault enable_test_mode: write observed with the enable stuck at 0 and test_mode 1 in capture
   SCAN CAPTURE PASS

Results
=======

The capture edge came 11 cycles after the resets ended, with 64
micro-ops taken. Micro-ops 32 to 39 were then being written over
micro-ops 0 to 7 (entries 0 to 7), and 53 queue bits changed: the
``rd`` field, immediate bits 5 to 10 and pc bit 7. They lie on chains 1
to 6 and reach ``scan_out`` between strobes 6 and 1,149. The queue's ``D``
pins were the same in all three runs, so the force changed only the
gate.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Case
     - Capture
     - Outcome
   * - 1: mission state before capture
     - none yet
     - Gate enable 1 and 53 queue bits with ``D`` unlike the stored bit,
       at cycle 11 in each of the three runs.
   * - 2: gate free
     - ``scan_en`` 0, ``test_mode`` 0
     - One edge on the queue clock. All 53 written bits unload their new
       value and the other 3,243 queue bits their old one: the write is
       observed.
   * - 3: enable stuck at 0
     - ``scan_en`` 0, ``test_mode`` 0
     - No edge on the queue clock. All 53 written bits unload their old
       value: the write is not observed, which is the expected failure.
   * - 4: enable stuck at 0
     - ``scan_en`` 0, ``test_mode`` 1
     - One edge on the queue clock. All 53 written bits unload their new
       value: the stuck enable escapes, as row P4 states.

The check was also seen to fail on a bad chain file, a copy with
``prefetch.queue_entry[139]`` and the flip-flop after it in chain 5 swapped
(positions 1070 and 1071). The run with the gate free then read entry 139
at strobe 92, where it found 1 against the 0 written, and the script ended
with ``fault none: the queue write is not observed`` and
``SCAN CAPTURE FAIL``, exit status 1.

The cell models go through Yosys's ``opt -purge`` before they are written.
A first run without it gave the same three simulation logs, line for line,
in 641 s at about the same load.

Not covered
===========

- Only the queue gate was exercised. The other six gates, and faults in
  the logic in front of a gate's enable, were not.
- The fault was a stuck-at 0 on the whole enable net, which besides the
  gate feeds five ``OA222`` cells and an ``OR2`` cell. A fault on the
  gate's ``ENA`` pin alone was not simulated. The queue's ``D`` pins were
  unchanged by the force.
- The simulation has zero delay and no parasitics, so the capture edge is
  not timed. The pattern comes from mission traffic, not from a scan load
  or from test generation, and fault coverage was not measured.
- The capture edge pulses ``clk`` and ``pclk`` together, as in shift.
  Capture with ``pclk`` idle was not run.
- The run took 468 s, more than the few minutes aimed at. Each of the
  three simulations took 137 s to 160 s, nearly all of it in the 1,165
  shift cycles. Most of the logic toggles in shift: a value change dump
  of three shift cycles held about 350,000 changes a cycle.
