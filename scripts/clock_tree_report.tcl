# Core clock insertion delay and skew at one corner

set corner $::env(CLOCK_TREE_CORNER)
set max_insertion $::env(CLOCK_TREE_MAX_INSERTION)
set max_skew $::env(CLOCK_TREE_MAX_SKEW)
set failures 0

foreach lib $::env(CLOCK_TREE_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCK_TREE_ODB)
read_sdc constraints/mof_func.sdc

# parasitics
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $::env(CLOCK_TREE_SPEF)
  read_spef $::env(CLOCK_TREE_SPEF)
  puts "$corner: parasitics extracted from the routing of $routed nets"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  puts "$corner: ESTIMATE, the database has no routing and the parasitics are estimated from placement"
  if {!$::env(CLOCK_TREE_ESTIMATE)} {
    puts "FAIL $corner: the limits hold on the routed layout, not on an estimate"
    incr failures
  }
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# sinks: flip-flops of clk and both clock pins of every macro
# The scan lockup latches are level-sensitive and left out.
set flops {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set cell [[$pin instance] cell]
  if {![string match ICG* [$cell name]] && ![string match fakeregfile* [$cell name]]} {
    lappend flops $pin
  }
}
set macro_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_32x46" *] -filter "name == wclk || name == rclk"]

# Latency of a rising edge at the pin from the clk port, early or late. An
# arrival from the falling source edge is taken back by the edge's time, so
# that an inverting tree is measured from its own edge.
set clock [sta::find_clock clk]
proc latency {pin side} {
  set found ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ clk ([v^]) \(clock prop\)} [$path tag] -> mark]} continue
    set time [expr {[$path arrival] - [$::clock time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
    set time [sta::time_sta_ui $time]
    if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}

set sinks {}
set missing {}
set macro_times {}
foreach pin [concat $flops $macro_pins] {
  set early [latency $pin min]
  set late [latency $pin max]
  if {$early eq "" || $late eq ""} {
    lappend missing [get_full_name $pin]
    continue
  }
  lappend sinks [list [get_full_name $pin] $early $late]
  if {$pin in $macro_pins} {
    lappend macro_times $late
  }
}
puts "$corner: [llength $flops] flip-flops and [llength $macro_pins] macro clock pins"
if {[llength $flops] == 0 || [llength $macro_pins] != 32} {
  puts "FAIL $corner: expected flip-flops and 32 macro clock pins"
  incr failures
}
if {[llength $missing]} {
  puts "FAIL $corner: [llength $missing] sinks have no clk arrival: [lrange $missing 0 9]"
  incr failures
}
if {[llength $sinks] == 0} {
  puts "FAIL $corner: no sink has an arrival"
  exit 1
}

# figures
set earliest [lsort -real -index 1 $sinks]
set latest [lsort -real -decreasing -index 2 $sinks]
set early_times [lmap sink $sinks {lindex $sink 1}]
set late_times [lmap sink $sinks {lindex $sink 2}]
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
# Insertion is the latest late arrival. Skew is the spread of the late
# arrivals, every sink under the same derate. The spread from the earliest
# early arrival to the latest late one also carries the on-chip derate of
# both sides (about 10% of the insertion), which the timing checks hold.
set insertion [lindex $latest 0 2]
set smallest [lindex $earliest 0 1]
set late_skew [expr {$insertion - [tcl::mathfunc::min {*}$late_times]}]
set early_skew [expr {[tcl::mathfunc::max {*}$early_times] - $smallest}]
set derated_skew [expr {$insertion - $smallest}]
set skew $late_skew
puts [format "%s: late arrival  min %.1f mean %.1f max %.1f ps" $corner \
  [tcl::mathfunc::min {*}$late_times] [mean $late_times] $insertion]
puts [format "%s: early arrival min %.1f mean %.1f max %.1f ps" $corner \
  $smallest [mean $early_times] [tcl::mathfunc::max {*}$early_times]]
if {[llength $macro_times]} {
  puts [format "%s: late arrival at the macro clock pins min %.1f max %.1f ps" $corner \
    [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]]
}
puts [format "%s: insertion %.1f ps (limit %s), skew %.1f ps (limit %s)" $corner $insertion $max_insertion $skew $max_skew]
puts [format "%s: skew among early arrivals %.1f ps, from earliest early to latest late %.1f ps" $corner $early_skew $derated_skew]
puts "$corner: latest sinks"
foreach sink [lrange $latest 0 4] {
  puts [format "  %8.1f ps  %s" [lindex $sink 2] [lindex $sink 0]]
}
puts "$corner: earliest sinks"
foreach sink [lrange $earliest 0 4] {
  puts [format "  %8.1f ps  %s" [lindex $sink 1] [lindex $sink 0]]
}
if {$insertion > $max_insertion} {
  puts "FAIL $corner: insertion [format %.1f $insertion] ps above $max_insertion ps"
  incr failures
}
if {$skew > $max_skew} {
  puts "FAIL $corner: skew [format %.1f $skew] ps above $max_skew ps"
  incr failures
}

# cross-check against the launch clock path of one flip-flop
set probe ""
foreach sink $latest {
  set name [lindex $sink 0]
  if {[string match */CLK $name]} {
    set probe $sink
    break
  }
}
if {$probe ne ""} {
  lassign $probe name early late
  foreach {side expected} [list max $late min $early] {
    utl::redirectStringBegin
    report_checks -path_delay $side -from [get_pins $name] -format full_clock_expanded -digits 2
    set report [utl::redirectStringEnd]
    set reported ""
    foreach line [split $report "\n"] {
      if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+\^\s+(\S+)\s} $line -> delay time pin_name] && $pin_name eq $name} {
        set reported $time
        break
      }
    }
    if {$reported eq ""} {
      puts "FAIL $corner: report_checks -path_delay $side -from $name shows no clock arrival at the pin"
      incr failures
    } elseif {abs($reported - $expected) > 0.05} {
      puts "FAIL $corner: report_checks -path_delay $side gives $reported ps at $name, against [format %.2f $expected] ps here"
      incr failures
    } else {
      puts "$corner: report_checks -path_delay $side -from $name agrees, $reported ps"
    }
  }
} else {
  puts "FAIL $corner: no flip-flop to cross-check against report_checks"
  incr failures
}

if {$failures} {
  puts "$corner: $failures failures"
  exit 1
}
puts "$corner: passed"
