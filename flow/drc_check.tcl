# The detailed router's checker on a written database, in a session of its
# own, and its reports read back
#
# The checker over the whole die at once took more than the machine's 47 GB;
# in strips 10 um wide it takes about 12 GB. It writes one report a box.
# (flow/eco_clean.tcl holds the same procedures, as that step was run.)

# Runs the checker on boxes {x0 y0 x1 y1} in database units, or on the whole
# die in strips when none is given, and returns the reports.
proc checker_reports {odb tag {boxes {}}} {
  set script_file [file join $::env(RESULTS_DIR) drc_check_$tag.tcl]
  set template {read_db @ODB@
set block [ord::get_db_block]
set boxes {@BOXES@}
if {![llength $boxes]} {
  set die [$block getDieArea]
  set step [expr {10 * [$block getDbUnitsPerMicron]}]
  for {set x [$die xMin]} {$x < [$die xMax]} {incr x $step} {
    lappend boxes [list $x [$die yMin] [expr {min($x + $step, [$die xMax])}] [$die yMax]]
  }
}
set number 0
foreach box $boxes {
  drt::check_drc -box $box -output_file @PREFIX@_$number.rpt -marker_name drc_check_$number
  incr number
}
puts "drc check: $number boxes"
}
  set script [open $script_file w]
  puts $script [string map [list @ODB@ $odb @PREFIX@ [file join $::env(REPORTS_DIR) drc_check_$tag] @BOXES@ $boxes] $template]
  close $script
  foreach old [glob -nocomplain [file join $::env(REPORTS_DIR) drc_check_${tag}_*.rpt]] {
    file delete $old
  }
  exec $::env(OPENROAD_EXE) -no_init -threads 12 -exit $script_file >@ stdout 2>@ stderr
  set expected [expr {[llength $boxes] ? [llength $boxes] : 0}]
  set reports [glob -nocomplain [file join $::env(REPORTS_DIR) drc_check_${tag}_*.rpt]]
  if {[llength $reports] == 0} {
    error "drc check: the checker wrote no report"
  }
  if {$expected && [llength $reports] != $expected} {
    error "drc check: the checker wrote [llength $reports] reports for $expected boxes"
  }
  return $reports
}

# A report holds, for each marker, three lines: its type, its sources and
# its box. Every line is read, or the step stops. A marker is
# {type layer x0 y0 x1 y1 nets}, in microns as the report gives them.
proc read_markers {reports} {
  set markers {}
  foreach report $reports {
    set stream [open $report]
    set lines [split [string trimright [read $stream] \n] \n]
    close $stream
    if {[llength $lines] == 1 && [lindex $lines 0] eq ""} continue
    if {[llength $lines] % 3 != 0} {
      error "drc check: $report has [llength $lines] lines, not three a marker"
    }
    foreach {type_line sources_line box_line} $lines {
      if {![regexp {^violation type: (.+)$} $type_line -> type]} {
        error "drc check: cannot read '$type_line' in $report"
      }
      if {![regexp {^\s*srcs:(.*)$} $sources_line -> sources]} {
        error "drc check: cannot read '$sources_line' in $report"
      }
      if {![regexp {^\s*bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\) on Layer (\S+)$} $box_line -> x0 y0 x1 y1 layer]} {
        error "drc check: cannot read '$box_line' in $report"
      }
      set nets {}
      foreach source [split [string trim $sources]] {
        if {[string match net:* $source]} {
          lappend nets [string range $source 4 end]
        }
      }
      lappend markers [list $type $layer $x0 $y0 $x1 $y1 [lsort $nets]]
    }
  }
  return [lsort -unique $markers]
}

# A marker's box in database units
proc marker_box {marker dbu} {
  lassign $marker - - x0 y0 x1 y1
  return [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
}

# Markers between a trunk and another net, each with the nets on its other side
proc trunk_markers {markers trunk_names} {
  set found {}
  foreach marker $markers {
    set trunk 0
    set others {}
    foreach name [lindex $marker 6] {
      if {[dict exists $trunk_names $name]} {
        set trunk 1
      } else {
        lappend others $name
      }
    }
    if {$trunk && [llength $others]} {
      lappend found [list $marker $others]
    }
  }
  return $found
}
