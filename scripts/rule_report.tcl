# Manufacturability rules on the final layout

read_db $::env(RULE_REPORT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/tracks.tcl
source flow/padding.tcl

set ::unevaluated 0
set ::shown 20
proc cannot_check {rule message} {
  puts "FAIL $rule: cannot be checked, $message"
  incr ::unevaluated
}

proc microns {value} {
  return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

proc box_text {x0 y0 x1 y1} {
  return "([microns $x0] [microns $y0]) ([microns $x1] [microns $y1])"
}

proc physical_only {master} {
  set name [$master getName]
  return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [string match DECAP* $name] || [string match FILLER* $name] || [string match TAPCELL* $name]}]
}

# Routing shapes of a net's wire as {layer x0 y0 x1 y1 kind}, with the
# enclosures of each via given on their own layers.
# The iterator objects are made once: making and deleting them for each of
# the 78,000 nets of a routed block corrupted OpenROAD's heap.
set ::wire_paths [odb::dbWirePathItr]
set ::wire_path [odb::dbWirePath]
set ::wire_path_shape [odb::dbWirePathShape]
proc wire_shapes {wire} {
  set shapes {}
  set paths $::wire_paths
  set path $::wire_path
  set path_shape $::wire_path_shape
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {[$layer getType] ne "ROUTING"} continue
          lappend shapes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] "via [$via getName]"]
        }
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] wire]
      }
    }
  }
  return $shapes
}

proc print_offenders {offenders} {
  foreach line [lrange $offenders 0 [expr {$::shown - 1}]] {
    puts "  $line"
  }
  if {[llength $offenders] > $::shown} {
    puts "  ... [expr {[llength $offenders] - $::shown}] more"
  }
}

set wired_nets 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr wired_nets
  }
}
puts "nets with routing: $wired_nets of [llength [$block getNets]]"

# rule 1: padding beside cells with six or more signal pins
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set padded [dict create]
foreach name $::padded_masters {
  dict set padded $name 1
}
set row_ys [lsort -integer -unique [lmap row [$block getRows] {[$row getBBox] yMin}]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Every cell that is not fill, decap or a tap is entered in each row that
# it covers, macros included. A cell at the end of a row has nothing beside
# it on that side, so it passes there.
set rows [dict create]
set padded_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[physical_only $master] || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set box [$inst getBBox]
  set is_padded [expr {[$master isCore] && [dict exists $padded [$master getName]]}]
  incr padded_cells $is_padded
  set first [lsearch -sorted -integer -bisect $row_ys [expr {[$box yMin] + $row_height - 1}]]
  for {set index [expr {max($first, 0)}]} {$index < [llength $row_ys]} {incr index} {
    set y [lindex $row_ys $index]
    if {$y >= [$box yMax]} break
    if {$y + $row_height <= [$box yMin]} continue
    dict lappend rows $y [list [$box xMin] [$box xMax] $is_padded [$inst getName] [$master getName]]
  }
}

set padding_offenders {}
set short_cells [dict create]
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  set count [llength $cells]
  set reach -1
  set reach_name ""
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $cells $index] x0 x1 is_padded name master
    if {$is_padded} {
      if {$reach > $x0 - $site} {
        lappend padding_offenders "$name ($master) at [box_text $x0 $y $x1 [expr {$y + $row_height}]]: $reach_name is [expr {$x0 - $reach}] nm away on the left"
        dict set short_cells $name 1
      }
      if {$index + 1 < $count} {
        lassign [lindex $cells [expr {$index + 1}]] next_x0 next_x1 next_padded next_name
        if {$next_x0 < $x1 + $site} {
          lappend padding_offenders "$name ($master) at [box_text $x0 $y $x1 [expr {$y + $row_height}]]: $next_name is [expr {$next_x0 - $x1}] nm away on the right"
          dict set short_cells $name 1
        }
      }
    }
    if {$x1 > $reach} {
      set reach $x1
      set reach_name $name
    }
  }
}
puts ""
puts "rule 1, padding: [llength $::padded_masters] masters with six or more signal pins, $padded_cells placed cells of them"
puts "  cells without a free site on a side: [dict size $short_cells] ([llength $padding_offenders] sides)"
print_offenders $padding_offenders
if {[llength $::padded_masters] == 0 || [dict size $rows] == 0} {
  cannot_check "rule 1" "no padded masters or no placed cells"
}

# rule 2: clock trunks on M6 and M7
# The clock nets are traced from the ports through buffers, inverters and
# clock gates. A net is a trunk when one of its sinks is such a cell.
proc clock_cell {master} {
  return [regexp {^(BUF|INV|CKINV|HB[0-9]|ICG)} [$master getName]]
}

set clock_nets [dict create]
set trunk_nets [dict create]
set queue {}
foreach port_name {clk pclk} {
  set port [$block findBTerm $port_name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    cannot_check "rule 2" "no net on port $port_name"
    continue
  }
  lappend queue [$port getNet]
}
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $clock_nets [$net getName]]} continue
  dict set clock_nets [$net getName] $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![clock_cell $master]} continue
    if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] ne "CLK"} continue
    dict set trunk_nets [$net getName] $net
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}

