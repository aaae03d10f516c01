==========================================
r19: power at full rate and at idle on r17
==========================================

Release 1.0 gave one power figure, 143.1 mW at TT, which ``signoff`` took
as the average over the whole workload run, drain and APB checks
included. 99.0 mW of it is macro power, and 79.8 mW of that comes from
the kit's placeholder model of ``fakeregfile_32x46``, which charges
1.345 pJ on every edge of both clock pins. The chip needs the block's
power at full rate and at idle, with the logic apart from the macros.

What was run
============

Four ``signoff --only power`` runs on r17's final layout (the project's
build, with the configuration of commit f717d21), each the sign-off configuration with its own
``[power]`` table, written by ``scripts/power_activities.sh``
(``make power``). The activity is the workload run's gate-level
simulation on the final netlist; parasitics are extracted from the
layout. The windows:

- full rate, the fusing phase, from the run's own figures
  ``fusing_start_ns`` to ``fusing_end_ns``;
- idle, 9,800 ns to 10,260 ns. ``tests/power/quiet_probe.sv``, bound into
  the RTL testbench, found one span of 100 cycles or more without a valid
  at the decode or rename port after the fusing phase: 9,792.1 ns to
  10,263.6 ns (424 cycles), after the free-flow phase has drained. In it
  the testbench writes the class enables and reads the eight counters
  over APB, so APB is the only traffic. No longer quiet span exists in
  the locked testbench's runs.

``signoff``'s own lines::

   note: activity is counted from 584.7 to 5032.7 ns of the run's 10350.3
   note: activity is counted from 9800 to 10260 ns of the run's 10350.3
   note: the power of fakeregfile_32x46 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

The full-rate window at TT is now the sign-off configuration's own, so
the full run judges power and IR drop there. ``signoff --only power,ir
--record`` on r17 gave::

   PASS  power        4 of 4 items passed, 391 s
   PASS  ir           2 of 2 items passed, 635 s
   N/A   record       1 figures were written to runs/signoff.csv, not compared
   figures: power_mw=147.47

``scripts/power_split.py`` splits each run's instance table (``power/
instances.tsv``): macros by the kit's model, flip-flops (with the lockup
latch), clock tree (the tree's buffers and the seven clock gates),
buffers (repair, hold, port and scan buffers) and other logic. It fails
unless the parts add up to ``power_mw`` less ``macro_power_mw`` within
0.1 mW. Its clock tree part equals ``signoff``'s ``clock_power_mw`` in
every run.

Results
=======

Power in mW:

.. list-table::
   :header-rows: 1

   * -
     - Full rate, TT
     - Idle, TT
     - Full rate, FF
     - Idle, FF
     - Release 1.0 (whole run, TT)
   * - Total (``power_mw``)
     - 147.47
     - 102.81
     - 162.56
     - 104.07
     - 143.13
   * - Macros (``macro_power_mw``)
     - 99.04
     - 98.64
     - 99.05
     - 98.64
     - 99.01
   * - of which the kit's model
     - 79.84
     - 79.44
     - 79.85
     - 79.44
     - 79.81
   * - of which 1.2 mW a macro
     - 19.20
     - 19.20
     - 19.20
     - 19.20
     - 19.20
   * - Logic
     - 48.43
     - 4.17
     - 63.51
     - 5.43
     - 44.12
   * - Flip-flops
     - 15.12
     - 1.60
     - 19.48
     - 2.04
     - 13.81
   * - Clock tree
     - 10.57
     - 2.41
     - 14.61
     - 3.28
     - 9.76
   * - Buffers
     - 12.53
     - 0.04
     - 16.09
     - 0.02
     - 11.39
   * - Other logic
     - 10.20
     - 0.11
     - 13.32
     - 0.08
     - 9.16

At full rate and TT the flip-flops of the prefetch queue take 4.22 mW,
the buffer's input and capture registers 3.74, the slot and output
registers 3.43 and the window payload 2.94. At idle the queue's take
0.09 mW, because its coarse gate is closed. Static IR drop at full rate
and TT is 1.12% on ``VDD`` and 1.13% on ``VSS``, as over the whole run.

The macros give nearly the same figure at both activities, because the
placeholder model charges every clock edge. Every macro figure here is
an estimate of that model, plus the specification's 1.2 mW per macro.
The logic's idle power is mostly the free part of the clock tree.

Not covered
===========

Glitch power (the activity has no cell delays), any corner but TT and FF,
and the power of the real memories that will replace the placeholder.
The idle window comes from the RTL testbench's timing; the gate-level run
keeps the same cycle times (``fusing_start_ns`` is 584.7 ns in both).
