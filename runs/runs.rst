=========
Run table
=========

One row for each run that decided something. Slack is setup at SS in mission
mode with 5% OCV, 35 ps of uncertainty, scan flip-flops and clock gates,
ideal clocks before the tree. Area is standard-cell area in um2 (macros not
included). Records with the details are beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - r01 depth 12, 16, 20
     - b3f0612
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 10,202 (16)
     - r01_window_depth.rst
   * - r02 trial placement
     - between b3f0612 and 0afff75
     - placement and repair_design
     - -368.5
     - -1,099
     - not run
     - not run
     - not run
     - 10,494
     - r02_trial_placement.rst
   * - r02 with repair_timing after placement
     - between b3f0612 and 0afff75
     - placement and repair_timing
     - -206.3
     - -565
     - not run
     - not run
     - not run
     - 10,536
     - r02_trial_placement.rst
   * - r03 restructured RTL
     - 23a803b (scratch copy)
     - placement and repair_design
     - -162.3
     - -289
     - not run
     - not run
     - not run
     - 9,508
     - r03_timing_restructure.rst
   * - r04 restructured RTL, timing-driven placement only
     - a0a24ea
     - placement and repair_design
     - -170.7
     - -183
     - not run
     - not run
     - not run
     - 9,478
     - r04_placement_restructured.rst
   * - r05 r04 with repair_timing after placement
     - a0a24ea
     - placement and repair_timing
     - -74.2
     - -57
     - not run
     - not run
     - not run
     - 9,485
     - r05_repair_timing.rst
   * - r06 clock tree trials on r04's placement
     - a0a24ea RTL, 668dcf2 hooks (scratch copy)
     - clock tree, no repair
     - 
     - 
     - 
     - not run
     - not run
     - 
     - r06_clock_tree_trials.rst
   * - r07 leave bits from one prefix scan
     - 9679dfb (scratch copy, 4 threads)
     - placement and repair_design
     - -22.8
     - -0.1
     - not run
     - not run
     - not run
     - 9,415
     - r07_leave_scan.rst
   * - r08 frozen RTL, first full pass
     - 9679dfb RTL, 668dcf2 to f70a917 flow
     - global route done; detailed route not finished (9,794 violations after its third iteration)
     - -46.0 at global route
     - 
     - -7.3 at global route
     - 0 (third try)
     - not finished
     - 10,388
     - r08_first_full_pass.rst
   * - r09 placement density 0.65
     - 9679dfb RTL, 8eb00ac to 7b6f250 flow
     - GDS and the whole signoff run
     - -123.6 (signoff, SS); -39.1 at global route
     - -5.50 (signoff, SS)
     - -18.3 (signoff, FF); +10.0 at global route
     - 0 (r08's derating; four other deratings overflowed)
     - 8,441 router violations after three iterations
     - 10,497
     - r09_density_and_grt.rst
   * - r10 channels between the macros, trunks first, density 0.70
     - 9679dfb netlist, 1e02f67 to d4e3163 flow; routed with ace066b
     - detailed route to the router's own end
     - -5.5 placed; -33.5 at global route (flow-only ``scan_en`` paths)
     - 
     - +10.0 at global route
     - 0 after about ten rip-up iterations
     - 0 router violations after nine iterations (38,268, 10,550, 9,133,
       535, 22, 2, 1, 1, 0)
     - 
     - r10_trunks_channels.rst
   * - r11 trunk step trials: M2 to M5 closed outside pin windows, clock
       cells clear of the straps, depths in turn, fence, layer range
     - r10's global route; 49e3ff6 and scratch copies
     - trunk step only
     - 
     - 
     - 
     - 
     - trunks: stalled at 15 with the cells beside the straps; 0 after
       four iterations with them clear, but 1,597 to 1,664 trunk shapes
       below M6 away from pins
     - 
     - r11_trunk_stacks.rst
   * - r12 ECO on r10's routed block, every net but the trunks routed again
     - 9679dfb netlist, ace066b flow; ECO of 63e7623
     - sign-off
     - -13.8 (signoff, SS), 11 endpoints
     - -0.069 (signoff)
     - +0.8 (signoff, FF)
     - 0
     - 0 router violations after eight iterations; sign-off: 2,423 routing
       markers and 204 DRC markers (46 of 228 windows), all at trunks
     - 10,045
     - r12_eco_reroute.rst
   * - r12b r12 with trunk wiring restored and threshold-voltage swaps
     - 63e7623
     - sign-off
     - +5.1 (signoff, SS)
     - 0
     - +0.1 (signoff, FF)
     - 0
     - sign-off: 145 routing markers and 5 DRC markers (46 of 228
       windows), each between a trunk patch and another net
     - 
     - r12_eco_reroute.rst
   * - r13 trunk stacks laid first, pads on M6 (trial)
     - r11's cleared database; procedures of the commit that adds
       ``flow/trunk_stacks.tcl``
     - trunk step only
     - 
     - 
     - 
     - 
     - stacks 16, 0; trunks 213, 27, 19, 7, 7, 0; rule report clean, no
       trunk shape below M6 away from pins
     - 
     - r13_trunk_stacks.rst
   * - r14 full run from the clock tree: trunk stacks, routing, ECO with
       hold margin
     - 9679dfb netlist, flow of 7f43a69
     - sign-off
     - +5.3 (signoff, SS)
     - 0
     - +6.1 (signoff, FF)
     - 0
     - router 38,144 ... 0 (routing) and 38,604 ... 0 (ECO); sign-off:
       66 routing markers and DRC M3.S.6 4 markers (46 of 228
       windows), each between a trunk and another net
     - 10,087
     - r14_full_run.rst
   * - r15 ECO routing with the trunks' wiring restored before the hold
     - 9679dfb netlist, flow of cdc2f94 (r14's steps to the ECO's repair)
     - sign-off
     - +6.2 (signoff, SS)
     - 0
     - +6.3 (signoff, FF)
     - 0
     - router 38,670 ... 0 (ECO); sign-off: 14 routing markers, all
       corner spacing between a trunk and another net; DRC M2.S.6 1 and
       M3.S.6 4 (46 of 228 windows), each on one of them
     - 10,087
     - r15_trunks_restored.rst
   * - r16 ECO's last step: nets beside the trunks routed again (tries)
     - r15's database, flow of commits 3e3e284 to d88a326
     - ECO (stopped)
     - 
     - 
     - 
     - 
     - the checker named signoff's 14 nets; the router, in the same
       session: 0 then a crash writing access points; a missing access
       point; 102 metal-spacing violations at the trunks' roots, stopped
     - 
     - r15_trunks_restored.rst
   * - r17 nets beside the trunks routed again, the router's patches mended
     - r15's ECO database, flow of b159940 (0574a8b to b159940)
     - sign-off
     - +6.3 (signoff, SS)
     - 
     - +6.3 (signoff, FF)
     - 0
     - router 115, 9, 8, 1, 1, 0 (14 nets, incremental); sign-off before
       the patches were mended: 6 routing markers, DRC M2.S.6 1 and
       M3.S.6 1; patches: 2 left out, 4 lengthened; sign-off: routing and DRC clean; SIGNOFF PASS
     - 10,087
     - r17_corner_patches.rst
   * - r18 test command with the committed netlist
     - 44c373a (flow unchanged)
     - placement (``.ci/run`` 1,374 s, was 1,928; placed database unchanged)
     - 
     - 
     - 
     - 
     - 
     - 
     - r18_ci_time.rst
   * - r19 power at full rate and at idle, TT and FF, on r17
     - f717d21 (layout unchanged)
     - sign-off power (147.5 mW at full rate and 102.8 mW at idle, TT; 162.6 and 104.1 at FF; logic 48.4 and 4.2 mW at TT)
     - 
     - 
     - 
     - 
     - 
     - 10,087
     - r19_power_activities.rst
   * - r22 the router checker's extra markers on r17
     - 5b6c25f (layout unchanged)
     - ECO strips' check (1,130 markers, each within 42 nm of a line 4.0 um from the checker's tile edges; 954 with other tiles)
     - 
     - 
     - 
     - 
     - 
     - 
     - r22_checker_markers.rst
   * - r20 scan capture with the clock gates closed, on r17's final netlist
     - 9a6d635 (layout unchanged)
     - gate-level capture (queue write observed with ``test_mode`` 0; lost with the gate's enable forced to 0; observed again with ``test_mode`` 1, the escape of row P4)
     - 
     - 
     - 
     - 
     - 
     - 
     - r20_scan_capture.rst
   * - r21 DRC on further windows of r17
     - 21d94ea (layout unchanged)
     - sign-off DRC, 13 further seeds (224 of 228 windows run, no marker; four never drawn in 117 draws)
     - 
     - 
     - 
     - 
     - 0
     - 
     - r21_drc_windows.rst
   * - r23 release 1.0.1 rebuilt from an empty build folder
     - f717d21 (layout unchanged)
     - rebuild through detailed routing (38,144 ... 0 in eight iterations, 81 min), each database equal to r17's but global route's (same log); the ECO and later steps not finished
     - 
     - 
     - 
     - 
     - 
     - 
     - r23_release_rebuild.rst
   * - r24 mends of the APB response at a core reset and of the latency bound
     - 82fd844
     - RTL, bench, coverage and mutants (latency 10, was 13 to 31 in trickles)
     - 
     - 
     - 
     - 
     - 
     - 
     - r24_rtl_mends.rst
   * - r25 layout of the mended RTL, try 1 (age from the window write)
     - working tree before 82fd844
     - global route (clock tree repair to +0.03 ps)
     - -139.6 at the clock tree's start
     - 
     - 
     - 0
     - 
     - 
     - r25_layout.rst
   * - r25 try 2 (age from the pair check)
     - 82fd844
     - clock tree, stopped (-209.8 ps after 790 repair iterations)
     - -648.0
     - -1,411.3
     - 
     - 
     - 
     - 9,487
     - r25_layout.rst
   * - r25 try 3 (window's own queue-empty bit)
     - 7d914fb
     - global route stopped: about 100 gcells over by 1 at the east macro column after 17 extra iterations (clock tree setup -33.0 ps after its repair)
     - -370.7
     - -625.6
     - 
     - 
     - 
     - 9,567
     - r25_layout.rst
   * - r25 try 4 (settled test as age[1] & (age[0] | queue_empty), same function)
     - 92e30a4
     - ECO fixes without routing (+5.3 ps setup, +6.1 ps hold; ECO routing with 0 violations; 8 pins over the slew limit before the swaps, not read after); the ECO's last steps, final and sign-off not run
     - -27.0
     - -0.182
     - 
     - 0
     - 
     - 9,443
     - r25_layout.rst
   * - r25 try 5 (rebuild of try 4 from an empty build folder; slew repair in the clean-up)
     - 1849af4 to 9b98ad5
     - ``make signoff``: SIGNOFF FAIL on slew (15 pins over at FF, worst 371.2 ps), the die area goal (22,040.6 um2) and the pin order; every other check passed
     - +5.3
     - 0
     - +6.1
     - 0
     - 0
     - 10,096
     - r25_layout.rst
   * - r25 try 6 (outline of the freeze; macro clock buffer resize in the clean-up)
     - f705989 to 8fbb575
     - ``make signoff``: SIGNOFF PASS and every project check (clock insertion 346.5 ps at SS); release 1.1
     - +5.2
     - 0
     - +5.4
     - 0
     - 0
     - 10,097
     - r25_layout.rst
   * - r26 release 1.2 (rebuild of r25 try 6 from an empty build folder in one go)
     - 2832f78
     - ``make signoff``: SIGNOFF PASS and every project check; every database equal to try 6's; release 1.2
     - +5.2
     - 0
     - +5.4
     - 0
     - 0
     - 10,097
     - r26_release_1_2.rst
