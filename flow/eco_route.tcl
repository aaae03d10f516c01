# Timing and electrical ECO on the routed block: routing the touched nets

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design 5_2_eco.odb 5_1_grt.sdc
source [file join [file dirname [info script]] trunks.tcl]
set_propagated_clock [all_clocks]

# New and resized cells need access points, and they are found while every
# net is still a plain net, as in the routing step.
pin_access

# The trunks stay where they were routed.
hold_trunks [trunk_nets]
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1 -drc_report_iter_step 1 \
  -no_pin_access
release_trunks
if {![design_is_routed]} {
  error "eco: nets left unrouted"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
