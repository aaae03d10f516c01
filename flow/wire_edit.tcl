# Editing a routed net's patches: the rectangles that the router adds to a
# path. The decoder of the database gives no patch's offsets in Tcl, so they
# are read from the wire's own words, and the wire is written again through
# the encoder from the decoded items. Every rewrite is compared word by word
# with the wire it replaces, and a difference other than the edit stops the
# step.

# The wire's words, as a list of {opcode data}
proc wire_words {wire} {
  set words {}
  set count [$wire length]
  for {set index 0} {$index < $count} {incr index} {
    lappend words [list [$wire getOpcode $index] [$wire getData $index]]
  }
  return $words
}

# The low five bits of a word's opcode name its kind; a patch is a word of
# kind 14 and three operand words, the four offsets from its anchor point.
set ::wire_word_rect 14

# A wire's items in order, each a list whose first element names its kind:
# path LAYER TYPE, point X Y ID, point_ext X Y EXT ID, tech_via VIA ID,
# via VIA ID, rect DX0 DY0 DX1 DY1 LAYER X Y, iterm ITERM, bterm BTERM.
# Junctions, shorts, virtual wires and rules are not written by the router
# here; a wire with one stops the step.
proc wire_items {wire} {
  set words [wire_words $wire]
  set offsets {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    if {([lindex $words $index 0] & 0x1F) == $::wire_word_rect} {
      lappend offsets [list [lindex $words $index 1] [lindex $words [expr {$index + 1}] 1] \
        [lindex $words [expr {$index + 2}] 1] [lindex $words [expr {$index + 3}] 1]]
      incr index 3
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set items {}
  set layer NULL
  set x 0
  set y 0
  set rect_index 0
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$opcode == $odb::dbWireDecoder_PATH} {
      set layer [$decoder getLayer]
      lappend items [list path $layer [$decoder getWireType]]
    } elseif {$opcode == $odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
      lappend items [list point $x $y [$decoder getJunctionId]]
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y ext
      lappend items [list point_ext $x $y $ext [$decoder getJunctionId]]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
      lappend items [list tech_via $via [$decoder getJunctionId]]
      set layer [expr {[[$via getBottomLayer] getName] eq [$layer getName] ? [$via getTopLayer] : [$via getBottomLayer]}]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set via [$decoder getVia]
      lappend items [list via $via [$decoder getJunctionId]]
      set layer [expr {[[$via getBottomLayer] getName] eq [$layer getName] ? [$via getTopLayer] : [$via getBottomLayer]}]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      if {$rect_index >= [llength $offsets]} {
        error "wire edit: [[$wire getNet] getName] has more patches than patch words"
      }
      lappend items [list rect {*}[lindex $offsets $rect_index] [$layer getName] $x $y]
      incr rect_index
    } elseif {$opcode == $odb::dbWireDecoder_ITERM} {
      lappend items [list iterm [$decoder getITerm]]
    } elseif {$opcode == $odb::dbWireDecoder_BTERM} {
      lappend items [list bterm [$decoder getBTerm]]
    } else {
      error "wire edit: [[$wire getNet] getName] has an item of kind $opcode, which this step does not write"
    }
  }
  if {$rect_index != [llength $offsets]} {
    error "wire edit: [[$wire getNet] getName] has [llength $offsets] patch words and $rect_index patches"
  }
  return $items
}

# The wire written again from items
proc write_wire_items {wire items} {
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach item $items {
    switch -- [lindex $item 0] {
      path {
        $encoder newPath [lindex $item 1] [lindex $item 2]
      }
      point {
        $encoder addPoint [lindex $item 1] [lindex $item 2]
      }
      point_ext {
        $encoder addPoint [lindex $item 1] [lindex $item 2] [lindex $item 3]
      }
      tech_via {
        $encoder addTechVia [lindex $item 1]
      }
      via {
        $encoder addVia [lindex $item 1]
      }
      rect {
        $encoder addRect {*}[lrange $item 1 4]
      }
      iterm {
        $encoder addITerm [lindex $item 1]
      }
      bterm {
        $encoder addBTerm [lindex $item 1]
      }
    }
  }
  $encoder end
}

# A patch's box {layer x0 y0 x1 y1}
proc rect_item_box {item} {
  lassign $item - dx0 dy0 dx1 dy1 layer x y
  return [list $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
}

# Rewrites a wire with the patches of the given item indices replaced
# (a new item) or left out (an empty one). The words after the rewrite must
# equal the words before it, with only those patches' words changed.
proc edit_wire_patches {wire items edits} {
  set before [wire_words $wire]
  # the words expected: each patch's four words replaced or dropped
  set expected {}
  set rect_number 0
  set edit_by_rect [dict create]
  set rect_items {}
  for {set index 0} {$index < [llength $items]} {incr index} {
    if {[lindex $items $index 0] eq "rect"} {
      if {[dict exists $edits $index]} {
        dict set edit_by_rect [llength $rect_items] [dict get $edits $index]
      }
      lappend rect_items $index
    }
  }
  for {set index 0} {$index < [llength $before]} {incr index} {
    set word [lindex $before $index]
    if {([lindex $word 0] & 0x1F) == $::wire_word_rect} {
      if {[dict exists $edit_by_rect $rect_number]} {
        set new [dict get $edit_by_rect $rect_number]
        if {[llength $new]} {
          lappend expected [list [lindex $word 0] [lindex $new 1]]
          for {set operand 1} {$operand < 4} {incr operand} {
            lappend expected [list [lindex $before [expr {$index + $operand}] 0] [lindex $new [expr {$operand + 1}]]]
          }
        }
      } else {
        lappend expected {*}[lrange $before $index [expr {$index + 3}]]
      }
      incr rect_number
      incr index 3
      continue
    }
    lappend expected $word
  }
  set new_items {}
  for {set index 0} {$index < [llength $items]} {incr index} {
    if {[dict exists $edits $index]} {
      set new [dict get $edits $index]
      if {[llength $new]} {
        lappend new_items $new
      }
    } else {
      lappend new_items [lindex $items $index]
    }
  }
  write_wire_items $wire $new_items
  set after [wire_words $wire]
  if {$after ne $expected} {
    error "wire edit: the rewritten wire of [[$wire getNet] getName] differs from the expected words ([llength $after] words, [llength $expected] expected)"
  }
}
