# Clock trunks: routed first on M6 and M7, then held while the rest is routed

# A trunk is a clock net that drives a clock buffer, inverter or clock gate,
# traced from the clock ports.
proc trunk_nets {} {
  set block [ord::get_db_block]
  set seen [dict create]
  set trunks {}
  set queue {}
  foreach port_name {clk pclk} {
    lappend queue [[$block findBTerm $port_name] getNet]
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set is_trunk 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|CKINV|HB[0-9]|ICG)} $master_name]} continue
      if {[string match ICG* $master_name] && [[$iterm getMTerm] getName] ne "CLK"} continue
      set is_trunk 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
    if {$is_trunk} {
      lappend trunks $net
    }
  }
  return $trunks
}

# A held trunk becomes a special net whose wiring is a copy of its routed
# wire. The detailed router treats special wiring as fixed metal, so it
# routes the other nets around the trunks and can't move them down to the
# lower layers, as it did with the global router's guides alone. The routed
# wire itself is detached and kept for release_trunks.
proc hold_trunks {trunks} {
  set ::held_trunks {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net $trunks {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      error "trunk [$net getName] has no routing to hold"
    }
    set swire [odb::dbSWire_create $net ROUTED]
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
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
    }
    $wire detach
    $net clearGuides
    $net setSpecial
    lappend ::held_trunks [list $net $wire]
  }
  puts "trunks held as fixed wiring: [llength $::held_trunks]"
}

proc release_trunks {} {
  foreach entry $::held_trunks {
    lassign $entry net wire
    $net destroySWires
    $net clearSpecial
    $wire attach $net
  }
  puts "trunks released: [llength $::held_trunks]"
  set ::held_trunks {}
}

# While the trunks are routed alone, every other signal net steps aside as
# a special net without guides. Its guides are kept and given back after.
proc set_nets_aside {keep} {
  set aside {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $keep [$net getName]]} continue
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    lappend aside [list $net $guides]
    $net clearGuides
    $net setSpecial
  }
  return $aside
}

proc bring_nets_back {aside} {
  foreach entry $aside {
    lassign $entry net guides
    $net clearSpecial
    foreach guide $guides {
      lassign $guide layer via_layer box congested jumper to_term
      set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $restored setIsJumper $jumper
      $restored setIsConnectedToTerm $to_term
    }
  }
}

# Routing obstructions on the given layers over the whole die, apart from
# windows around the nets' pin shapes grown by reach (um). The area outside
# the windows is cut into horizontal bands, and a gap that runs on from the
# band below is extended, not started again.
proc block_away_from_pins {nets layer_names reach} {
  set block [ord::get_db_block]
  set grow [expr {round($reach * [$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set windows {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      foreach geometry [$iterm getGeometries] {
        set rect [lindex $geometry 1]
        lappend windows [list [expr {[$rect xMin] - $grow}] [expr {[$rect yMin] - $grow}] \
          [expr {[$rect xMax] + $grow}] [expr {[$rect yMax] + $grow}]]
      }
    }
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
          lappend windows [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
            [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
        }
      }
    }
  }

  # bands between the windows' edges
  set edges [list [$die yMin] [$die yMax]]
  foreach window $windows {
    lappend edges [lindex $window 1] [lindex $window 3]
  }
  set edges [lsort -integer -unique $edges]
  set windows [lsort -integer -index 1 $windows]
  set next 0
  set active {}
  set open [dict create]
  set boxes {}
  for {set index 0} {$index + 1 < [llength $edges]} {incr index} {
    set bottom [lindex $edges $index]
    set top [lindex $edges [expr {$index + 1}]]
    while {$next < [llength $windows] && [lindex $windows $next 1] <= $bottom} {
      lappend active [lindex $windows $next]
      incr next
    }
    set still {}
    foreach window $active {
      if {[lindex $window 3] > $bottom} {
        lappend still $window
      }
    }
    set active $still

    # gaps between the active windows
    set gaps [dict create]
    set reach_x [$die xMin]
    foreach window [lsort -integer -index 0 $active] {
      lassign $window x0 y0 x1 y1
      if {$x0 > $reach_x} {
        dict set gaps "$reach_x [expr {min($x0, [$die xMax])}]" 1
      }
      set reach_x [expr {max($reach_x, $x1)}]
    }
    if {$reach_x < [$die xMax]} {
      dict set gaps "$reach_x [$die xMax]" 1
    }

    dict for {gap start} $open {
      if {![dict exists $gaps $gap]} {
        lappend boxes [list [lindex $gap 0] $start [lindex $gap 1] $bottom]
        dict unset open $gap
      }
    }
    dict for {gap flag} $gaps {
      if {![dict exists $open $gap]} {
        dict set open $gap $bottom
      }
    }
  }
  dict for {gap start} $open {
    lappend boxes [list [lindex $gap 0] $start [lindex $gap 1] [$die yMax]]
  }

  set obstructions {}
  foreach layer_name $layer_names {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      lappend obstructions [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
    }
  }
  puts "trunk pin windows: [llength $windows], obstructions on [join $layer_names {, }]: [llength $boxes] each"
  return $obstructions
}

# The trunks are routed alone, global and detailed, on M6 and M7 with via
# stacks down to their pins.
proc route_trunks_first {} {
  set trunks [trunk_nets]
  set is_trunk [dict create]
  foreach net $trunks {
    dict set is_trunk [$net getName] 1
    $net clearGuides
  }
  set aside [set_nets_aside $is_trunk]
  puts "trunks routed first: [llength $trunks], other nets set aside: [llength $aside]"

  set_routing_layers -signal M6-M7 -clock M6-M7
  global_route -verbose
  set_routing_layers -signal M2-M7 -clock M6-M7

  # Left to itself the router runs part of a trunk on M2 to M5 inside the
  # pin's gcell, as cheap as the same run on M6. Below M6 it may now route
  # only near the trunks' pins, so each stack stays over its pin.
  set obstructions [block_away_from_pins $trunks {M2 M3 M4 M5} 0.28]

  # The router takes the access points that global routing's pin access
  # left in the database. Computed again here, they are missing for the
  # pins of the nets set aside, and writing the result stops (DRT-0300).
  detailed_route -output_drc $::env(REPORTS_DIR)/5_2_trunks_drc.rpt -verbose 1 -no_pin_access
  foreach net $trunks {
    if {[$net getWire] eq "NULL"} {
      error "trunk [$net getName] was not routed"
    }
  }
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }

  bring_nets_back $aside
}
