# Buffer macros: two columns of eight at the west edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# The wrappers are found by the master they hold; the two indices in an
# instance name are its bank and its half.
set columns [dict create 0 {} 1 {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} continue
  set indices [regexp -all -inline {[0-9]+} [$inst getName]]
  if {[llength $indices] != 2} {
    error "cannot read bank and half from [$inst getName]"
  }
  lassign $indices bank half
  dict lappend columns $half [list $bank $inst]
}
foreach half {0 1} {
  if {[llength [dict get $columns $half]] != 8} {
    error "half $half holds [llength [dict get $columns $half]] macros, not eight"
  }
}

set macro_master [[ord::get_db] findMaster fakeregfile_32x46]
set macro_width [$macro_master getWidth]
set macro_height [$macro_master getHeight]

# Half 0 stands on the west core edge, mirrored so that its pins face east.
# Half 1 stands one channel further east with its pins facing west, so both
# columns feed the same channel of input, write and capture registers.
set channel [expr {30 * $dbu}]
set channel_sites [expr {round(double($macro_width + $channel) / $site_width)}]
set column_x [dict create \
  0 [$core xMin] \
  1 [expr {[$core xMin] + $channel_sites * $site_width}]]
set column_orientation [dict create 0 MY 1 R0]

# Banks 0 to 7 stand from south to north, centred on the core height, with
# a channel of 2 um between neighbours. Over a macro only M6 crosses a column,
# and the power stacks from M5 to M8 take M6 tracks where the straps cross
# it: in r09 global routing overflowed only there. The channels carry M2 and
# M4 across the columns. The 1 um row halo above and below each macro leaves
# no row in a channel, so no cell or follow-pin rail is placed there.
set gap [expr {2 * $dbu}]
set pitch [expr {$macro_height + $gap}]
set column_height [expr {8 * $macro_height + 7 * $gap}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows_below [expr {(([$core yMax] - [$core yMin]) - $column_height) / 2 / $row_height}]
set column_y [expr {[$core yMin] + $rows_below * $row_height}]

foreach half {0 1} {
  foreach entry [lsort -integer -index 0 [dict get $columns $half]] {
    lassign $entry bank inst
    set x [expr {[dict get $column_x $half] / double($dbu)}]
    set y [expr {($column_y + $bank * $pitch) / double($dbu)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] \
      -orientation [dict get $column_orientation $half]
    $inst setPlacementStatus FIRM
    puts "macro bank $bank half $half: [$inst getName] at $x $y [$inst getOrient]"
  }
}
