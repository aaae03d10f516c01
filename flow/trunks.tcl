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

  # The router takes the access points that global routing's pin access
  # left in the database. Computed again here, they are missing for the
  # pins of the nets set aside, and writing the result stops (DRT-0300).
  detailed_route -output_drc $::env(REPORTS_DIR)/5_2_trunks_drc.rpt -verbose 1 -no_pin_access
  foreach net $trunks {
    if {[$net getWire] eq "NULL"} {
      error "trunk [$net getName] was not routed"
    }
  }

  bring_nets_back $aside
}
