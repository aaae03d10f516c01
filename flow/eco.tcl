# Timing and electrical ECO on the routed block: the repair

source $::env(SCRIPTS_DIR)/load.tcl
# The routing stage's list of variables leaves out HOLD_SLACK_MARGIN, which
# belongs to the clock-tree stage, so r12's repair ran without it: it found
# no hold miss at +1.6 ps at the fast corner, and sign-off read +0.8 ps at
# FF after routing and +0.1 ps after the threshold-voltage swaps. The repair
# keeps the clock-tree step's margin (flow/cts.mk).
set hold_margin $::env(HOLD_SLACK_MARGIN)
erase_non_stage_variables route
set ::env(HOLD_SLACK_MARGIN) $hold_margin
load_design 5_2_route.odb 5_1_grt.sdc
# The flow's own steps set the cells that may not be used, and load_design
# does not: without this line r25's repair put a wire buffer HB1xp67,
# of a drive strength that the list leaves out, on a long net, whose slew
# read 386.8 ps against the 320 ps limit once the nets were routed again
# (runs/r25_layout.rst).
set_dont_use $::env(DONT_USE_CELLS)
# Every net is routed again after the repair (below), and r25's routing
# raised slews past the limit that the repair had met; the repair keeps
# 5% of the slew limit (16 ps) in hand, as the threshold-voltage swaps
# that follow the routing keep 15 ps (flow/eco_fix.tcl).
set ::env(SLEW_MARGIN) 5
source [file join [file dirname [info script]] padding.tcl]
source [file join [file dirname [info script]] trunks.tcl]

set block [ord::get_db_block]

# Each corner reads the extracted parasitics on its own. Read once, the fast
# corner's hold came out 6 ps off the sign-off figure.
proc read_routed_parasitics {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

proc report_eco_timing {label} {
  puts "eco timing $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# routed parasitics
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
read_routed_parasitics 5_2_eco_before

# The port delays count again from the mean clock arrival of the routed tree.
set ::clock_tree_built 1
read_sdc $::env(MOF_FLOW_SDC)
report_eco_timing before

# cells and connections before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set connections [dict create]
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  dict set connections [$net getName] [lsort $pins]
}

# repair
global_route -start_incremental
repair_design_helper
set ::env(TNS_END_PERCENT) 100
repair_timing_helper

# Only new and resized cells may move while they are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# A net whose pins changed, moved or sit on a resized cell is routed again.
set trunks [trunk_nets]
set trunk_names [dict create]
foreach net $trunks {
  dict set trunk_names [$net getName] 1
}
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set pins {}
  set changed 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    set old {}
    if {[dict exists $before [$inst getName]]} {
      set old [dict get $before [$inst getName]]
    }
    if {$old ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      set changed 1
    }
  }
  if {![dict exists $connections $name] || [dict get $connections $name] ne [lsort $pins]} {
    set changed 1
  }
  if {!$changed} continue
  if {[dict exists $trunk_names $name]} {
    error "eco: the repair changed clock trunk $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, $touched nets to route again"
global_route -end_incremental

# Every other net loses its wiring too and keeps its guides, and the
# routing step runs again around the held trunks. Given the routed block
# with only the touched nets torn up, the router's incremental mode counted
# 1,595,326 violations by 30% of its first iteration, the same with the
# trunks held and without, against none in the routed database.
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $trunk_names [$net getName]]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "eco: wiring cleared on $cleared more nets; the trunks keep theirs"

# Access points for every pin, new and resized cells included, found while
# every net is a plain net, as global routing found them for the routing
# step.
set pin_access_args ""
append_env_var pin_access_args dbProcessNode -db_process_node 1
append_env_var pin_access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var pin_access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
pin_access {*}$pin_access_args

# The router keeps most of its memory until its session ends, so the nets
# are routed in a session of their own (flow/eco_route.tcl).
orfs_write_db $::env(RESULTS_DIR)/5_2_eco.odb
