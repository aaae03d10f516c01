# Corner spacing beside the clock trunks, mended by moving the router's
# patches
#
# After flow/eco_clean_route.tcl routed the nets that the checker had marked
# beside a trunk, sign-off's routing check on r17 still found 6 of r15's 14
# corner-to-corner markers (M2 2, M3 4), and its DRC 2 (M2.S.6, M3.S.6). In
# each, the net beside the trunk carries a patch of the router's, a
# rectangle of 2 to 20 nm that lengthens a via landing, and the patch's
# outer corner faces a corner of the trunk across less than the 20 nm that
# the technology LEF's CORNERSPACING asks on M2 and M3 (the other net kept
# its patch through two routings, so the router does not weigh it).
#
# This step runs the router's checker on the whole die, finds every Corner
# Spacing marker between a trunk and another net, and takes the other net's
# patch whose edge forms the marker. The mendings, tried in this order:
# the patch left out, where the metal that it lengthens is long enough
# without it for the layer's minimum area; the patch moved to the other end
# of that metal, which keeps the area; the patch lengthened 20 nm past the
# trunk's corner, so that the two shapes run side by side on their tracks
# instead of facing corner to corner; and the trunk's own patch at the
# marker moved to the other end of its landing, with the net's patch left
# out or moved. (A first run of this step with the first two alone mended 2
# of r17's 6 places; at the other 4 the via landing that the patch lengthens
# already faces the trunk's corner or patch across less than 20 nm.) The
# checker then runs again on a box around each place; a place where the
# marker stays or an edited net gains a marker tries the next mending, and
# one where none serves is put back as it was and listed. Every rewritten
# wire is compared word by word with the wire it replaces.

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design 5_2_eco_clean_route.odb 5_1_grt.sdc
source [file join [file dirname [info script]] trunks.tcl]
source [file join [file dirname [info script]] wires.tcl]
source [file join [file dirname [info script]] wire_edit.tcl]
source [file join [file dirname [info script]] drc_check.tcl]

set block [ord::get_db_block]
set ::tech [ord::get_db_tech]
set ::dbu [$block getDbUnitsPerMicron]
set dbu $::dbu
set trunk_names [dict create]
foreach trunk [trunk_nets] {
  dict set trunk_names [$trunk getName] 1
}

set report_file [file join $::env(REPORTS_DIR) 5_2_eco_corner.rpt]
set ::report [open $report_file w]
proc say {text} {
  puts "eco corner: $text"
  puts $::report $text
  flush $::report
}

set input [file join $::env(RESULTS_DIR) 5_2_eco_clean_route.odb]
set before [read_markers [checker_reports $input before]]
set found {}
foreach entry [trunk_markers $before $trunk_names] {
  if {[lindex $entry 0 0] eq "Corner Spacing"} {
    lappend found $entry
  }
}
say "the checker marked [llength $before] places, [llength $found] of them corner spacing between a trunk and another net"

proc boxes_touch {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 <= $bx1 && $ax1 >= $bx0 && $ay0 <= $by1 && $ay1 >= $by0}]
}

