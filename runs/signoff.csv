name,figure,value
mof,bench_fusing_end_ns,5032.7
mof,bench_fusing_start_ns,584.7
mof,bench_latency_cycles,10
mof,bench_reach_fused_per_kpair,1000
mof,bench_reach_uops_in_per_kcycle,8000
mof,bench_slots_out_per_kcycle,8000
mof,bench_uops_in_per_kcycle,8000
mof,cell_area_um2,10097
mof,core_area_um2,20715.1
mof,die_area_um2,21958.1
mof,excepted_endpoints,1008
mof,exceptions,13
mof,hold_slack_ns,0.005426
mof,max_delays_ns,1.111
mof,period_ns,1.111
mof,power_mw,147.317
mof,setup_slack_ns,0.005176
mof,synth_cells,63379
mof,timed_endpoints,42816
mof,wire_length_um,759625
