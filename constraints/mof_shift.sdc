# mof scan shift (ps, fF)

# clocks, both from the tester
# The tester drives clk and pclk in phase from one shift clock, so paths between them are timed as synchronous, and a
# chain's pass through its lockup latch gets its setup and hold checks.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# test controls
# Shift mode puts every scan flip-flop on its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode opens every clock gate so that the chains reach every flip-flop.
set_case_analysis 1 [get_ports test_mode]

# boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The macro has a typical view only, so its delays carry twice the usual derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# core and APB ports, half the shift period each way
set shift_half [expr {0.5 * [get_property [get_clocks clk] period]}]
set core_in [get_ports {dec_valid[*] dec_uop[*] ren_credit[*] flush_valid}]
set core_out [get_ports {dec_ready ren_valid[*] ren_uop[*]}]
set_input_delay {*}$core_clock -max $shift_half $core_in
set_input_delay {*}$core_clock -min 0 $core_in
set_output_delay {*}$core_clock -max $shift_half $core_out
set_output_delay {*}$core_clock -min 0 $core_out

set apb_clock [at_mean_arrival pclk]
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max $shift_half $apb_in
set_input_delay {*}$apb_clock -min 0 $apb_in
set_output_delay {*}$apb_clock -max $shift_half $apb_out
set_output_delay {*}$apb_clock -min 0 $apb_out

# scan chains
# Each scan port is timed on the clock of the flip-flop at its end of the chain, found from the stitched netlist, because
# the stitching puts the pclk flip-flops at the head of whichever chain holds them. Before stitching a port reaches no
# flip-flop and stays on clk.
proc scan_clock {pins} {
    set names {}
    foreach pin $pins {
        set clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "name == CLK"]
        if {$clock_pin eq ""} continue
        foreach clock [get_property $clock_pin clocks] { lappend names [get_name $clock] }
    }
    set names [lsort -unique $names]
    if {[llength $names] > 1} { error "a scan chain ends on flip-flops of [join $names { and }]" }
    expr {[llength $names] ? $names : "clk"}
}
set chain_clock [dict create clk $core_clock pclk $apb_clock]
foreach port [get_ports {scan_in[*]}] {
    set clock [dict get $chain_clock [scan_clock [get_fanout -from $port -endpoints_only -flat]]]
    set_input_delay {*}$clock -max $shift_half $port
    set_input_delay {*}$clock -min 0 $port
}
foreach port [get_ports {scan_out[*]}] {
    set clock [dict get $chain_clock [scan_clock [get_fanin -to $port -startpoints_only -flat]]]
    set_output_delay {*}$clock -max $shift_half $port
    set_output_delay {*}$clock -min 0 $port
}

# resets
set core_period 1111
set_input_delay 0 -clock clk [get_ports {rst_n presetn}]
# Both resets are asserted asynchronously and land only on their two-stage synchronizers, so they keep the mission-mode bound of one core period.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n presetn}] $core_period
# The synchronizers absorb any arrival of the reset edge, so the raw resets carry no hold check.
set_false_path -hold -from [get_ports {rst_n presetn}]

# clk and pclk
# Every flip-flop takes its scan input in shift, so the functional crossings from pclk into the D pins of clk flip-flops are
# never captured here. Their hold is left out, as in mission mode, while the chain's pass through the lockup latch into SI
# keeps its check.
set_false_path -hold -from [get_clocks pclk] -to [get_pins -of_objects [all_registers -clock clk -cells] -filter "name == D"]
