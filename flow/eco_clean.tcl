# Last routing fix on the ECO's database: the nets beside a clock trunk that
# the router's checker marks, and the nets that a slew repair on the ECO
# routing's parasitics changes (below), are routed again around the held
# trunks.
#
# r15's ECO routing ended at 0 violations, but the router's checker on the
# final layout marked 14 corner-to-corner spacings, each between a held
# trunk and a net that the router had laid beside it (r15's record). The
# checker runs here in a session of its own, on the written database; each
# marker with a trunk on one side and another net on the other names a net
# to route again. Their wiring goes, global routing gives them guides, and
# access points are found for every pin while every net is plain; the
# router then keeps every other net's wiring (incremental routing) and
# routes those nets with the trunks held, in a session of its own
# (flow/eco_clean_route.tcl).

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design 5_2_eco_fix.odb 5_1_grt.sdc
source [file join [file dirname [info script]] trunks.tcl]
source [file join [file dirname [info script]] wires.tcl]
set_propagated_clock [all_clocks]

# As in the routing step: the router runs alone, at a pinned thread count.
set_thread_count 12

# The checker over the whole die at once took more than the machine's 47 GB;
# in strips 10 um wide it takes about 12 GB. It writes one report a strip.
proc checker_reports {odb tag} {
  set script_file [file join $::env(RESULTS_DIR) eco_clean_check_$tag.tcl]
  set template {read_db @ODB@
set block [ord::get_db_block]
set die [$block getDieArea]
set step [expr {10 * [$block getDbUnitsPerMicron]}]
set strip 0
for {set x [$die xMin]} {$x < [$die xMax]} {incr x $step} {
  set box [list $x [$die yMin] [expr {min($x + $step, [$die xMax])}] [$die yMax]]
  drt::check_drc -box $box -output_file @PREFIX@_$strip.rpt -marker_name eco_clean_$strip
  incr strip
}
puts "eco clean check: $strip strips"
}
  set script [open $script_file w]
  puts $script [string map [list @ODB@ $odb @PREFIX@ [file join $::env(REPORTS_DIR) eco_clean_$tag]] $template]
  close $script
  foreach old [glob -nocomplain [file join $::env(REPORTS_DIR) eco_clean_${tag}_*.rpt]] {
    file delete $old
  }
  exec $::env(OPENROAD_EXE) -no_init -threads 12 -exit $script_file >@ stdout 2>@ stderr
  set reports [glob -nocomplain [file join $::env(REPORTS_DIR) eco_clean_${tag}_*.rpt]]
  if {[llength $reports] == 0} {
    error "eco clean: the checker wrote no report"
  }
  return $reports
}

# A report holds, for each marker, three lines: its type, its sources and
# its box. Every line is read, or the step stops.
proc read_markers {reports} {
  set markers {}
  foreach report $reports {
    set stream [open $report]
    set lines [split [string trimright [read $stream] \n] \n]
    close $stream
    if {[llength $lines] == 1 && [lindex $lines 0] eq ""} continue
    if {[llength $lines] % 3 != 0} {
      error "eco clean: $report has [llength $lines] lines, not three a marker"
    }
    foreach {type_line sources_line box_line} $lines {
      if {![regexp {^violation type: (.+)$} $type_line -> type]} {
        error "eco clean: cannot read '$type_line' in $report"
      }
      if {![regexp {^\s*srcs:(.*)$} $sources_line -> sources]} {
        error "eco clean: cannot read '$sources_line' in $report"
      }
      if {![regexp {^\s*bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\) on Layer (\S+)$} $box_line -> x0 y0 x1 y1 layer]} {
        error "eco clean: cannot read '$box_line' in $report"
      }
      set nets {}
      foreach source [split [string trim $sources]] {
        if {[string match net:* $source]} {
          lappend nets [string range $source 4 end]
        }
      }
      lappend markers [list $type $layer $x0 $y0 $x1 $y1 $nets]
    }
  }
  return $markers
}

# Markers between a trunk and another net, and the nets on the other side
proc trunk_markers {markers trunk_names} {
  set found {}
  foreach marker $markers {
    set nets [lindex $marker 6]
    set trunk 0
    set others {}
    foreach name $nets {
      if {[dict exists $trunk_names $name]} {
        set trunk 1
      } else {
        lappend others $name
      }
    }
    if {$trunk && [llength $others]} {
      lappend found [list $marker $others]
    }
  }
  return $found
}

set block [ord::get_db_block]
set trunks [trunk_nets]
set trunk_names [dict create]
foreach trunk $trunks {
  dict set trunk_names [$trunk getName] 1
}

set markers [read_markers [checker_reports [file join $::env(RESULTS_DIR) 5_2_eco_fix.odb] before]]
set found [trunk_markers $markers $trunk_names]
set dirty [dict create]
foreach entry $found {
  lassign $entry marker others
  puts "eco clean: [lrange $marker 0 5] between a trunk and $others"
  foreach name $others {
    dict set dirty $name 1
  }
}
puts "eco clean: the checker marked [llength $markers] places, [llength $found] between a trunk and another net; [dict size $dirty] nets to route again"