# A trunk may reach down to the pins of its own net, and nowhere else.
# Each shape on M1 to M5 must lie inside a pin shape of the net grown by
# 0.3 um. A stack from an M6 track to a pin can be offset on each layer by
# up to one pitch of the layer above (36, 48, 48 and 64 nm from M2 to M6)
# plus half a wire width, under 0.25 um in all, while a trunk run along a
# lower layer spans several micrometres between cells.
set pin_reach [expr {round(0.3 * $dbu)}]
set low_layers {M1 M2 M3 M4 M5}
set trunk_offenders {}
set farthest 0
set trunk_shapes 0
set low_shapes 0
set unrouted_trunks {}
foreach name [lsort [dict keys $trunk_nets]] {
  set net [dict get $trunk_nets $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unrouted_trunks $name
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      set rect [lindex $geometry 1]
      lappend pins [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach shape [wire_shapes $wire] {
    incr trunk_shapes
    lassign $shape layer x0 y0 x1 y1 kind
    if {$layer ni $low_layers} continue
    incr low_shapes
    # how far the shape reaches beyond the nearest pin shape
    set beyond ""
    foreach pin $pins {
      lassign $pin px0 py0 px1 py1
      set reach [expr {max(0, $px0 - $x0, $py0 - $y0, $x1 - $px1, $y1 - $py1)}]
      if {$beyond eq "" || $reach < $beyond} {
        set beyond $reach
      }
    }
    if {$beyond ne "" && $beyond <= $pin_reach} {
      set farthest [expr {max($farthest, $beyond)}]
    } else {
      lappend trunk_offenders "$name: $layer $kind [box_text $x0 $y0 $x1 $y1]"
    }
  }
}
puts ""
puts "rule 2, clock trunks: [dict size $clock_nets] clock nets, [dict size $trunk_nets] trunks, $trunk_shapes shapes of which $low_shapes below M6"
puts "  farthest that a shape below M6 reaches beyond a pin of its net, within [microns $pin_reach] um: [microns $farthest] um"
puts "  trunk shapes below M6 away from the net's pins: [llength $trunk_offenders]"
print_offenders $trunk_offenders
if {[dict size $trunk_nets] == 0} {
  cannot_check "rule 2" "no clock net drives a buffer, inverter or clock gate"
}
if {[llength $unrouted_trunks]} {
  cannot_check "rule 2" "[llength $unrouted_trunks] trunks have no routing ([lrange $unrouted_trunks 0 4])"
}

# rule 3: reserved M6 and M7 tracks free of block metal
# A shape breaks the rule when it covers or touches a reserved track's
# centre line. M6 runs horizontally and M7 vertically.
set reserved [dict create]
foreach layer_name {M6 M7} {
  dict set reserved $layer_name [lsort -integer [reserved_tracks $layer_name]]
  if {[llength [dict get $reserved $layer_name]] == 0} {
    cannot_check "rule 3" "no reserved tracks on $layer_name"
  }
}
proc on_reserved_track {layer_name x0 y0 x1 y1} {
  if {![dict exists $::reserved $layer_name]} {
    return ""
  }
  set tracks [dict get $::reserved $layer_name]
  if {$layer_name eq "M6"} {
    set low $y0; set high $y1
  } else {
    set low $x0; set high $x1
  }
  set index [lsearch -sorted -integer -bisect $tracks $high]
  if {$index >= 0 && [lindex $tracks $index] >= $low} {
    return [lindex $tracks $index]
  }
  return ""
}

set track_offenders {}
set track_shapes [dict create signal 0 special 0 pin 0 fill 0 instance 0]
proc check_track_shape {kind owner layer_name x0 y0 x1 y1} {
  if {$layer_name ni {M6 M7}} return
  dict incr ::track_shapes $kind
  set track [on_reserved_track $layer_name $x0 $y0 $x1 $y1]
  if {$track ne ""} {
    lappend ::track_offenders "$layer_name $kind $owner [box_text $x0 $y0 $x1 $y1] on the track at [microns $track]"
  }
}

foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [wire_shapes $wire] {
      lassign $shape layer x0 y0 x1 y1 kind
      check_track_shape signal "[$net getName] ($kind)" $layer $x0 $y0 $x1 $y1
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lassign [$box getViaXY] x y
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        foreach via_box [$via getBoxes] {
          check_track_shape special "[$net getName] (via [$via getName])" [[$via_box getTechLayer] getName] \
            [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]
        }
      } else {
        check_track_shape special "[$net getName] (wire)" [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      check_track_shape pin [$port getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}
foreach fill [$block getFills] {
  set rect [$fill getRect]
  check_track_shape fill "" [[$fill getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

# Cell and macro metal on M6 and M7, pins and obstructions alike
set upper_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $upper_masters $name]} {
    set upper 0
    foreach obstruction [$master getObstructions] {
      if {[[$obstruction getTechLayer] getName] in {M6 M7}} {
        set upper 1
      }
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in {M6 M7}} {
            set upper 1
          }
        }
      }
    }
    dict set upper_masters $name $upper
  }
  if {![dict get $upper_masters $name]} continue
  set transform [$inst getTransform]
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    if {[$box getTechLayer] eq "NULL"} continue
    set rect [$box getBox]
    $transform apply $rect
    check_track_shape instance [$inst getName] [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
  }
}

puts ""
puts "rule 3, reserved tracks: [llength [dict get $reserved M6]] on M6, [llength [dict get $reserved M7]] on M7"
puts "  shapes on M6 and M7: [join [lmap {kind count} $track_shapes {string cat "$count $kind"}] {, }]"
puts "  shapes on a reserved track: [llength $track_offenders]"
print_offenders $track_offenders
if {[dict get $track_shapes signal] == 0} {
  cannot_check "rule 3" "no signal routing on M6 or M7, so the database is not routed"
}

# summary
puts ""
set offenders [expr {[llength $padding_offenders] + [llength $trunk_offenders] + [llength $track_offenders]}]
foreach {rule count} [list "rule 1" [llength $padding_offenders] "rule 2" [llength $trunk_offenders] "rule 3" [llength $track_offenders]] {
  if {$count} {
    puts "FAIL $rule: $count offenders"
  }
}
if {$offenders || $::unevaluated} {
  puts "rule report: $offenders offenders, $::unevaluated checks that could not run"
  exit 1
}
puts "rule report: clean"
