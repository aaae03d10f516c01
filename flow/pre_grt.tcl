# Before global routing: padding, and full M6 and M7 capacity over the macro columns

source [file join [file dirname [info script]] padding.tcl]

# Only straight crossings run over a macro column, the decode bus over half 0
# and the capture outputs over half 1, with no cell pins among them. The
# reserved tracks and the power stacks already take half of M6 there, so the
# usual derating for the detailed router is left out over the columns.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set columns [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x [$box xMin]
  if {![dict exists $columns $x]} {
    dict set columns $x [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign [dict get $columns $x] x0 y0 x1 y1
  dict set columns $x [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
    [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}
if {[dict size $columns] != 2} {
  error "expected two macro columns, found [dict size $columns]"
}
dict for {x box} $columns {
  set region [lmap value $box {expr {double($value) / $dbu}}]
  foreach layer {M6 M7} {
    set_global_routing_region_adjustment $region -layer $layer -adjustment 0
  }
  puts "macro column [format {%.2f %.2f %.2f %.2f} {*}$region]: M6 and M7 without derating"
}
