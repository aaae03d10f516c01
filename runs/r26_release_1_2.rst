============================================================================
r26: release 1.2, rebuild from an empty build folder; power and scan capture
============================================================================

Release 1.2 corrects one sentence of the latency argument in the
specification (section Pipeline) and changes nothing that the flow reads,
so its layout must be release 1.1's, run r25 try 6. This record covers
its ``make signoff`` from an empty build folder, the comparison of each
database with release 1.1's, and ``make power`` and ``make scan-capture``
on the mended layout, which had not run on it before.

What was run
============

In the project's checkout at commit 2832f78, with no change in it and
``build`` a link to a new, empty folder,
``make signoff`` ran alone on the 15-core machine, with ``make power`` and
``make scan-capture`` under ``nice`` beside the flow's first hours, on
release 1.1's final database in the build folder from which release 1.1
was signed off. The flow's inputs are equal at commits 8fbb575
(release 1.1) and 2832f78: between them only ``README.md``,
``doc/integration.rst``, ``doc/interface.rst``, ``runs/r25_layout.rst``
and ``runs/runs.rst`` changed.

The flow's own lines (``scripts/flow_run.sh``)::

   flow: canonicalize took 4 s
   flow: yosys took 0 s
   flow: synth took 16 s
   flow: floorplan took 29 s
   flow: macros took 14 s
   flow: tapcell took 13 s
   flow: pdn took 19 s
   flow: global_place_skip_io took 12 s
   flow: pin_place took 15 s
   flow: global_place took 433 s
   flow: repair took 49 s
   flow: detail_place took 70 s
   flow: cts took 379 s
   flow: global_route took 718 s
   flow: trunk_stacks took 166 s
   flow: trunk_stack_route took 518 s
   flow: trunk_taps took 175 s
   flow: trunks took 644 s
   flow: detail_route took 2502 s
   flow: eco_repair took 800 s
   flow: eco_route took 2822 s
   flow: eco_fix took 185 s
   flow: eco_clean took 477 s
   flow: eco_clean_route took 753 s
   flow: eco_corner took 320 s
   flow: final took 278 s

Databases
=========

Each database was compared by MD5 sum with the one of the same name in
release 1.1's build folder:

.. list-table::
   :header-rows: 1

   * - Database
     - Rebuilt
     - Release 1.1's
   * - ``base/1_2_yosys.v``
     - cd9fe62be859
     - same
   * - ``base/1_synth.odb``
     - 760be58c1919
     - same
   * - ``base/2_floorplan.odb``
     - 8ea1bc6765ff
     - same
   * - ``base/3_place.odb``
     - a5deea586405
     - same
   * - ``base/4_cts.odb``
     - e2aec83afcf4
     - same
   * - ``base/5_1_grt.odb``
     - d3d86ea311d9
     - same
   * - ``base/5_2_stacks.odb``
     - 22779b4a7785
     - same
   * - ``base/5_2_taps.odb``
     - c067fa9dfbe9
     - same
   * - ``base/5_2_taps_access.odb``
     - 697cec56f063
     - same
   * - ``base/5_2_trunks.odb``
     - c00b788d22b2
     - same
   * - ``base/5_2_route.odb``
     - 85c4ac87775f
     - same
   * - ``eco/5_2_eco.odb``
     - fc13795b4dd5
     - same
   * - ``eco/5_2_eco_route.odb``
     - a38f5fe95ece
     - same
   * - ``eco/5_2_eco_fix.odb``
     - 2e4675c9ddba
     - same
   * - ``eco/5_2_eco_clean.odb``
     - ab49816f1618
     - same
   * - ``eco/5_2_eco_clean_route.odb``
     - 2e3e99202d2a
     - same
   * - ``eco/5_route.odb``
     - eec158e05808
     - same
   * - ``eco/6_final.odb``
     - 2d84089f7fc1
     - same
   * - ``eco/6_final.v``
     - da41b9409be1
     - same
   * - ``eco/6_final.def``
     - e601fc9a47fa
     - same
   * - ``eco/6_final.sdc``
     - f6fb1caf21a7
     - same
   * - ``eco/6_final.spef``
     - afeb2bbf6a27
     - 953151c1e8d6, only the ``*DATE`` line differs
   * - ``eco/6_final.gds``
     - 312240491d8f
     - ea49c003c50b, equal by KLayout's ``strmcmp`` (the bytes that differ are the structures' dates)

