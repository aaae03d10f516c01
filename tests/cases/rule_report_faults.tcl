# One planted fault per database copy

read_db $::env(FAULT_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
source flow/tracks.tcl
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]

proc physical_only {master} {
  return [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]
}

# Adds one straight wire to the net's own routing.
proc add_wire {net layer_name x0 y0 x1 y1} {
  set wire [$net getWire]
  set encoder [odb::dbWireEncoder]
  if {$wire eq "NULL"} {
    $encoder begin [odb::dbWire_create $net]
  } else {
    $encoder append $wire
  }
  $encoder newPath [[ord::get_db_tech] findLayer $layer_name] ROUTED
  $encoder addPoint $x0 $y0
  $encoder addPoint $x1 $y1
  $encoder end
  puts "added $layer_name wire ([expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}]) ([expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}]) to [$net getName]"
}

switch $::env(FAULT) {
  padding {
    # The first padded cell near the middle gets its right-hand neighbour
    # moved against it.
    source flow/padding.tcl
    set padded [dict create]
    foreach name $::padded_masters {
      dict set padded $name 1
    }
    set rows [dict create]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[physical_only $master] || [$master isBlock]} continue
      dict lappend rows [[$inst getBBox] yMin] $inst
    }
    set moved 0
    foreach y [lsort -integer [dict keys $rows]] {
      if {$y < $middle_y} continue
      set cells [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [dict get $rows $y]]
      for {set index 0} {$index + 1 < [llength $cells]} {incr index} {
        set cell [lindex $cells $index]
        if {![dict exists $padded [[$cell getMaster] getName]] || [[$cell getBBox] xMin] < $middle_x} continue
        set neighbour [lindex $cells [expr {$index + 1}]]
        set status [$neighbour getPlacementStatus]
        $neighbour setPlacementStatus PLACED
        $neighbour setLocation [[$cell getBBox] xMax] [[$neighbour getBBox] yMin]
        $neighbour setPlacementStatus $status
        puts "moved [$neighbour getName] against [$cell getName] ([[$cell getMaster] getName])"
        set moved 1
        break
      }
      if {$moved} break
    }
  }
  trunk {
    # The clk port's net drives the root of the tree. A 0.1 um M2 stub on
    # the root buffer's input is an access to its pin and must pass, the
    # 10 um M3 run must not.
    set net [[$block findBTerm clk] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        add_wire $net M2 $x $y [expr {$x + $dbu / 10}] $y
        break
      }
    }
    add_wire $net M3 [expr {$middle_x + 18}] $middle_y [expr {$middle_x + 18}] [expr {$middle_y + 10 * $dbu}]
  }
  track {
    # A data net gets one M6 and one M7 wire along reserved tracks.
    set net [[$block findBTerm {ren_valid[0]}] getNet]
    set y [lindex [reserved_tracks M6] 100]
    set x [lindex [reserved_tracks M7] 100]
    add_wire $net M6 $middle_x $y [expr {$middle_x + 5 * $dbu}] $y
    add_wire $net M7 $x $middle_y $x [expr {$middle_y + 5 * $dbu}]
  }
}

write_db $::env(FAULT_OUT)
