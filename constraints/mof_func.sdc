# mof mission mode (ps, fF)

# clocks
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# test controls
# Mission mode keeps every scan flip-flop on its functional input.
set_case_analysis 0 [get_ports scan_en]
# Mission mode leaves every clock gate to its functional enable.
set_case_analysis 0 [get_ports test_mode]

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
set core_period [get_property [get_clocks clk] period]

# decode link
set decode_in [get_ports {dec_valid[*] dec_uop[*]}]
set_input_delay {*}$core_clock -max 445 $decode_in
set_input_delay {*}$core_clock -min 0 $decode_in
set_output_delay {*}$core_clock -max 500 [get_ports dec_ready]
set_output_delay {*}$core_clock -min 0 [get_ports dec_ready]

# rename link
set rename_out [get_ports {ren_valid[*] ren_uop[*]}]
set_output_delay {*}$core_clock -max 500 $rename_out
set_output_delay {*}$core_clock -min 0 $rename_out
set_input_delay {*}$core_clock -max 445 [get_ports {ren_credit[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {ren_credit[*]}]

# branch unit
set_input_delay {*}$core_clock -max 610 [get_ports flush_valid]
set_input_delay {*}$core_clock -min 0 [get_ports flush_valid]

# APB, half the pclk period each way
set apb_clock [at_mean_arrival pclk]
set apb_half [expr {0.5 * [get_property [get_clocks pclk] period]}]
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max $apb_half $apb_in
set_input_delay {*}$apb_clock -min 0 $apb_in
set_output_delay {*}$apb_clock -max $apb_half $apb_out
set_output_delay {*}$apb_clock -min 0 $apb_out

# scan chains
# Each scan port is timed on the clock of the flip-flop at its end of the chain, found from the stitched netlist, because
# the stitching puts the pclk flip-flops at the head of whichever chain holds them. Before stitching a port reaches no
# flip-flop and stays on clk. The ports hold still in mission mode and capture, so half that clock's period each way is ample.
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
    set name [scan_clock [get_fanout -from $port -endpoints_only -flat]]
    set half [expr {0.5 * [get_property [get_clocks $name] period]}]
    set_input_delay {*}[dict get $chain_clock $name] -max $half $port
    set_input_delay {*}[dict get $chain_clock $name] -min 0 $port
}
foreach port [get_ports {scan_out[*]}] {
    set name [scan_clock [get_fanin -to $port -startpoints_only -flat]]
    set half [expr {0.5 * [get_property [get_clocks $name] period]}]
    set_output_delay {*}[dict get $chain_clock $name] -max $half $port
    set_output_delay {*}[dict get $chain_clock $name] -min 0 $port
}

# resets
set_input_delay 0 -clock clk [get_ports {rst_n presetn}]
# Both resets are asserted asynchronously and land only on their two-stage synchronizers, so they are bounded by one core period.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n presetn}] $core_period
# The synchronizers absorb any arrival of the reset edge, so the raw resets carry no hold check.
set_false_path -hold -from [get_ports {rst_n presetn}]

# clk and pclk crossings
# The acknowledge toggle enters a two-stage synchronizer and the held read data is loaded only after it, so core-to-APB paths are bounded by one core period instead of timed.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $core_period
# The request toggle enters a two-stage synchronizer and the held address, data and direction are read only after it, so APB-to-core paths carry the same bound.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $core_period
# The clocks are unrelated, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# The clocks are unrelated, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
