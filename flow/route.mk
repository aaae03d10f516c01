# routing, ECO and finishing

export PRE_GLOBAL_ROUTE_TCL = $(MOF_ROOT)/flow/pre_grt.tcl

# The clock trunks are routed first and held as fixed wiring while the
# router runs to its own end.
export PRE_DETAIL_ROUTE_TCL = $(MOF_ROOT)/flow/route_trunks.tcl
export POST_DETAIL_ROUTE_TCL = $(MOF_ROOT)/flow/release_trunks.tcl

# The platform gives M8 and M9 no resistance, which stops the final drop
# analysis.
export PRE_FINAL_REPORT_TCL = $(MOF_ROOT)/flow/final.tcl