# The two mendings of a patch: {remove {}} where the metal without it is
# long enough, and {move ITEM}, the patch at the other end of its metal.
proc patch_mendings {net items index {mbox {}}} {
  set item [lindex $items $index]
  lassign [rect_item_box $item] layer_name px0 py0 px1 py1
  set layer [$::tech findLayer $layer_name]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  # the patch and the net's metal on its layer, as {low high} along the
  # layer's direction, for the metal that overlaps the patch across it
  if {$horizontal} {
    set patch [list $px0 $px1]
    set across [list $py0 $py1]
  } else {
    set patch [list $py0 $py1]
    set across [list $px0 $px1]
  }
  set spans {}
  set boxes [wire_layer_boxes [$net getWire] $layer_name]
  for {set other 0} {$other < [llength $items]} {incr other} {
    if {$other != $index && [lindex $items $other 0] eq "rect"} {
      set box [rect_item_box [lindex $items $other]]
      if {[lindex $box 0] eq $layer_name} {
        lappend boxes [lrange $box 1 4]
      }
    }
  }
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$horizontal} {
      if {$y0 < [lindex $across 1] && $y1 > [lindex $across 0]} {
        lappend spans [list $x0 $x1]
      }
    } else {
      if {$x0 < [lindex $across 1] && $x1 > [lindex $across 0]} {
        lappend spans [list $y0 $y1]
      }
    }
  }
  # the metal joined to the patch along its track
  lassign $patch low high
  set changed 1
  while {$changed} {
    set changed 0
    foreach span $spans {
      lassign $span s0 s1
      if {$s0 <= $high && $s1 >= $low && ($s0 < $low || $s1 > $high)} {
        set low [expr {min($low, $s0)}]
        set high [expr {max($high, $s1)}]
        set changed 1
      }
    }
  }
  lassign $patch p0 p1
  if {$p1 == $high && $p0 > $low} {
    set metal [list $low $p0]
  } elseif {$p0 == $low && $p1 < $high} {
    set metal [list $p1 $high]
  } else {
    return {}
  }
  set width [$layer getWidth]
  set min_length [expr {int(ceil([$layer getArea] * $::dbu * $::dbu / $width))}]
  set length [expr {[lindex $metal 1] - [lindex $metal 0]}]
  set mendings {}
  if {$length >= $min_length} {
    lappend mendings {remove {}}
  }
  # moved: the same size, on the other end of the metal
  set size [expr {$p1 - $p0}]
  if {$p1 == $high} {
    set n0 [expr {[lindex $metal 0] - $size}]
    set n1 [lindex $metal 0]
  } else {
    set n0 [lindex $metal 1]
    set n1 [expr {[lindex $metal 1] + $size}]
  }
  lassign $item - dx0 dy0 dx1 dy1 - x y
  if {$horizontal} {
    set moved [list rect [expr {$n0 - $x}] $dy0 [expr {$n1 - $x}] $dy1 $layer_name $x $y]
  } else {
    set moved [list rect $dx0 [expr {$n0 - $y}] $dx1 [expr {$n1 - $y}] $layer_name $x $y]
  }
  lappend mendings [list move $moved]
  # lengthened: the patch's free end taken 20 nm past the marker's far edge
  if {[llength $mbox]} {
    lassign $mbox mx0 my0 mx1 my1
    if {$horizontal} {
      set m0 $mx0
      set m1 $mx1
    } else {
      set m0 $my0
      set m1 $my1
    }
    set reach [expr {round(0.020 * $::dbu)}]
    if {$p1 == $high && $p1 <= $m0} {
      set e0 $p0
      set e1 [expr {$m1 + $reach}]
    } elseif {$p0 == $low && $p0 >= $m1} {
      set e0 [expr {$m0 - $reach}]
      set e1 $p1
    } else {
      return $mendings
    }
    if {$horizontal} {
      set longer [list rect [expr {$e0 - $x}] $dy0 [expr {$e1 - $x}] $dy1 $layer_name $x $y]
    } else {
      set longer [list rect $dx0 [expr {$e0 - $y}] $dx1 [expr {$e1 - $y}] $layer_name $x $y]
    }
    lappend mendings [list lengthen $longer]
  }
  return $mendings
}

# The patch of a net on a layer whose box touches a marker's box, as the
# index of its item, or -1
proc touching_patch {items layer_name mbox} {
  for {set index 0} {$index < [llength $items]} {incr index} {
    set item [lindex $items $index]
    if {[lindex $item 0] ne "rect"} continue
    set box [rect_item_box $item]
    if {[lindex $box 0] eq $layer_name && [boxes_touch [lrange $box 1 4] $mbox]} {
      return $index
    }
  }
  return -1
}

proc edit_text {net kind box new} {
  switch -- $kind {
    remove { return "$net's patch [lrange $box 1 4] left out" }
    move { return "$net's patch [lrange $box 1 4] moved to [lrange [rect_item_box $new] 1 4]" }
    lengthen { return "$net's patch [lrange $box 1 4] lengthened to [lrange [rect_item_box $new] 1 4]" }
  }
}

