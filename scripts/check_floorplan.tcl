# Floorplan and scan targets on a placed database

source flow/tracks.tcl

set ::failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}
proc note {message} {
  puts "     $message"
}

proc microns {value} {
  return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# settings of the flow
if {$::env(CHECK_DIE) ne "0 0 117.901 186.242"} {
  fail "die is set to $::env(CHECK_DIE), not the outline of 48% at freeze (0 0 117.901 186.242)"
}
if {$::env(CHECK_MIN_LAYER) ne "M2" || $::env(CHECK_MAX_LAYER) ne "M7"} {
  fail "signals route on $::env(CHECK_MIN_LAYER) to $::env(CHECK_MAX_LAYER), not M2 to M7"
}
if {$::env(CHECK_CLOCK_LAYER) ne "M6"} {
  fail "clock nets start on $::env(CHECK_CLOCK_LAYER), not M6"
}

# synthesized area against the core
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(CHECK_SYNTH_ODB)
set synthesized 0.0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set synthesized [expr {$synthesized + double([$master getWidth]) * [$master getHeight]}]
}
odb::dbDatabase_destroy $synth_db

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set starting [expr {100.0 * $synthesized / $core_area}]
note "core [microns [$core dx]] x [microns [$core dy]] um, synthesized area at [format %.1f $starting]% of it"
if {abs($starting - 48.0) > 1.0} {
  fail "starting utilization [format %.1f $starting]%, not 48%"
}
set aspect [expr {double([$core dy]) / [$core dx]}]
if {abs($aspect - 1.6) > 0.02} {
  fail "core is [format %.3f $aspect] times as tall as wide, not 1.6"
}

# placed instances
set placed 0
set placed_area 0.0
set slvt 0
set scan_flops {}
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    fail "[$inst getName] is not placed"
  }
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [string match DECAP* $name] || [string match FILLER* $name] || [string match TAPCELL* $name]} continue
  incr placed
  set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight]}]
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
  if {[string match SDFH* $name]} {
    lappend scan_flops $inst
  } elseif {[string match DFF* $name]} {
    incr plain_flops
  }
}
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
note "placed: $placed instances, [format %.1f [expr {100.0 * ($placed_area + $macro_area) / $core_area}]]% of the core with taps and macros"
note "SLVT: $slvt instances, [format %.1f [expr {100.0 * $slvt / $placed}]]%"
if {$slvt > 0.25 * $placed} {
  fail "SLVT above 25% of instances"
}

# macros: two columns of eight facing one channel
set columns [dict create 0 {} 1 {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} continue
  lassign [regexp -all -inline {[0-9]+} [$inst getName]] bank half
  dict lappend columns $half [list $bank $inst]
}
set expected_orientation [dict create 0 MY 1 R0]
foreach half {0 1} {
  set column [lsort -integer -index 0 [dict get $columns $half]]
  if {[llength $column] != 8} {
    fail "half $half has [llength $column] macros"
    continue
  }
  set previous_top ""
  foreach entry $column {
    lassign $entry bank inst
    set box [$inst getBBox]
    if {[$inst getOrient] ne [dict get $expected_orientation $half]} {
      fail "bank $bank half $half is [$inst getOrient], not [dict get $expected_orientation $half]"
    }
    if {$previous_top ne "" && [$box yMin] < $previous_top} {
      fail "bank $bank half $half is not north of bank [expr {$bank - 1}]"
    }
    set previous_top [$box yMax]
    # the pins must face the channel: east for half 0, west for half 1
    set pin_box [[[$inst findITerm {rdata_out[0]}] getMTerm] getBBox]
    set pin_x [expr {[$box xMin] + ([$inst getOrient] eq "MY" ? [$box getDX] - [$pin_box xMax] : [$pin_box xMin])}]
    if {$half == 0 && abs($pin_x - [$box xMax]) > [$box getDX] / 4} {
      fail "bank $bank half 0 pins do not face east"
    }
    if {$half == 1 && abs($pin_x - [$box xMin]) > [$box getDX] / 4} {
      fail "bank $bank half 1 pins do not face west"
    }
  }
  dict set columns $half $column
}
if {[llength [dict get $columns 0]] == 8 && [llength [dict get $columns 1]] == 8} {
  set west_box [[lindex [dict get $columns 0] 0 1] getBBox]
  set east_box [[lindex [dict get $columns 1] 0 1] getBBox]
  if {[$west_box xMin] != [$core xMin]} {
    fail "half 0 is not flush with the west core edge"
  }
  set channel [expr {([$east_box xMin] - [$west_box xMax]) / double($dbu)}]
  note "channel between the columns: [format %.2f $channel] um"
  if {$channel < 25 || $channel > 35} {
    fail "channel of $channel um, not about 30"
  }
}