# Slew. The ECO's repair reads the parasitics of the routing before it, and
# every net is then routed again: r25 try 4 had 8 pins over the cells'
# 320 ps limit after that routing (worst 386.8 ps), and the threshold-voltage
# swaps (flow/eco_fix.tcl) help only where a driver has a faster flavour.
# The repair runs again here on the parasitics of the ECO's routing (the
# swaps changed no wire), with 5% of the limit (16 ps) in hand for the
# routing of the nets it changes; only new and resized cells move, and each
# net whose pins changed or moved is routed again with the nets above.
set_dont_use $::env(DONT_USE_CELLS)
foreach corner {slow fast} {
  read_spef -corner $corner [file join $::env(RESULTS_DIR) 5_2_eco_fix.spef]
}
set ::clock_tree_built 1
read_sdc $::env(MOF_FLOW_SDC)

proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report "\n"] {
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^\s*(\S+)\s+(\S+)\s+(\S+)} $line -> pin_name limit slew]} {
      error "eco clean: cannot read the slew report line: $line"
    }
    lappend pins [list $pin_name $slew $limit]
  }
  return $pins
}
set slew_before [slew_violators]
puts "eco clean: [llength $slew_before] pins over the slew limit on the ECO routing's parasitics: $slew_before"

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set connections [dict create]
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  dict set connections [$net getName] [lsort $pins]
}

global_route -start_incremental
source [file join [file dirname [info script]] padding.tcl]

# Far loads of long nets. The repair below sees no wire on a net (EST-0027),
# so it cannot mend a pin that is slow because of its net's wire: try 5 of
# r25 kept 47 pins over the limit after it, all on three nets of 32 to 119
# loads, the worst at 371 ps on a BUFx10's net whose driver switched in
# 33 ps. On each net with a pin over the limit, the loads over 80% of the
# limit go to new buffers, in groups of at most 12 along the longer side of
# their box, each buffer at its group's centre.
set split_nets [dict create]
foreach violator $slew_before {
  lassign $violator pin_name slew limit
  set net [get_nets -of_objects [get_pins $pin_name]]
  dict set split_nets [get_full_name $net] $limit
}
set split_buffers 0
foreach net_name [lsort [dict keys $split_nets]] {
  if {[dict exists $trunk_names $net_name]} {
    error "eco clean: clock trunk $net_name is over the slew limit"
  }
  set threshold [expr {0.8 * [dict get $split_nets $net_name]}]
  set far {}
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[get_property $pin slew_max] <= $threshold} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "eco clean: no position for [get_full_name $pin]"
    }
    lappend far [list $pin $x $y]
  }
  set xs [lmap load $far {lindex $load 1}]
  set ys [lmap load $far {lindex $load 2}]
  set axis 2
  if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]} {
    set axis 1
  }
  set far [lsort -integer -index $axis $far]
  set groups [expr {([llength $far] + 11) / 12}]
  set size [expr {([llength $far] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $far]} {incr first $size} {
    set group [lrange $far $first [expr {$first + $size - 1}]]
    set x 0.0
    set y 0.0
    foreach load $group {
      set x [expr {$x + [lindex $load 1]}]
      set y [expr {$y + [lindex $load 2]}]
    }
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {$x / [llength $group] / $dbu}] [expr {$y / [llength $group] / $dbu}]]
    incr split_buffers
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [lmap load $group {lindex $load 0}] \
      -location $location -buffer_name slew_split_$split_buffers -net_name slew_split_net_$split_buffers
    puts "eco clean: $net_name: [llength $group] loads to slew_split_$split_buffers at $location"
  }
}
puts "eco clean: $split_buffers buffers on [dict size $split_nets] nets for their far loads"

repair_design -slew_margin 5 -verbose
set added [expr {[llength [$block getInsts]] - [dict size $cells_before]}]

