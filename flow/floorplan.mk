# floorplan

export CORE_UTILIZATION = 48
export CORE_ASPECT_RATIO = 1.6
export CORE_MARGIN = 2

export FOOTPRINT_TCL = $(MOF_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(MOF_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(MOF_ROOT)/flow/macros.tcl

# Rows stop 1 um short of a macro; the macros of a column abut, so no short rows are left between them.
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

export PDN_TCL = $(MOF_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(MOF_ROOT)/flow/pdn_post.tcl

# The flow's own report gives the figures, so the stock metrics are skipped.
export SKIP_REPORT_METRICS = 1

# The global router keeps the clock nets above the leaves on M6 and M7. The
# detailed router takes its guides as advice only, so the trunks are routed
# ahead of the other nets (flow/trunks.tcl). The layers are set with the
# floorplan.
export MIN_CLK_ROUTING_LAYER = M6
