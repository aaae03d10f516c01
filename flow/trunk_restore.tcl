# The clock trunks' wiring copied back from the routing step's database
#
# The ECO's repair session writes the trunks as connected paths without the
# router's minimum-area patches: in r14 the trunks of 5_2_eco.odb carried
# none of the routing step's patches. Held so during the ECO's routing, the
# other nets were routed beside trunks that lacked them, and sign-off's
# routing check found 66 markers, each between a trunk's patch and another
# net, once the patches were back. The wiring therefore comes back before
# the trunks are held, and again in the fixes after routing.

# The paths may be split differently, so the check compares the vias and
# the extent of each layer's wiring.
proc wire_signature {wire} {
  set signature {}
  foreach cut {V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend signature [wire_vias $wire $cut]
  }
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    set boxes [wire_layer_boxes $wire $layer]
    if {![llength $boxes]} {
      lappend signature {}
      continue
    }
    set extent [lindex $boxes 0]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      lassign $extent ex0 ey0 ex1 ey1
      set extent [list [expr {min($x0, $ex0)}] [expr {min($y0, $ey0)}] [expr {max($x1, $ex1)}] [expr {max($y1, $ey1)}]]
    }
    lappend signature $extent
  }
  return $signature
}

proc restore_trunk_wiring {label} {
  set routed_db [odb::dbDatabase_create]
  odb::read_db $routed_db [file join [file dirname $::env(RESULTS_DIR)] base 5_2_route.odb]
  set routed_block [[$routed_db getChip] getBlock]
  set restored 0
  foreach net [trunk_nets] {
    set routed_net [$routed_block findNet [$net getName]]
    if {$routed_net eq "NULL" || [$routed_net getWire] eq "NULL"} {
      error "$label: trunk [$net getName] has no wiring in the routed database"
    }
    if {[wire_signature [$net getWire]] ne [wire_signature [$routed_net getWire]]} {
      error "$label: trunk [$net getName] differs from the routed database"
    }
    odb::dbWire_destroy [$net getWire]
    [odb::dbWire_create $net] append [$routed_net getWire]
    incr restored
  }
  odb::dbDatabase_destroy $routed_db
  puts "$label: trunk wiring restored from the routed database: $restored"
}
