# Detailed routing around the held clock trunks

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design 5_2_trunks.odb 5_1_grt.sdc
source [file join [file dirname [info script]] trunks.tcl]
set_propagated_clock [all_clocks]

# The router runs alone on the machine, so it gets more threads than the
# other steps. The count is pinned, so that a run repeats exactly.
set_thread_count 12

# The trunks were routed in a session of their own, because the router
# keeps most of its memory until the session ends.
hold_trunks [trunk_nets]

# The router runs to its own end, and reports its violations after every
# iteration. It takes the pins' access points that global routing left in
# the database: computed again with the trunks held, those of the trunks'
# pins would be missing, and writing the result would stop (DRT-0300).
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1 -drc_report_iter_step 1 \
  -no_pin_access]
detailed_route {*}$route_args

# antenna repair as in the stock step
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
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  error "detailed routing left nets unrouted"
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
