# Clock trunks, reserved tracks and macro columns of a database, drawn as MVG

read_db $::env(TRUNK_PICTURE_ODB)
source flow/trunks.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# macros and the channel between the two columns
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set columns [lsort -integer -unique [lmap macro $macros {lindex $macro 0}]]
if {[llength $columns] != 2} {
  fail "expected two macro columns, found [llength $macros] macros at [llength $columns] x positions"
}
set west_edge 0
set east_edge [$die xMax]
set channel_bottom [$die yMax]
set channel_top 0
foreach macro $macros {
  lassign $macro x0 y0 x1 y1
  if {$x0 == [lindex $columns 0]} {
    set west_edge [expr {max($west_edge, $x1)}]
  } else {
    set east_edge [expr {min($east_edge, $x0)}]
  }
  set channel_bottom [expr {min($channel_bottom, $y0)}]
  set channel_top [expr {max($channel_top, $y1)}]
}
set channel [list $west_edge $channel_bottom $east_edge $channel_top]

# reserved tracks, as the routing obstructions that the router saw
set tracks [dict create M6 {} M7 {}]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer eq "NULL" || [$layer getName] ni {M6 M7}} continue
  dict lappend tracks [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# trunk wiring on M6 and M7
set trunks [trunk_nets]
set trunk_shapes [dict create M6 {} M7 {}]
foreach net $trunks {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    fail "trunk [$net getName] has no routing"
  }
  foreach layer_name {M6 M7} {
    foreach box [wire_layer_boxes $wire $layer_name] {
      dict lappend trunk_shapes $layer_name $box
    }
  }
}

puts "macros: [llength $macros], channel [join $channel]"
puts "reserved tracks: [llength [dict get $tracks M6]] on M6, [llength [dict get $tracks M7]] on M7"
puts "trunks: [llength $trunks], shapes [llength [dict get $trunk_shapes M6]] on M6, [llength [dict get $trunk_shapes M7]] on M7"
foreach {count what} [list [llength $macros] macros [llength [dict get $tracks M6]] "reserved M6 tracks" \
    [llength [dict get $tracks M7]] "reserved M7 tracks" [llength $trunks] trunks \
    [llength [dict get $trunk_shapes M6]] "trunk shapes on M6" [llength [dict get $trunk_shapes M7]] "trunk shapes on M7"] {
  if {$count == 0} {
    fail "no $what in the database"
  }
}

