# Routing of the nets that flow/eco_clean.tcl took up, around the held
# trunks, with every other net's wiring kept (the router's incremental
# mode) and the access points that its session found

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design 5_2_eco_clean.odb 5_1_grt.sdc
source [file join [file dirname [info script]] trunks.tcl]
source [file join [file dirname [info script]] wires.tcl]

set stream [open $::env(RESULTS_DIR)/5_2_eco_clean_nets.txt]
set names {}
foreach line [split [read $stream] \n] {
  if {$line eq "" || [string match #* $line]} continue
  lappend names $line
}
close $stream

if {[llength $names]} {
  puts "eco clean route: [llength $names] nets to route: $names"
  # As in the routing step: the router runs alone, at a pinned thread count.
  set_thread_count 12
  hold_trunks [trunk_nets]
  detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_clean_drc.rpt -verbose 1 \
    -drc_report_iter_step 1 -no_pin_access
  release_trunks
} else {
  puts "eco clean route: no net to route"
}

if {![design_is_routed]} {
  error "eco clean route: nets left unrouted"
}
# What is left beside the trunks is mended by flow/eco_corner.tcl.
orfs_write_db $::env(RESULTS_DIR)/5_2_eco_clean_route.odb
