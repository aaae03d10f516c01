# Last fixes on the routed ECO database that need no new routing: the
# clock trunks' own wiring back from the routing step, and threshold-voltage
# swaps for setup and slew

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design 5_2_eco_route.odb 5_1_grt.sdc
source [file join [file dirname [info script]] trunks.tcl]
source [file join [file dirname [info script]] wires.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The SDC is in ps. A path or a pin is fixed until it meets its limit by
# a margin on the flow's own extraction. On r12's routed block that
# extraction read setup -32.1 ps where sign-off read -13.8 ps, so it is the
# stricter of the two, and 5 ps serve for setup; two pins were 0.2 ps and
# 0.9 ps over their 320 ps slew limit at sign-off, and 15 ps serve there
# (runs/r12_eco_reroute.rst).
set setup_margin 5.0
set slew_margin 15.0

# The trunks' wiring comes back from the routing step's database
# (flow/trunk_restore.tcl). The ECO's routing held them so already; the
# check that follows the copy fails if the two differ in their paths.
source [file join [file dirname [info script]] trunk_restore.tcl]
restore_trunk_wiring "eco fix"

# For the same reason parasitics are extracted in a session of their own,
# and read here at each corner.
set extract_script [file join $::env(RESULTS_DIR) 5_2_eco_fix_extract.tcl]
set script [open $extract_script w]
puts $script "read_db [file join $::env(RESULTS_DIR) 5_2_eco_route.odb]"
puts $script "define_process_corner -ext_model_index 0 X"
puts $script "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $script "write_spef [file join $::env(RESULTS_DIR) 5_2_eco_fix.spef]"
close $script
exec $::env(OPENROAD_EXE) -no_init -threads 8 -exit $extract_script >@ stdout 2>@ stderr
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner [file join $::env(RESULTS_DIR) 5_2_eco_fix.spef]
}
set ::clock_tree_built 1
read_sdc $::env(MOF_FLOW_SDC)

proc report_fix_timing {label} {
  puts "eco fix timing $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
}
report_fix_timing before

# The same cell in the next faster threshold voltage: ASAP7's flavours share
# their layout and pins, so a swap needs no new placement or routing.
proc faster_master {master} {
  set name [$master getName]
  foreach {slow fast} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$slow $name]} {
      set faster [[ord::get_db] findMaster [string range $name 0 end-[string length $slow]]$fast]
      if {$faster ne "NULL"} {
        return $faster
      }
      return ""
    }
  }
  return ""
}

# Clock cells keep their flavour, so the tree stays as it was balanced:
# cells that drive a clock net, clock gates and latches. A flip-flop may
# go faster; its clock pin's load changes by a fraction of a femtofarad.
proc swappable {inst} {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(ICG|DHL|DLL)} $master_name]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return [expr {[faster_master [$inst getMaster]] ne ""}]
}

set ::swaps {}
set ::swapped_from [dict create]
proc swap_faster {inst reason} {
  set faster [faster_master [$inst getMaster]]
  set from [[$inst getMaster] getName]
  if {![dict exists $::swapped_from [$inst getName]]} {
    dict set ::swapped_from [$inst getName] $from
  }
  replace_cell [$inst getName] [$faster getName]
  lappend ::swaps "[$inst getName] $from -> [$faster getName] ($reason)"
}

# Setup: every cell that can go faster on the worst path to each endpoint
# below the margin does, and the paths are timed again, until no endpoint
# is below it or no cell on their paths is left to swap.
for {set round 1} {$round <= 20} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $setup_margin]
  if {[llength $paths] == 0} {
    break
  }
  set swapped 0
  set this_round [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm eq "NULL"} continue
      set inst [$iterm getInst]
      if { [dict exists $this_round [$inst getName]] || ![swappable $inst]} continue
      dict set this_round [$inst getName] 1
      swap_faster $inst "setup, round $round, [format %.1f [get_property $path slack]] ps"
      incr swapped
    }
  }
  puts "eco fix: setup round $round, [llength $paths] endpoints below [format %.1f $setup_margin] ps, $swapped swaps"
  if {$swapped == 0} {
    break
  }
}

# Slew: the driver of each pin within the margin of the cells' 320 ps limit
# goes faster. The design limit is lowered by the margin while the pins
# are listed, and set back after.
set_max_transition [expr {320.0 - $slew_margin}] [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set_max_transition 320.0 [current_design]
set slew_fixed [dict create]
foreach line [split $slew_report "\n"] {
  if {![string match *VIOLATED* $line]} continue
  regexp {^\s*(\S+)} $line -> pin_name
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    error "eco fix: cannot read the slew report line: $line"
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} continue
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[dict exists $slew_fixed [$driver getName]]} continue
    if {![swappable $driver]} {
      puts "eco fix: slew at $pin_name, driver [$driver getName] ([[$driver getMaster] getName]) has no faster flavour to take"
      continue
    }
    dict set slew_fixed [$driver getName] 1
    swap_faster $driver "slew at $pin_name: [lrange $line 1 3]"
  }
}

# Hold: a swap makes its cell faster, so the paths through it lose hold
# slack. Timing of the whole chip read hold inside a block 4 to 6 ps worse
# than the block alone, so a swapped cell on a hold path below 6 ps goes
# back to its own flavour. Hold is repaired with a margin of 10 ps in the
# ECO's repair, before the routing changes the parasitics.
set hold_floor 6.0
for {set round 1} {$round <= 20} {incr round} {
  set paths [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $hold_floor]
  set reverted 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm eq "NULL"} continue
      set name [[$iterm getInst] getName]
      if {![dict exists $::swapped_from $name]} continue
      set own [dict get $::swapped_from $name]
      lappend ::swaps "$name [[[$iterm getInst] getMaster] getName] -> $own (back: hold, round $round, [format %.1f [get_property $path slack]] ps)"
      replace_cell $name $own
      dict unset ::swapped_from $name
      incr reverted
    }
  }
  puts "eco fix: hold round $round, [llength $paths] endpoints below [format %.1f $hold_floor] ps, $reverted swaps taken back"
  if {$reverted == 0} {
    break
  }
}

puts "eco fix: [llength $::swaps] threshold-voltage swaps, [dict size $::swapped_from] cells left faster than their own flavour"
foreach line $::swaps {
  puts "  $line"
}
report_fix_timing after
if {[sta::worst_slack -min] < 0} {
  error "eco fix: the swaps broke hold"
}

# The last routing fix (flow/eco_clean.tcl) writes 5_2_route.odb.
orfs_write_db $::env(RESULTS_DIR)/5_2_eco_fix.odb
