# clock tree, routing and finishing

# Scan stitching, the clock wire model and the macro clock pins come first.
export PRE_CTS_TCL = $(MOF_ROOT)/flow/pre_cts.tcl

# One strong SLVT buffer keeps the insertion delay under 350 ps at the slow
# corner, where the LVT tree reached 362 ps (about 38 ps a level); balanced
# levels keep the gated branches level with the free ones.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels -buf_list BUFx12_ASAP7_75t_SL

# Timing repair after the tree runs in post_cts.tcl, once the port delays
# count from the built tree. SDC_FILE is no longer set at that stage.
export SKIP_CTS_REPAIR_TIMING = 1
export MOF_FLOW_SDC = $(MOF_ROOT)/constraints/mof_flow.sdc
export POST_CTS_TCL = $(MOF_ROOT)/flow/post_cts.tcl

# Sign-off reads hold 4 to 6 ps apart from the flow, so repair leaves 10 ps.
export HOLD_SLACK_MARGIN = 10

# routing and finishing

export PRE_GLOBAL_ROUTE_TCL = $(MOF_ROOT)/flow/pre_grt.tcl

# The router stops after three iterations (the setting is the index of the
# last one) and leaves what is left for the sign-off report. At 65,000 to
# 77,000 instances each iteration takes 35 to 50 minutes on 8 threads, and
# in r09 the third took the violations only from 9,205 to 8,441.
export DETAILED_ROUTE_END_ITERATION = 2

# The platform gives M8 and M9 no resistance, which stops the final drop
# analysis.
export PRE_FINAL_REPORT_TCL = $(MOF_ROOT)/flow/final.tcl
