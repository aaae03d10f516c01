# Vt mix and utilization

read_db $::env(VT_MIX_ODB)
set block [ord::get_db_block]

# Fill, decap and tap cells carry no logic, so they are left out of the
# shares, as in the floorplan check. Macros have no flavour.
proc physical_only {master} {
  set name [$master getName]
  return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [string match DECAP* $name] || [string match FILLER* $name] || [string match TAPCELL* $name]}]
}

proc area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight]}]
}

# instances by flavour
set flavours [dict create LVT 0 RVT 0 SLVT 0 other 0]
set cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set physical 0
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area $master]}]
    continue
  }
  if {[string match TAPCELL* $name] || [$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + [area $master]}]
  }
  if {[physical_only $master]} {
    incr physical
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [area $master]}]
  switch -glob $name {
    *_ASAP7_75t_L  { dict incr flavours LVT }
    *_ASAP7_75t_R  { dict incr flavours RVT }
    *_ASAP7_75t_SL { dict incr flavours SLVT }
    default {
      dict incr flavours other
      lappend others $name
    }
  }
}

set failures 0
if {$cells == 0} {
  puts "FAIL no standard cells on the database"
  exit 1
}
puts "standard cells: $cells (fill, decap and tap cells left out: $physical)"
dict for {flavour count} $flavours {
  puts [format "  %-5s %6d  %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
if {[dict get $flavours other]} {
  puts "FAIL [dict get $flavours other] cells of no known flavour: [lrange [lsort -unique $others] 0 9]"
  incr failures
}
set slvt_share [expr {100.0 * [dict get $flavours SLVT] / $cells}]
if {$slvt_share > $::env(VT_MIX_SLVT_LIMIT)} {
  puts "FAIL SLVT is [format %.1f $slvt_share]% of instances, above $::env(VT_MIX_SLVT_LIMIT)%"
  incr failures
}

# utilization
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set micron2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
puts [format "core area: %.1f um2, macros %.1f um2, taps %.1f um2, standard cells %.1f um2" \
  [expr {$core_area / $micron2}] [expr {$macro_area / $micron2}] [expr {$tap_area / $micron2}] [expr {$cell_area / $micron2}]]
puts [format "utilization of the core (cells, taps and macros): %.1f%%" \
  [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts [format "utilization of the core outside the macros (cells only): %.1f%%" \
  [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]

if {$failures} {
  puts "vt mix: $failures failures"
  exit 1
}
puts "vt mix: passed"