# keep-outs: no row and no cell within the halo of a macro
set halo_x [expr {round($::env(CHECK_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(CHECK_HALO_Y) * $dbu)}]
set keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keep_outs [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      fail "row [$row getName] enters a macro keep-out"
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      fail "[$inst getName] lies in a macro keep-out"
    }
  }
}

# padding: one free site beside each cell with six or more signal pins
source flow/padding.tcl
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set padded [dict create]
foreach name $::padded_masters {
  dict set padded $name 1
}
set rows [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} continue
  set box [$inst getBBox]
  set is_fill [expr {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]] || [string match TAPCELL* [$master getName]]}]
  if {$is_fill} continue
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [dict exists $padded [$master getName]] [$inst getName]]
}
set padding_misses 0
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  for {set index 1} {$index < [llength $cells]} {incr index} {
    lassign [lindex $cells [expr {$index - 1}]] left_x0 left_x1 left_padded left_name
    lassign [lindex $cells $index] right_x0 right_x1 right_padded right_name
    if {($left_padded || $right_padded) && $right_x0 - $left_x1 < $site} {
      incr padding_misses
      if {$padding_misses <= 10} {
        fail "no free site between $left_name and $right_name"
      }
    }
  }
}
note "padded masters: [llength $::padded_masters], cells without their site: $padding_misses"
if {$padding_misses > 10} {
  fail "[expr {$padding_misses - 10}] more cells without their padding"
}

# pins by side, lanes and slots in order, decode and rename off the reserved tracks
set die [$block getDieArea]
set reserved_m6 [dict create]
foreach y [reserved_tracks M6] {
  dict set reserved_m6 $y 1
}
set last [dict create]
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} continue
  set pins [$port getBPins]
  if {[llength $pins] != 1} {
    fail "port $name has [llength $pins] pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[string match dec_* $name]} {
    set side west; set wanted M6
  } elseif {[string match ren_* $name]} {
    set side east; set wanted M6
  } else {
    set side south; set wanted M5
  }
  switch $side {
    west  { set on_side [expr {[$box xMin] == [$die xMin]}] }
    east  { set on_side [expr {[$box xMax] == [$die xMax]}] }
    south { set on_side [expr {[$box yMin] == [$die yMin]}] }
  }
  if {!$on_side} {
    fail "port $name is not on the $side edge"
  }
  if {$layer ne $wanted} {
    fail "port $name is on $layer, not $wanted"
  }
  if {$wanted eq "M6" && [dict exists $reserved_m6 $y]} {
    fail "port $name sits on a reserved M6 track"
  }
  dict set last $name [list $x $y]
}

# decode lane k, bit b, ahead of lane k+1; rename alike
proc port_y {positions name} {
  return [lindex [dict get $positions $name] 1]
}
set order {}
for {set lane 0} {$lane < 8} {incr lane} {
  lappend order "dec_valid\[$lane\]"
  for {set bit 0} {$bit < 92} {incr bit} {
    lappend order "dec_uop\[[expr {92 * $lane + $bit}]\]"
  }
}
set previous -1
foreach name $order {
  if {![dict exists $last $name]} {
    fail "port $name is missing"
    continue
  }
  set y [port_y $last $name]
  if {$y <= $previous} {
    fail "decode port $name is out of lane order"
    break
  }
  set previous $y
}
set order {}
for {set slot 0} {$slot < 8} {incr slot} {
  lappend order "ren_valid\[$slot\]"
  for {set bit 0} {$bit < 120} {incr bit} {
    lappend order "ren_uop\[[expr {120 * $slot + $bit}]\]"
  }
}
set previous -1
foreach name $order {
  if {![dict exists $last $name]} {
    fail "port $name is missing"
    continue
  }
  set y [port_y $last $name]
  if {$y <= $previous} {
    fail "rename port $name is out of slot order"
    break
  }
  set previous $y
}
set clock_x [lindex [dict get $last clk] 0]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
note "clk pin [microns [expr {$clock_x - $middle}]] um from the middle of the south edge"
if {abs($clock_x - $middle) > [$core dx] / 10} {
  fail "clk is not near the middle of the south edge"
}

