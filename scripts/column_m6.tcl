# M6 use over each macro column, from the global route's guides

read_db $::env(COLUMN_M6_ODB)
source flow/tracks.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m6 [[ord::get_db_tech] findLayer M6]

# columns by query: macros that share a left edge
set columns [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set key [$box xMin]
  if {![dict exists $columns $key]} {
    dict set columns $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign [dict get $columns $key] x0 y0 x1 y1
  dict set columns $key [list $x0 [expr {min($y0, [$box yMin])}] $x1 [expr {max($y1, [$box yMax])}]]
}
if {[dict size $columns] != 2} {
  puts "FAIL expected two macro columns, found [dict size $columns]"
  exit 1
}

set guides 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    if {[$guide getLayer] ne $m6} continue
    incr guides
    set box [$guide getBox]
    dict for {key column} $columns {
      lassign $column x0 y0 x1 y1
      if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
      dict lappend crossings $key "[$box yMin] [$box yMax]" [$net getName]
    }
  }
}
if {$guides == 0} {
  puts "FAIL no M6 guides: the database has no global route"
  exit 1
}

set free [free_tracks M6]
dict for {key column} $columns {
  lassign $column x0 y0 x1 y1
  set rows [dict create]
  foreach {span name} [dict get $crossings $key] {
    dict set rows $span $name 1
  }
  set usage {}
  dict for {span names} $rows {
    lassign $span low high
    set tracks 0
    foreach y $free {
      if {$y >= $low && $y < $high} {
        incr tracks
      }
    }
    lappend usage [list [dict size $names] $tracks]
  }
  set nets [tcl::mathop::+ {*}[lmap entry $usage {lindex $entry 0}]]
  set tracks [tcl::mathop::+ {*}[lmap entry $usage {lindex $entry 1}]]
  set worst [lindex [lsort -real -decreasing [lmap entry $usage {expr {double([lindex $entry 0]) / max(1, [lindex $entry 1])}}]] 0]
  puts [format "column x %.2f to %.2f um: %d gcell rows with M6 guides, %d nets on %d free M6 tracks (%.1f%%), worst row %.0f%%" \
    [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] [dict size $rows] $nets $tracks \
    [expr {100.0 * $nets / max(1, $tracks)}] [expr {100.0 * $worst}]]
}
