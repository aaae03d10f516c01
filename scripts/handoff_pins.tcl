# Pins of the abstract, the netlist's top module and each timing model

set shown 10
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Signal pins as {bit direction}, with the supply pins kept apart
proc lef_pins {path} {
  set pins [dict create]
  set ::supplies [dict create]
  set macro ""
  set pin ""
  foreach line [split [read_text $path] \n] {
    set line [string trim $line]
    if {[regexp {^MACRO (\S+)$} $line -> name]} {
      set macro $name
    } elseif {[regexp {^PIN (\S+)$} $line -> name]} {
      set pin $name
      set direction ""
    } elseif {$pin ne "" && [regexp {^DIRECTION (\S+) ;$} $line -> word]} {
      set direction [string tolower $word]
    } elseif {$pin ne "" && [regexp {^USE (\S+) ;$} $line -> use]} {
      if {$use in {POWER GROUND}} {
        dict set ::supplies $pin $use
        set pin ""
      }
    } elseif {$pin ne "" && $line eq "END $pin"} {
      dict set pins $pin $direction
      set pin ""
    }
  }
  if {$macro ne "mof"} {
    fail "$path: the macro is '$macro', not mof"
  }
  return $pins
}

proc bits {name from to direction pins_name} {
  upvar $pins_name pins
  set step [expr {$from <= $to ? 1 : -1}]
  for {set bit $from} {$bit != $to + $step} {incr bit $step} {
    dict set pins "$name\[$bit\]" $direction
  }
}

proc netlist_pins {path} {
  set text [read_text $path]
  if {![regexp -indices {(?n)^\s*module\s+mof\s*\(} $text start]} {
    fail "$path: no module mof"
    return {}
  }
  set end [string first endmodule $text [lindex $start 1]]
  set pins [dict create]
  set header_end [string first ";" $text [lindex $start 1]]
  set header [string trimright [string range $text [expr {[lindex $start 1] + 1}] [expr {$header_end - 1}]] ") \n\t"]
  set names [lsort [lmap name [split [string map {"\n" ""} $header] ,] {string trim $name}]]
  set declared {}
  foreach {all direction from to name} [regexp -all -inline -line \
      {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^\s;]+)\s*;} [string range $text $header_end $end]] {
    lappend declared $name
    if {$from eq ""} {
      dict set pins $name $direction
    } else {
      bits $name $from $to $direction pins
    }
  }
  if {[lsort $declared] ne $names} {
    fail "$path: the port list of mof and its declarations differ"
  }
  return $pins
}

# A bus's bits take their range from its type.
proc liberty_pins {path} {
  set pins [dict create]
  set ::liberty_supplies($path) [dict create]
  set types [dict create]
  set stack {}
  set cells {}
  foreach line [split [read_text $path] \n] {
    set line [string trim $line]
    if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> group name]} {
      lappend stack [list $group $name]
      if {$group eq "cell"} {
        lappend cells $name
      }
      set attributes($group,$name) {}
      continue
    }
    if {$line eq "\}"} {
      lassign [lindex $stack end] group name
      set parent [lindex $stack end-1 0]
      set values $attributes($group,$name)
      if {$group eq "type"} {
        dict set types $name [list [dict get $values bit_from] [dict get $values bit_to]]
      } elseif {$parent eq "cell" && $group eq "pg_pin"} {
        dict set ::liberty_supplies($path) $name [dict get $values pg_type]
      } elseif {$parent eq "cell" && $group eq "pin"} {
        dict set pins $name [dict get $values direction]
      } elseif {$parent eq "cell" && $group eq "bus"} {
        lassign [dict get $types [dict get $values bus_type]] from to
        bits $name $from $to [dict get $values direction] pins
      }
      set stack [lrange $stack 0 end-1]
      continue
    }
    if {[llength $stack] && [regexp {^(\w+)\s*:\s*"?([^";]*)"?\s*;$} $line -> key value]} {
      lassign [lindex $stack end] group name
      dict set attributes($group,$name) $key $value
    }
  }
  if {$cells ne "mof"} {
    fail "$path: the cells are '$cells', not mof alone"
  }
  return $pins
}

proc compare {name_a pins_a name_b pins_b} {
  set missing {}
  dict for {pin direction} $pins_a {
    if {![dict exists $pins_b $pin]} {
      lappend missing $pin
    }
  }
  if {[llength $missing]} {
    fail "$name_b lacks [llength $missing] of the [dict size $pins_a] pins of $name_a: [join [lrange [lsort -dictionary $missing] 0 $::shown-1] {, }]"
  }
}

proc compare_directions {name_a pins_a name_b pins_b} {
  set turned {}
  dict for {pin direction} $pins_a {
    if {[dict exists $pins_b $pin] && [dict get $pins_b $pin] ne $direction} {
      lappend turned "$pin ($direction, [dict get $pins_b $pin])"
    }
  }
  if {[llength $turned]} {
    fail "$name_a and $name_b differ in direction at [llength $turned] pins: [join [lrange $turned 0 $::shown-1] {, }]"
  }
}

lassign $argv lef netlist
set libraries [lrange $argv 2 end]
foreach path $argv {
  if {![file exists $path] || [file size $path] == 0} {
    fail "$path is missing or empty"
  }
}
if {$failures} {
  exit 1
}

set views [dict create]
dict set views [file tail $lef] [lef_pins $lef]
dict set views [file tail $netlist] [netlist_pins $netlist]
foreach library $libraries {
  dict set views [file tail $library] [liberty_pins $library]
}

foreach supply {VDD VSS} use {POWER GROUND} type {primary_power primary_ground} {
  if {![dict exists $supplies $supply] || [dict get $supplies $supply] ne $use} {
    fail "[file tail $lef] has no $use pin $supply"
  }
  foreach library $libraries {
    set found [dict get $liberty_supplies($library)]
    if {![dict exists $found $supply] || [dict get $found $supply] ne $type} {
      fail "[file tail $library] has no $type pin $supply"
    }
  }
}
foreach library $libraries {
  if {[dict size $liberty_supplies($library)] != 2} {
    fail "[file tail $library] has the supply pins [dict keys $liberty_supplies($library)], not VDD and VSS alone"
  }
}

# Every view against the netlist, both ways
set reference [file tail $netlist]
dict for {name pins} $views {
  if {$name eq $reference} continue
  compare $reference [dict get $views $reference] $name $pins
  compare $name $pins $reference [dict get $views $reference]
  compare_directions $reference [dict get $views $reference] $name $pins
}

set counts [lmap {name pins} $views {string cat "$name [dict size $pins]"}]
if {$failures} {
  puts "pins: $failures failures ([join $counts {, }])"
  exit 1
}
puts "pins: the same [dict size [dict get $views $reference]] signal pins and directions in [join [dict keys $views] {, }]"
