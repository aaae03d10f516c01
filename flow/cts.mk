# clock tree

# Scan stitching, the clock wire model and the macro clock pins come first.
export PRE_CTS_TCL = $(MOF_ROOT)/flow/pre_cts.tcl

# One strong SLVT buffer keeps the insertion delay under 350 ps at the slow
# corner, where the LVT tree reached 362 ps (about 38 ps a level); balanced
# levels keep the gated branches level with the free ones. Without dummy
# loads a leaf net drives registers only, so the trunk rule, which covers
# every net that drives a clock buffer, inverter or gate, leaves the leaves
# free to use M2 to M5.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels -dont_use_dummy_load \
  -buf_list BUFx12_ASAP7_75t_SL

# Timing repair after the tree runs in post_cts.tcl, once the port delays
# count from the built tree. SDC_FILE is no longer set at that stage.
export SKIP_CTS_REPAIR_TIMING = 1
export MOF_FLOW_SDC = $(MOF_ROOT)/constraints/mof_flow.sdc
export POST_CTS_TCL = $(MOF_ROOT)/flow/post_cts.tcl

# Sign-off reads hold 4 to 6 ps apart from the flow, so repair leaves 10 ps.
export HOLD_SLACK_MARGIN = 10
