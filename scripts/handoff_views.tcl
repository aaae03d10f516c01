# Hand-off views of the final layout

set step $::env(HANDOFF_STEP)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
set spef $out/mof_$corner.spef

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

# parasitics
# The model of the slow corner reads the extraction of the layout session,
# which has the same Liberty loaded.
if {$step eq "layout" || $corner ne "ss"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
  write_spef $spef
}
read_spef $spef

if {$step eq "model"} {
  # The model counts the clock port's driving cell into every arc, so it is
  # written from the constraints without set_driving_cell.
  set source [open $out/mof.sdc]
  set kept {}
  set dropped 0
  foreach line [split [read $source] \n] {
    if {[string match set_driving_cell* $line]} {
      incr dropped
      continue
    }
    lappend kept $line
  }
  close $source
  if {!$dropped || [string match *set_driving_cell* [join $kept \n]]} {
    error "the written constraints have no set_driving_cell line to leave out, or keep one"
  }
  set model_sdc $::env(HANDOFF_WORK)/model_$corner.sdc
  set sink [open $model_sdc w]
  puts $sink [join $kept \n]
  close $sink
  puts "model constraints: $dropped set_driving_cell lines left out"

  read_sdc $model_sdc
  set_propagated_clock [all_clocks]
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  write_timing_model -library_name mof_$corner -cell_name mof $out/mof_$corner.lib

  # supply pins
  # The model takes the supply ports for signal inputs. They are written as
  # supply pins at the corner's voltage, as in the kit's own Liberty.
  set library [open $out/mof_$corner.lib]
  set text [read $library]
  close $library
  if {![regexp {(?n)^([ \t]*)nom_voltage\s*:\s*([0-9.]+);$} $text line indent voltage]} {
    error "the model states no nominal voltage"
  }
  set maps "$line\n${indent}voltage_map (VDD, $voltage);\n${indent}voltage_map (VSS, 0);"
  set text [string map [list $line $maps] $text]
  foreach supply {VDD VSS} type {primary_power primary_ground} {
    set pattern "(?n)^(\[ \\t\]*)pin\\(\"$supply\"\\) \\{\\n\\s*direction : input;\\n\\s*capacitance : \[0-9.\]+;\\n\\s*\\}"
    set supply_pin "\\1pg_pin (\"$supply\") {\n\\1  pg_type : $type;\n\\1  voltage_name : \"$supply\";\n\\1}"
    if {[regsub $pattern $text $supply_pin text] != 1} {
      error "the model has no plain input pin $supply to turn into a supply pin"
    }
  }
  set library [open $out/mof_$corner.lib w]
  puts -nonewline $library $text
  close $library
  puts "model written with the supply pins VDD and VSS at $voltage V"
  exit
}

# constraints
# The written file stands alone: the port delays are resolved against this
# layout's clock arrival, and the procedures they came from are not needed.
set ::clock_tree_built 1
read_sdc constraints/mof_func.sdc
write_sdc -no_timestamp $out/mof.sdc

set written [open $out/mof.sdc]
set text [read $written]
close $written
foreach pattern {{create_clock -name clk } {create_clock -name pclk } {set_case_analysis 0 } set_driving_cell set_input_delay set_output_delay} {
  if {[string first $pattern $text] < 0} {
    error "the written constraints hold no '$pattern'"
  }
}

# abstract
# The tool's abstract closes every occupied layer over the whole block, M6
# and M7 included. Those two are written again. Each track that is not
# reserved is closed by a strip of wire width, and block metal beside the
# strips is added as drawn, so the reserved tracks stay open for the chip's
# own nets.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_WORK)/occupied.lef
source flow/tracks.tcl

set die [$block getDieArea]
set reserved_layers {M6 M7}
foreach layer_name $reserved_layers {
  dict set shapes $layer_name {}
  dict set pin_shapes $layer_name {}
}

proc add_shape {layer_name x0 y0 x1 y1} {
  if {[dict exists $::shapes $layer_name]} {
    dict lappend ::shapes $layer_name [list $x0 $y0 $x1 $y1]
  }
}

proc add_via_shapes {via x y} {
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] ne "ROUTING"} continue
    add_shape [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
  }
}

