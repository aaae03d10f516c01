# floorplan

# The outline is the one that 48% starting utilization and an aspect of 1.6
# gave the RTL at freeze, held fixed so that the block keeps its place and
# pins in the core's floorplan. The rows snap to 2108 sites by 674 rows from
# (2.052, 2.160).
export DIE_AREA = 0 0 117.901 186.242
export CORE_AREA = 2 2 115.901 184.242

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
