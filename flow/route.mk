# routing, ECO and finishing

export PRE_GLOBAL_ROUTE_TCL = $(MOF_ROOT)/flow/pre_grt.tcl

# The platform gives M8 and M9 no resistance, which stops the final drop
# analysis.
export PRE_FINAL_REPORT_TCL = $(MOF_ROOT)/flow/final.tcl