# Macro clock buffers. Try 6 of r25 reached the clock pins of bank 0 half 0
# at 352.6 ps at SS, over the 350 ps insertion limit, behind a BUFx12 that
# took 51 ps to drive the macro's two 25 fF clock pins. A macro clock
# buffer whose pins are reached later than 347 ps becomes a BUFx24 in
# place (346.3 ps there on try 6's parasitics). Its input pin has exactly
# the BUFx12's shapes, so the trunk's via stack still lands on it and the
# trunk keeps its wiring; the cells that the wider cell covers are moved
# aside, and they and its output net are routed again. The macros' own
# paths have over 200 ps of setup and 9 ps of hold to spare.
proc pin_shapes {master pin_name} {
  set shapes {}
  foreach mpin [[$master findMTerm $pin_name] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}
set wide_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set kept_in_place {}
set pushed_aside [dict create]
foreach buffer [$block getInsts] {
  if {![string match macro_clock_buffer_* [$buffer getName]]} continue
  set latest 0.0
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  if {$latest <= 347.0} continue
  set master [$buffer getMaster]
  if {[pin_shapes $master A] ne [pin_shapes $wide_master A]} {
    error "eco clean: [$master getName] and BUFx24_ASAP7_75t_SL differ at pin A"
  }
  if {[$buffer getOrient] ni {R0 MX}} {
    error "eco clean: [$buffer getName] is placed [$buffer getOrient], so a wider cell would move its input pin"
  }
  set location [$buffer getLocation]
  replace_cell [$buffer getName] BUFx24_ASAP7_75t_SL
  if {[$buffer getLocation] ne $location} {
    error "eco clean: [$buffer getName] moved when it was resized"
  }
  lappend kept_in_place $buffer
  set box [$buffer getBBox]
  foreach other [$block getInsts] {
    if {$other eq $buffer} continue
    set other_box [$other getBBox]
    if {[$other_box yMin] != [$box yMin] || [$other_box xMax] <= [$box xMin] || [$other_box xMin] >= [$box xMax]} continue
    if {[$other getPlacementStatus] ni {PLACED}} {
      error "eco clean: [$other getName] ([$other getPlacementStatus]) lies under the resized [$buffer getName]"
    }
    dict set pushed_aside [$other getName] 1
  }
  puts "eco clean: [$buffer getName] from [$master getName] to BUFx24_ASAP7_75t_SL, its pins reached at [format %.1f $latest] ps; [dict size $pushed_aside] cells to move aside"
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[dict exists $pushed_aside $name]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach buffer $kept_in_place {
  $buffer setPlacementStatus LOCKED
  lappend locked $buffer
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach buffer $kept_in_place {
  if {[$buffer getLocation] ne [lindex [dict get $cells_before [$buffer getName]] 1]} {
    error "eco clean: [$buffer getName] moved in legalization"
  }
}
check_placement -verbose
global_connect
set repaired 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set pins {}
  set changed 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    # A resized macro clock buffer's input pin stayed as it was (above).
    if {$inst in $kept_in_place && [[$iterm getMTerm] getName] eq "A"} continue
    set old {}
    if {[dict exists $cells_before [$inst getName]]} {
      set old [dict get $cells_before [$inst getName]]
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
    error "eco clean: the slew repair changed clock trunk $name"
  }
  dict set dirty $name 1
  incr repaired
}
puts "eco clean: the slew repair added $added cells and changed $repaired nets; [dict size $dirty] nets to route again in all"
puts "eco clean: after the slew repair (changed nets without wiring):"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
if {[sta::worst_slack -min] < 0} {
  error "eco clean: the slew repair broke hold"
}

foreach name [dict keys $dirty] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco clean: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# The incremental global routing takes every net of a resized cell as
# changed and drops its wiring, the trunk of a resized macro clock buffer
# too (seen on try 6 of r25). That trunk's wiring comes back from the
# routing step's database, as the ECO's fixes restore every trunk
# (flow/trunk_restore.tcl): the input pin that it lands on kept its shapes.
set trunks_of_resized [dict create]
foreach buffer $kept_in_place {
  dict set trunks_of_resized [[[$buffer findITerm A] getNet] getName] 1
}
set routed_db [odb::dbDatabase_create]
odb::read_db $routed_db [file join [file dirname $::env(RESULTS_DIR)] base 5_2_route.odb]
set routed_block [[$routed_db getChip] getBlock]
foreach trunk $trunks {
  if {[$trunk getWire] ne "NULL"} continue
  if {![dict exists $trunks_of_resized [$trunk getName]]} {
    error "eco clean: trunk [$trunk getName] lost its wiring"
  }
  set routed_net [$routed_block findNet [$trunk getName]]
  if {$routed_net eq "NULL" || [$routed_net getWire] eq "NULL"} {
    error "eco clean: trunk [$trunk getName] has no wiring in the routed database"
  }
  [odb::dbWire_create $trunk] append [$routed_net getWire]
  puts "eco clean: trunk [$trunk getName] wiring restored from the routed database"
}
odb::dbDatabase_destroy $routed_db

if {[dict size $dirty]} {
  # Access points for every pin, found while every net is a plain net, as
  # the ECO's repair finds them for its routing. On r16's tries in one
  # session with the routing: left to the router with the trunks held, it
  # routed to 0 violations and crashed writing them back (signal 11 in
  # dbITerm::setAccessPoint); with those of the fixes' database alone it
  # stopped on a missing pin access (signal 6); found here and used by the
  # router in the same session, it counted 102 metal-spacing violations
  # between the held trunks' root nets and the supply straps or other
  # nets after seven iterations and did not converge. The ECO's repair and routing, which
  # converge, run in two sessions, and so do these.
  set pin_access_args ""
  append_env_var pin_access_args dbProcessNode -db_process_node 1
  append_env_var pin_access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var pin_access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  pin_access {*}$pin_access_args
}

# The nets to route again, one a line, for the routing session
set stream [open $::env(RESULTS_DIR)/5_2_eco_clean_nets.txt w]
puts $stream "# nets to route again, beside the trunks or changed by the slew repair ([dict size $dirty]), written by flow/eco_clean.tcl"
foreach name [lsort [dict keys $dirty]] {
  puts $stream $name
}
close $stream
orfs_write_db $::env(RESULTS_DIR)/5_2_eco_clean.odb
