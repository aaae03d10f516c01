# mof: limits from the specification

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_32x46 = 1.2

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.035]

# APB clock, asynchronous to clk
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# decode link
[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.500]

# branch unit flush
[[timing.port]]
name = "flush_*"
modes = ["func"]
input_ns = [0.0, 0.610]

# rename link and credits
[[timing.port]]
name = "ren_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.500]

# APB, half the pclk period each way
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# drive and load of every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# throughput with fusion on: micro-ops taken from decode
[[goal]]
figure = "bench_uops_in_per_kcycle"
min = 8000

# throughput with every class disabled: rename slots
[[goal]]
figure = "bench_slots_out_per_kcycle"
min = 8000

# decode port to rename port, buffer empty
[[goal]]
figure = "bench_latency_cycles"
max = 10

# die outline at RTL freeze: 48% starting utilization, 1.6 times as tall as wide
[[goal]]
figure = "die_area_um2"
max = 21958.2
