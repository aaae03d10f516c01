# Timing and electrical ECO on the routed block: routing again around the
# held clock trunks, from the guides that the ECO's repair left

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design 5_2_eco.odb 5_1_grt.sdc
source [file join [file dirname [info script]] trunks.tcl]
source [file join [file dirname [info script]] wires.tcl]
source [file join [file dirname [info script]] trunk_restore.tcl]
set_propagated_clock [all_clocks]

# As in the routing step: the router runs alone on the machine, and the
# thread count is pinned, so that a run repeats exactly.
set_thread_count 12

# The trunks keep the wiring of the routing step, patches included, held
# as fixed wiring.
restore_trunk_wiring "eco route"
hold_trunks [trunk_nets]

# The router takes the access points that the ECO's repair session left in
# the database; computed again with the trunks held, those of the trunks'
# pins would be missing, and writing the result would stop (DRT-0300).
set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1 -drc_report_iter_step 1 \
  -no_pin_access]
detailed_route {*}$route_args

# antenna repair as in the routing step
if {[repair_antennas]} {
  detailed_route {*}$route_args
  set antenna_rounds 1
  while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr antenna_rounds
  }
}

release_trunks
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "eco: nets left unrouted"
}
report_design_area
# The last fixes (flow/eco_fix.tcl) write 5_2_route.odb.
orfs_write_db $::env(RESULTS_DIR)/5_2_eco_route.odb
