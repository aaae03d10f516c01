# Scan chains, stitched by location after placement

# Eight chains of equal length. The flip-flops are cut into eight strips of
# equal count by x, and each chain runs north up the west half of its strip
# and back south down the east half, so both its ends lie near the scan pins
# on the south edge. The pclk flip-flops lead the chain of the strip that
# holds most of them, and a lockup latch hands over to the clk part. SDFH has
# only QN, so every stage inverts.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set band [expr {round(1.08 * $dbu)}]

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# clock port behind a flip-flop, through clock gates and buffers
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} break
    set source [[$driver getInst] findITerm CLK]
    if {$source eq "NULL"} {
      set source [[$driver getInst] findITerm A]
    }
    if {$source eq "NULL"} break
    set net [$source getNet]
  }
  error "no clock port found behind [$inst getName]"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# serpentine through bands of rows, upwards or downwards
proc band_order {flops band upwards} {
  set keyed {}
  foreach flop $flops {
    lassign [centre $flop] x y
    set row [expr {$y / $band}]
    if {!$upwards} {
      set row [expr {-$row}]
    }
    set across [expr {($row % 2 == 0) ? $x : -$x}]
    lappend keyed [list $row $across $flop]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# flip-flops by clock
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  switch [clock_root $inst] {
    clk {lappend core_flops $inst}
    pclk {lappend apb_flops $inst}
    default {error "[$inst getName] is clocked by neither clk nor pclk"}
  }
}
set total [expr {[llength $core_flops] + [llength $apb_flops]}]
puts "scan: $total flip-flops, [llength $core_flops] on clk, [llength $apb_flops] on pclk"

set sizes {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend sizes [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
}

# strips by x, the pclk flip-flops with the strip of their median x
set by_x [lmap entry [lsort -integer -index 0 [lmap flop $core_flops {list [lindex [centre $flop] 0] $flop}]] {lindex $entry 1}]
set apb_x [lsort -integer [lmap flop $apb_flops {lindex [centre $flop] 0}]]
set apb_median [lindex $apb_x [expr {[llength $apb_x] / 2}]]
set apb_chain [expr {$chain_count - 1}]
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  incr start [lindex $sizes $chain]
  set last [lindex $by_x [expr {min($start, [llength $by_x]) - 1}]]
  if {$apb_median <= [lindex [centre $last] 0]} {
    set apb_chain $chain
    break
  }
}

set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set need [lindex $sizes $chain]
  if {$chain == $apb_chain} {
    set need [expr {$need - [llength $apb_flops]}]
  }
  set strip [lrange $by_x $start [expr {$start + $need - 1}]]
  incr start $need
  set half [expr {[llength $strip] / 2}]
  set order [concat [band_order [lrange $strip 0 [expr {$half - 1}]] $band 1] \
                    [band_order [lrange $strip $half end] $band 0]]
  if {$chain == $apb_chain} {
    set order [concat [band_order $apb_flops $band 1] $order]
  }

  # A chain must not end on a synchronizer's first stage.
  if {[string match *first_stage* [[lindex $order end] getName]]} {
    set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
  }
  lappend chains $order
}

# nets of the chains
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
if {$buffer_master eq "NULL" || $lockup_master eq "NULL"} {
  error "BUFx2_ASAP7_75t_L or DLLx1_ASAP7_75t_L is not loaded"
}

set report [open $::env(REPORTS_DIR)/scan_chains.tsv w]
puts $report "chain\tposition\tinstance\tclock"
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]

  # scan input port through a buffer at the pin
  set in_net [$block findNet "scan_in\[$chain\]"]
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  [$in_buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$in_buffer findITerm Y] connect $previous
  set pin_box [$in_port getBBox]
  place_near $in_buffer [$pin_box xMin] [expr {[[$block getCoreArea] yMin] + $dbu}]

  set previous_clock ""
  set previous_flop NULL
  set position 0
  foreach flop $order {
    set clock [clock_root $flop]
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      # lockup latch, open while the launching clock is low
      set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
      [$lockup findITerm D] connect $previous
      [$lockup findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      set previous [odb::dbNet_create $block "scan_lockup_out_$chain"]
      [$lockup findITerm Q] connect $previous
      place_near $lockup {*}[lmap value [centre $flop] {expr {$value - $dbu}}]
      puts $report "$chain\t-\t[$lockup getName]\t$previous_clock"
      incr lockups
    }
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $flop]
    set previous_clock $clock
    set previous_flop $flop
    puts $report "$chain\t$position\t[$flop getName]\t$clock"
    incr position
  }

  # scan output port through a buffer, replacing the RTL's tie
  set out_net [$block findNet "scan_out\[$chain\]"]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {![string match TIELO* [[$tie getMaster] getName]]} {
      error "scan_out\[$chain\] is driven by [$tie getName], not a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect $out_net
  place_near $out_buffer {*}[centre $previous_flop]

  puts "scan: chain $chain holds $position flip-flops"
}
close $report
puts "scan: $lockups lockup latches"

detailed_placement
check_placement -verbose
global_connect