# Each place: the marker, the nets that its plans edit with their items and
# words as read, and its plans, each a list of edits {net index kind new}
set places {}
set ::place_nets [dict create]
foreach entry $found {
  lassign $entry marker others
  set mbox [marker_box $marker $dbu]
  set layer_name [lindex $marker 1]
  set trunk_name ""
  foreach name [lindex $marker 6] {
    if {[dict exists $trunk_names $name]} {
      set trunk_name $name
    }
  }
  set taken 0
  foreach name $others {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    set items [wire_items [$net getWire]]
    set index [touching_patch $items $layer_name $mbox]
    if {$index < 0} continue
    set taken 1
    if {[dict exists $::place_nets $name] || [dict exists $::place_nets $trunk_name]} {
      say "[lrange $marker 0 5]: $name or $trunk_name has a place already; left"
      break
    }
    set mendings [patch_mendings $net $items $index $mbox]
    set plans {}
    foreach mending $mendings {
      lappend plans [list [list $name $index {*}$mending]]
    }
    set nets [dict create $name [list $items [wire_words [$net getWire]]]]
    # the trunk's patch at the marker, moved, with the net's patch left out
    # or moved
    set trunk [$block findNet $trunk_name]
    if {[catch {wire_items [$trunk getWire]} trunk_items]} {
      say "[lrange $marker 0 5]: the trunk $trunk_name is not read ($trunk_items); its patch stays"
    } else {
      set trunk_index [touching_patch $trunk_items $layer_name $mbox]
      if {$trunk_index >= 0} {
        foreach trunk_mending [patch_mendings $trunk $trunk_items $trunk_index] {
          if {[lindex $trunk_mending 0] ne "move"} continue
          dict set nets $trunk_name [list $trunk_items [wire_words [$trunk getWire]]]
          foreach mending $mendings {
            if {[lindex $mending 0] eq "lengthen"} continue
            lappend plans [list [list $trunk_name $trunk_index {*}$trunk_mending] [list $name $index {*}$mending]]
          }
        }
      }
    }
    foreach edited [dict keys $nets] {
      dict set ::place_nets $edited 1
    }
    lappend places [list $marker $nets $plans]
    break
  }
  if {!$taken} {
    say "[lrange $marker 0 5] between a trunk and $others: no patch of the other net forms it; left"
  }
}

# Tries each place's next plan, checks every place that changed, and keeps
# what serves.
set state [dict create]
for {set number 0} {$number < [llength $places]} {incr number} {
  dict set state $number try 0
  dict set state $number done 0
}
set round 0
while {1} {
  set trying {}
  for {set number 0} {$number < [llength $places]} {incr number} {
    if {[dict get $state $number done]} continue
    lassign [lindex $places $number] marker nets plans
    set try [dict get $state $number try]
    # back to the wires as read, then this try's edits
    dict for {name read} $nets {
      lassign $read items words
      set wire [[$block findNet $name] getWire]
      write_wire_items $wire $items
      if {[wire_words $wire] ne $words} {
        error "eco corner: the wire of $name written again from its items differs from the wire as read"
      }
    }
    if {$try >= [llength $plans]} {
      dict set state $number done 1
      say "[lrange $marker 0 5] [dict keys $nets]: no mending served; the wires are as routed"
      continue
    }
    set by_net [dict create]
    foreach edit [lindex $plans $try] {
      lassign $edit name index kind new
      dict set by_net $name $index $new
    }
    dict for {name edits} $by_net {
      edit_wire_patches [[$block findNet $name] getWire] [lindex [dict get $nets $name] 0] $edits
    }
    lappend trying $number
  }
  if {![llength $trying]} break
  incr round
  set trial [file join $::env(RESULTS_DIR) 5_2_eco_corner_trial.odb]
  write_db $trial
  set boxes {}
  foreach number $trying {
    lassign [marker_box [lindex $places $number 0] $dbu] x0 y0 x1 y1
    lappend boxes [list [expr {$x0 - $dbu}] [expr {$y0 - $dbu}] [expr {$x1 + $dbu}] [expr {$y1 + $dbu}]]
  }
  set after [read_markers [checker_reports $trial round$round $boxes]]
  foreach number $trying box $boxes {
    lassign [lindex $places $number] marker nets plans
    set try [dict get $state $number try]
    set texts {}
    foreach edit [lindex $plans $try] {
      lassign $edit name index kind new
      lappend texts [edit_text $name $kind [rect_item_box [lindex [dict get $nets $name] 0 $index]] $new]
    }
    set gained {}
    set stays 0
    foreach mark $after {
      if {![boxes_touch [marker_box $mark $dbu] $box]} continue
      if {$mark eq $marker} {
        set stays 1
        continue
      }
      set edited 0
      foreach name [dict keys $nets] {
        if {[lsearch -exact [lindex $mark 6] $name] >= 0} {
          set edited 1
        }
      }
      if {$edited && [lsearch -exact $before $mark] < 0} {
        lappend gained [lrange $mark 0 5]
      }
    }
    if {!$stays && ![llength $gained]} {
      dict set state $number done 1
      say "[lrange $marker 0 5]: [join $texts {, }]; the checker marks nothing new around it"
    } else {
      say "[lrange $marker 0 5]: [join $texts {, }] did not serve ([expr {$stays ? "the marker stays" : "new: $gained"}])"
      dict set state $number try [expr {$try + 1}]
    }
  }
  file delete $trial
}

say "[llength $places] places with a patch, in $round rounds of the checker"
close $::report
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
