include = "signoff/mof.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/mof/base/1_2_yosys.v"
odb = "build/flow/results/asap7/mof/eco/6_final.odb"
gds = "build/flow/results/asap7/mof/eco/6_final.gds"

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/fakeregfile_32x46.v"]

# modes

[[mode]]
name = "func"
sdc = ["constraints/mof_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mof_shift.sdc"]

# port budgets in shift mode, where the tester drives both clocks at 10 ns
# and every port is timed against half the period, as in the shift SDC

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# scan ports in mission mode, where the tester holds scan_in still and strobes scan_out only
# in shift, so they take half the period of the clock at their end of the chain, as in shift

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# clock-domain crossings

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets are asserted asynchronously at the port and synchronized by two flip-flops into each clock"

[[crossing]]
scheme = "synchroniser"
from = ["csr.request"]
reason = "request toggle of the APB side into the core side's two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["csr_core.acknowledge"]
reason = "acknowledge toggle of the core side into the APB side's two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["csr.held_address", "csr.held_wdata", "csr.held_write"]
reason = "held by the APB side from the request toggle until the acknowledge, and read by the core side only when the synchronized request differs from its acknowledge; an APB reset clears them no sooner than the second pclk edge after presetn falls, when the core side, which sees that reset within three clk edges, has stopped taking accesses"

[[crossing]]
scheme = "qualified"
from = ["csr_core.core_rdata", "csr_core.core_error"]
reason = "loaded by the core side at the access that sets the acknowledge and held until the next access, through a core reset too, and loaded by the APB side only when the synchronized acknowledge equals its request"

# scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flip-flops and their enable are put in after floorplan, and the chains are stitched after placement, before the clock tree"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch where a chain passes from pclk to clk flip-flops, open while pclk is low, so the clk flip-flop after it sees no hold race between the clocks"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the APB side takes a transfer at apb_psel, from the setup or the access phase, so the enable carries nothing it needs"

# power and IR drop at full rate: the fusing phase of the workload run

[power]
workload = "test=workload"
from_ns = "fusing_start_ns"
to_ns = "fusing_end_ns"