# reserved tracks: an obstruction on each, and no supply metal on them
foreach layer_name {M6 M7} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set covered [dict create]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer} continue
    if {[$layer getDirection] eq "HORIZONTAL"} {
      if {[$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
        dict set covered [expr {([$box yMin] + [$box yMax]) / 2}] 1
      }
    } else {
      if {[$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
        dict set covered [expr {([$box xMin] + [$box xMax]) / 2}] 1
      }
    }
  }
  set reserved [reserved_tracks $layer_name]
  set open 0
  foreach coordinate $reserved {
    if {![dict exists $covered $coordinate]} {
      incr open
    }
  }
  note "$layer_name: [llength $reserved] reserved tracks, $open without an obstruction"
  if {$open} {
    fail "$open reserved $layer_name tracks are not obstructed"
  }
  set half [expr {[$layer getWidth] / 2}]
  set spacing [$layer getSpacing]
  set hits 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set shapes {}
          lassign [$box getViaXY] via_x via_y
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          foreach via_box [$via getBoxes] {
            if {[$via_box getTechLayer] eq $layer} {
              lappend shapes [list [expr {$via_x + [$via_box xMin]}] [expr {$via_y + [$via_box yMin]}] \
                [expr {$via_x + [$via_box xMax]}] [expr {$via_y + [$via_box yMax]}]]
            }
          }
        } elseif {[$box getTechLayer] eq $layer} {
          set shapes [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        } else {
          continue
        }
        foreach shape $shapes {
          lassign $shape x0 y0 x1 y1
          if {[$layer getDirection] eq "HORIZONTAL"} {
            set low $y0; set high $y1
          } else {
            set low $x0; set high $x1
          }
          foreach coordinate $reserved {
            if {$low < $coordinate + $half + $spacing && $high > $coordinate - $half - $spacing} {
              incr hits
            }
          }
        }
      }
    }
  }
  if {$hits} {
    fail "$hits supply shapes on $layer_name reach a reserved track"
  }
}

# supplies on M8 and M9, nothing above M7 for signals
foreach layer_name {M8 M9} {
  set found 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
          incr found
        }
      }
    }
  }
  if {!$found} {
    fail "no supply straps on $layer_name"
  }
}

# scan: every flip-flop a scan flip-flop, chains once stitched
note "scan flip-flops: [llength $scan_flops], plain flip-flops: $plain_flops"
if {$plain_flops} {
  fail "$plain_flops flip-flops without scan"
}
# The chains are stitched once the scan inputs drive something. Each scan
# input is traced back through buffers and lockup latches to the flip-flop
# or port that feeds it, and the chains are then followed from the ports.
proc scan_source {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match DLL* $master]} {
      set net [[$driver findITerm D] getNet]
    } else {
      return [$driver getName]
    }
  }
  return ""
}

set stitched 0
for {set chain 0} {$chain < 8} {incr chain} {
  set net [$block findNet "scan_in\[$chain\]"]
  if {$net ne "NULL" && [llength [$net getITerms]] > 0} {
    incr stitched
  }
}
if {$stitched == 0} {
  note "scan chains: not stitched yet"
} else {
  set next [dict create]
  foreach inst $scan_flops {
    dict set next [scan_source [[$inst findITerm SI] getNet]] [$inst getName]
  }
  set lengths {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set current "scan_in\[$chain\]"
    set length 0
    while {[dict exists $next $current] && $length <= [llength $scan_flops]} {
      set current [dict get $next $current]
      incr length
    }
    lappend lengths $length
  }
  note "scan chain lengths: $lengths"
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$shortest == 0 || $longest > 1.05 * $shortest} {
    fail "chains of $lengths are not within 5% of each other"
  }
  if {[tcl::mathop::+ {*}$lengths] != [llength $scan_flops]} {
    fail "chains hold [tcl::mathop::+ {*}$lengths] of [llength $scan_flops] scan flip-flops"
  }
}

if {$::failures} {
  puts "floorplan check: $::failures failures"
  exit 1
}
puts "floorplan check: passed"