Sign-off
========

``make signoff`` ended with ``make signoff: all passed`` about 3.7 hours
after its start (21:52 to 01:32), every project check passing.
``signoff``'s last lines::

   figures: bench_fusing_start_ns=584.7 bench_fusing_end_ns=5032.7 bench_uops_in_per_kcycle=8000 bench_slots_out_per_kcycle=8000 bench_latency_cycles=10 bench_reach_uops_in_per_kcycle=8000 bench_reach_fused_per_kpair=1000 synth_cells=63379 die_area_um2=21958 core_area_um2=20715 cell_area_um2=10097 wire_length_um=7.5962e+05 power_mw=147.32 period_ns=1.111 setup_slack_ns=0.005176 hold_slack_ns=0.005426 timed_endpoints=42816 exceptions=13 excepted_endpoints=1008 max_delays_ns=1.111
   SIGNOFF PASS mof: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The clock tree report is the same, line for line, as release 1.1's
(SS: insertion 346.5 ps, skew 47.8 ps). ``make handoff`` passed in 6
minutes. ``signoff run signoff/mof.toml --release`` gave::

   SIGNOFF PASS mof: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

in 20 minutes (01:40 to 02:00), alone on the machine.

Power, ``make power``
=====================

``make power`` first failed on release 1.1's final database: its idle
window, 24,730 ns to 25,190 ns, was set before the bench's queue and
latency phases were added, and now lies past the end of the workload run
(24,909.7 ns), so both idle runs stopped with ``power.to_ns must be a time
within the run's 24910 ns``. The full-rate runs gave 147.32 mW at TT and
162.38 mW at FF. ``scripts/power_activities.sh`` now runs
``tests/power/quiet_probe.sv`` on the RTL bench each time, built as
sign-off's activity run is (1 ns time unit, the clock period of
``design.json``, seed 1), and ``scripts/quiet_window.py`` takes the
longest quiet span of the ports after the fusing phase. On the present
bench the probe printed::

   FIGURE fusing_start_ns 584.7
   FIGURE fusing_end_ns 5032.7
   QUIET ports 24352.6 24823.0 423

and the idle window is 24,360 ns to 24,820 ns (414 cycles). In it the
bench writes the class enables and reads the eight counters over APB.
``quiet_window.py`` failed, as it should, on a copy of the run's log
without the QUIET line and on one with an unreadable QUIET line.

``make power`` then passed (about 18 minutes under ``nice``).
``signoff``'s lines::

   note: activity is counted from 584.7 to 5032.7 ns of the run's 24909.7
   note: activity is counted from 24360 to 24820 ns of the run's 24909.7

Its split (``build/power/split.tsv``, mW)::

   run      total   macros  macro model  macro adder  logic  flip-flops  clock tree  buffers  other logic
   full_tt  147.32  99.04   79.84        19.20        48.27  15.20       10.65       12.25    10.18
   idle_tt  102.94  98.64   79.44        19.20         4.30   1.65        2.51        0.03     0.11
   full_ff  162.38  99.05   79.85        19.20        63.33  19.58       14.71       15.73    13.31
   idle_ff  104.27  98.64   79.44        19.20         5.63   2.11        3.43        0.02     0.07

Leakage is 2.22 mW at TT at full rate (``leakage_power_mw``). Against r17
(record r19) the logic is 0.1 mW lower at full rate at TT and 0.1 mW
higher at idle.

Scan capture, ``make scan-capture``
===================================

On release 1.1's final netlist, with the chain file of its scan
insertion::

   fault              test_mode enable queue clk written seen new seen old other wrong unknown  write observed
   none                       0      1         1      53       53        0           0       0  yes
   enable                     0      0         0      53        0       53           0       0  no
   enable_test_mode           1      0         1      53       53        0           0       0  yes
   SCAN CAPTURE PASS

A capture edge with ``test_mode`` at 0 writes 53 bits of the prefetch
queue, and all 53 are read back on the chains. With the queue gate's
enable forced to 0 the write is lost, and with ``test_mode`` held at 1 as
well it is seen again, the escape of design review row P4.

Not covered
===========

Commit 8fbb575 (release 1.1) itself was not rebuilt; its flow inputs are
the files of commit 2832f78. Power covers TT and FF only, without glitch
power, and the macros by the kit's placeholder model. The scan capture
covers the queue gate only.
