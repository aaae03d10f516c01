# Macro columns, stacks from M5 to M8 and the reserved tracks

source [file join [file dirname [info script]] tracks.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc supply_shapes {net layer_name} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] ne $layer_name} continue
      lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} continue
  set box [$inst getBBox]
  lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# M8 over the macros
# pdngen ends each M8 strap at the outermost M9 strap of its net, which
# leaves the west part of the half 0 column without VDD on M8. Every M8
# strap that crosses a macro is carried over the macro's full width.
set m8 [$tech findLayer M8]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  foreach rail [supply_shapes $net M8] {
    lassign $rail x0 y0 x1 y1
    set west $x0
    set east $x1
    foreach macro $macros {
      lassign $macro u0 v0 u1 v1
      if {$y1 <= $v0 || $y0 >= $v1} continue
      set west [expr {min($west, $u0)}]
      set east [expr {max($east, $u1)}]
    }
    if {$west < $x0} {
      odb::dbSBox_create $swire $m8 $west $y0 $x0 $y1 STRIPE
    }
    if {$east > $x1} {
      odb::dbSBox_create $swire $m8 $x1 $y0 $east $y1 STRIPE
    }
  }
}

# Macro straps along each column
# pdngen ends a macro strap at the macro's outer supply pins. One strap runs
# the whole column instead, into the 1 um halo at both ends, so that every
# M8 strap across the column lands on it.
set m5 [$tech findLayer M5]
set halo $dbu
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set columns [dict create]
  foreach strap [supply_shapes $net M5] {
    lassign $strap x0 y0 x1 y1
    foreach macro $macros {
      lassign $macro u0 v0 u1 v1
      if {$x0 < $u0 || $x1 > $u1 || $y1 <= $v0 || $y0 >= $v1} continue
      set span [list $x0 $x1]
      if {[dict exists $columns $span]} {
        lassign [dict get $columns $span] bottom top
        dict set columns $span [list [expr {min($bottom, $v0)}] [expr {max($top, $v1)}]]
      } else {
        dict set columns $span [list $v0 $v1]
      }
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  dict for {span extent} $columns {
    lassign $span x0 x1
    lassign $extent bottom top
    odb::dbSBox_create $swire $m5 $x0 [expr {$bottom - $halo}] $x1 [expr {$top + $halo}] STRIPE
  }
}

# Single-cut stacks sit on every second free M7 track (x) and every second
# free M6 track (y), so every pad stays on its own track and the V6 cuts
# stand 96 nm apart, also side by side on a wide strap.
set stack_vias [list [$tech findVia VIA56] [$tech findVia VIA67] [$tech findVia VIA78]]
set column_tracks {}
set index 0
foreach x [track_coordinates M7] {
  if {$index % 2 == 0 && $index % 4 != $::reserved_track_phase} {
    lappend column_tracks $x
  }
  incr index
}
set row_tracks {}
set index 0
foreach y [track_coordinates M6] {
  if {$index % 2 == 0 && $index % 4 != $::reserved_track_phase} {
    lappend row_tracks $y
  }
  incr index
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  set stacks [dict create]
  foreach strap [supply_shapes $net M5] {
    lassign $strap x0 y0 x1 y1
    set columns {}
    foreach x $column_tracks {
      if {$x - 12 >= $x0 && $x + 12 <= $x1} {
        lappend columns $x
      }
    }
    foreach rail [supply_shapes $net M8] {
      lassign $rail u0 v0 u1 v1
      if {$u1 < $x0 || $u0 > $x1 || $v1 < $y0 || $v0 > $y1} continue
      foreach y $row_tracks {
        if {$y - 27 < $v0 || $y + 27 > $v1 || $y - 27 < $y0 || $y + 27 > $y1} continue
        foreach x $columns {
          if {$x - 27 < $u0 || $x + 27 > $u1} continue
          # A column strap lies over its macro straps, so a stack can come up twice.
          if {[dict exists $stacks "$x $y"]} continue
          dict set stacks "$x $y" 1
          foreach via $stack_vias {
            odb::dbSBox_create $swire $via $x $y STRIPE
          }
        }
      }
    }
  }
  puts "power stacks M5 to M8: [dict size $stacks] on $net_name"
}

# One track in four on M6 and M7 is kept free of block metal.
set die [$block getDieArea]
foreach layer_name {M6 M7} {
  set layer [$tech findLayer $layer_name]
  set half [expr {[$layer getWidth] / 2}]
  foreach coordinate [reserved_tracks $layer_name] {
    if {[$layer getDirection] eq "HORIZONTAL"} {
      odb::dbObstruction_create $block $layer [$die xMin] [expr {$coordinate - $half}] [$die xMax] [expr {$coordinate + $half}]
    } else {
      odb::dbObstruction_create $block $layer [expr {$coordinate - $half}] [$die yMin] [expr {$coordinate + $half}] [$die yMax]
    }
  }
  puts "reserved tracks on $layer_name: [llength [reserved_tracks $layer_name]]"
}