# Panels
#
# The whole block is drawn at a scale where the reserved tracks, 0.256 um
# apart, merge into a tint, so an enlarged window beside it shows them one
# by one. A panel is {left top scale x0 y0 x1 y1}: its place in pixels and
# the part of the die that it shows, in database units.
set margin 16
set title_height 30
set whole_scale 4.4
set whole [list $margin [expr {$margin + $title_height}] $whole_scale [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set whole_width [expr {round(([$die xMax] - [$die xMin]) / double($dbu) * $whole_scale)}]
set whole_height [expr {round(([$die yMax] - [$die yMin]) / double($dbu) * $whole_scale)}]

lassign $::env(TRUNK_PICTURE_WINDOW) window_x0 window_y0 window_x1 window_y1
set window [lmap value [list $window_x0 $window_y0 $window_x1 $window_y1] {expr {round($value * $dbu)}}]
set window_scale [expr {340.0 / ($window_x1 - $window_x0)}]
set window_left [expr {$margin + $whole_width + 3 * $margin}]
set window_panel [list $window_left [expr {$margin + $title_height}] $window_scale {*}$window]
set window_width [expr {round(($window_x1 - $window_x0) * $window_scale)}]
set window_height [expr {round(($window_y1 - $window_y0) * $window_scale)}]

set legend_height 300
set width [expr {$window_left + $window_width + $margin}]
set height [expr {$margin + $title_height + max($whole_height, $window_height + $legend_height) + $margin}]

# A rectangle in a panel, clipped to it. A side shorter than the smallest
# size in pixels is widened about its centre, so that wires 32 nm wide still
# show at the scale of the whole block.
proc panel_rect {panel rect smallest} {
  lassign $panel left top scale px0 py0 px1 py1
  lassign $rect x0 y0 x1 y1
  set x0 [expr {max($x0, $px0)}]
  set y0 [expr {max($y0, $py0)}]
  set x1 [expr {min($x1, $px1)}]
  set y1 [expr {min($y1, $py1)}]
  if {$x0 > $x1 || $y0 > $y1} {
    return ""
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set left_px [expr {$left + ($x0 - $px0) / double($dbu) * $scale}]
  set right_px [expr {$left + ($x1 - $px0) / double($dbu) * $scale}]
  set top_px [expr {$top + ($py1 - $y1) / double($dbu) * $scale}]
  set bottom_px [expr {$top + ($py1 - $y0) / double($dbu) * $scale}]
  if {$right_px - $left_px < $smallest} {
    set centre [expr {($left_px + $right_px) / 2}]
    set left_px [expr {$centre - $smallest / 2.0}]
    set right_px [expr {$centre + $smallest / 2.0}]
  }
  if {$bottom_px - $top_px < $smallest} {
    set centre [expr {($top_px + $bottom_px) / 2}]
    set top_px [expr {$centre - $smallest / 2.0}]
    set bottom_px [expr {$centre + $smallest / 2.0}]
  }
  return [format "%.2f,%.2f %.2f,%.2f" $left_px $top_px $right_px $bottom_px]
}

proc draw {stream style panel rects smallest} {
  puts $stream "push graphic-context"
  puts $stream $style
  foreach rect $rects {
    set corners [panel_rect $panel $rect $smallest]
    if {$corners ne ""} {
      puts $stream "rectangle $corners"
    }
  }
  puts $stream "pop graphic-context"
}

set colours [dict create \
  channel "#fff0b3" macro "#e4e4e4" outline "#000000" core "#707070" \
  M6_track "#b8c8ee" M7_track "#f2c4b4" M6 "#0a3fd0" M7 "#e0301e" frame "#000000"]

set stream [open $::env(TRUNK_PICTURE_MVG) w]
puts $stream "viewbox 0 0 $width $height"
puts $stream "fill white rectangle 0,0 $width,$height"

foreach {panel track_width wire_width} [list $whole 0 1.6 $window_panel 1.0 2.0] {
  draw $stream "fill [dict get $colours channel] stroke none" $panel [list $channel] 0
  draw $stream "fill [dict get $colours macro] stroke none" $panel $macros 0
  foreach layer_name {M6 M7} {
    set tint [dict get $colours ${layer_name}_track]
    if {$track_width == 0} {
      draw $stream "fill $tint fill-opacity 0.35 stroke none" $panel [dict get $tracks $layer_name] 0
    } else {
      draw $stream "fill $tint stroke none" $panel [dict get $tracks $layer_name] $track_width
    }
  }
  draw $stream "fill none stroke [dict get $colours outline] stroke-width 1" $panel $macros 0
  foreach layer_name {M7 M6} {
    draw $stream "fill [dict get $colours $layer_name] stroke none" $panel [dict get $trunk_shapes $layer_name] $wire_width
  }
  draw $stream "fill none stroke [dict get $colours core] stroke-width 1" $panel \
    [list [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]] 0
  draw $stream "fill none stroke [dict get $colours outline] stroke-width 1.2" $panel \
    [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]] 0
}

# the enlarged window, framed in both panels
draw $stream "fill none stroke [dict get $colours frame] stroke-width 2" $whole [list $window] 0
lassign $window_panel left top
puts $stream "push graphic-context"
puts $stream "fill none stroke [dict get $colours frame] stroke-width 2"
puts $stream "rectangle $left,$top [expr {$left + $window_width}],[expr {$top + $window_height}]"
puts $stream "pop graphic-context"

# title and legend
proc text {stream x y size string} {
  puts $stream "push graphic-context"
  puts $stream "font DejaVu-Sans font-size $size fill black stroke none"
  puts $stream "text $x,$y '$string'"
  puts $stream "pop graphic-context"
}
proc swatch {stream x y style} {
  puts $stream "push graphic-context"
  puts $stream $style
  puts $stream "rectangle $x,[expr {$y - 11}] [expr {$x + 26}],[expr {$y + 1}]"
  puts $stream "pop graphic-context"
}

text $stream $margin [expr {$margin + 16}] 17 $::env(TRUNK_PICTURE_TITLE)
text $stream $window_left [expr {$margin + $title_height - 6}] 13 \
  "Window ([join [lrange $::env(TRUNK_PICTURE_WINDOW) 0 1] {, }]) to ([join [lrange $::env(TRUNK_PICTURE_WINDOW) 2 3] {, }]) um"

set x $window_left
set y [expr {$margin + $title_height + $window_height + 34}]
set step 24
set entries [list \
  "fill [dict get $colours M6] stroke none" "M6 trunk wire (horizontal)" \
  "fill [dict get $colours M7] stroke none" "M7 trunk wire (vertical)" \
  "fill [dict get $colours M6_track] stroke none" "reserved M6 track ([llength [dict get $tracks M6]])" \
  "fill [dict get $colours M7_track] stroke none" "reserved M7 track ([llength [dict get $tracks M7]])" \
  "fill [dict get $colours macro] stroke black stroke-width 1" "macro ([llength $macros], in two columns)" \
  "fill [dict get $colours channel] stroke none" "channel between the columns" \
  "fill none stroke [dict get $colours core] stroke-width 1" "core outline" \
  "fill none stroke black stroke-width 1.2" "die outline"]
foreach {style label} $entries {
  swatch $stream $x $y $style
  text $stream [expr {$x + 36}] $y 14 $label
  incr y $step
}
incr y 6
foreach line [list \
    "[llength $trunks] trunk nets of clk and pclk, the clock nets" \
    "that drive a clock buffer, inverter or clock gate." \
    "Their stacks down to the pins (M1 to M5) are" \
    "not drawn."] {
  text $stream $x $y 13 $line
  incr y 18
}
close $stream
puts "picture: $width by $height pixels"