# routed metal on M6 and M7
# The iterators are made once, because made afresh for each net they
# corrupted the heap in the rule report.
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          add_via_shapes $via {*}[$shape getViaXY]
        } else {
          add_shape [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        add_via_shapes $via {*}[$box getViaXY]
      } else {
        add_shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

# fill, cell and macro metal
foreach fill [$block getFills] {
  set rect [$fill getRect]
  add_shape [[$fill getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

set upper_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $upper_masters $name]} {
    set boxes {}
    foreach box [$master getObstructions] {
      lappend boxes $box
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
    set upper {}
    foreach box $boxes {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $reserved_layers} {
        lappend upper $box
      }
    }
    dict set upper_masters $name $upper
  }
  set transform [$inst getTransform]
  foreach box [dict get $upper_masters $name] {
    set rect [$box getBox]
    $transform apply $rect
    add_shape [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
  }
}

# pins
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set layer_name [[$box getTechLayer] getName]
      if {[dict exists $pin_shapes $layer_name]} {
        dict lappend pin_shapes $layer_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

proc microns {value} {
  return [format %.3f [expr {$value / 1000.0}]]
}

# A shape spans low to high across its track and start to end along it.
proc across {layer_name box} {
  lassign $box x0 y0 x1 y1
  if {$layer_name eq "M6"} {
    return [list $y0 $y1 $x0 $x1]
  }
  return [list $x0 $x1 $y0 $y1]
}

proc rect_line {layer_name low high start end} {
  if {$layer_name eq "M6"} {
    return "     RECT  [microns $start] [microns $low] [microns $end] [microns $high] ;"
  }
  return "     RECT  [microns $low] [microns $start] [microns $high] [microns $end] ;"
}

set obstruction_lines {}
foreach layer_name $reserved_layers {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set half [expr {[$layer getWidth] / 2}]
  set pitch [$layer getPitch]
  if {$layer_name eq "M6"} {
    set length_start [$die xMin]
    set length_end [$die xMax]
  } else {
    set length_start [$die yMin]
    set length_end [$die yMax]
  }
  set reserved [lsort -integer [reserved_tracks $layer_name]]
  set free [lsort -integer [free_tracks $layer_name]]
  lappend obstruction_lines "    LAYER $layer_name ;"

  # A pin interrupts the strip of its track.
  set cuts [dict create]
  foreach pin [dict get $pin_shapes $layer_name] {
    lassign [across $layer_name $pin] low high start end
    foreach track $free {
      if {$track - $half < $high && $track + $half > $low} {
        dict lappend cuts $track [list $start $end]
      }
    }
  }
  foreach track $free {
    set position $length_start
    set pieces {}
    if {[dict exists $cuts $track]} {
      set pieces [lsort -integer -index 0 [dict get $cuts $track]]
    }
    foreach piece $pieces {
      lassign $piece start end
      if {$start > $position} {
        lappend obstruction_lines [rect_line $layer_name [expr {$track - $half}] [expr {$track + $half}] $position $start]
      }
      set position [expr {max($position, $end)}]
    }
    if {$position < $length_end} {
      lappend obstruction_lines [rect_line $layer_name [expr {$track - $half}] [expr {$track + $half}] $position $length_end]
    }
  }

  # Metal that leaves its track's strip is written as drawn. A shape that
  # reaches a reserved track's centre line closes the track there, and one
  # that comes closer than the other tracks' wires narrows its spacing.
  set beside 0
  set on_reserved 0
  set narrowing 0
  foreach box [dict get $shapes $layer_name] {
    lassign [across $layer_name $box] low high start end
    set index [lsearch -sorted -integer -bisect $free [expr {$low + $half}]]
    if {$index >= 0} {
      set track [lindex $free $index]
      if {$track - $half <= $low && $track + $half >= $high} continue
    }
    incr beside
    lappend obstruction_lines [rect_line $layer_name $low $high $start $end]
    set index [lsearch -sorted -integer -bisect $reserved $high]
    if {$index >= 0 && [lindex $reserved $index] >= $low} {
      incr on_reserved
    }
    foreach track $reserved {
      if {$low < $track + $pitch - $half && $high > $track - $pitch + $half} {
        incr narrowing
        break
      }
    }
  }
  puts "abstract $layer_name: [llength $free] tracks closed, [llength $reserved] reserved tracks open,\
    [llength [dict get $shapes $layer_name]] block shapes, $beside outside their track's strip,\
    $narrowing of them nearer a reserved track than a wire on the next track, $on_reserved on a reserved track"
}

# The tool's abstract with its own M6 and M7 obstructions replaced
set source [open $::env(HANDOFF_WORK)/occupied.lef]
set lines [split [read $source] \n]
close $source
set sink [open $out/mof.lef w]
set in_obstructions 0
set skipping 0
set replaced 0
foreach line $lines {
  set word [string trim $line]
  if {$word eq "OBS"} {
    set in_obstructions 1
  } elseif {$in_obstructions && [regexp {^LAYER (\S+) ;$} $word -> layer_name]} {
    set skipping [expr {$layer_name in $reserved_layers}]
    incr replaced $skipping
    if {$skipping} continue
  } elseif {$in_obstructions && $word eq "END"} {
    puts $sink [join $obstruction_lines \n]
    set in_obstructions 0
    set skipping 0
  }
  if {$skipping} continue
  puts $sink $line
}
close $sink
if {$replaced != [llength $reserved_layers]} {
  error "the tool's abstract had $replaced of the obstruction layers [join $reserved_layers { and }]"
}
puts "abstract written"
