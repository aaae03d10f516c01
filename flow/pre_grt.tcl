# Before global routing: padding, and the derating of M6 and M7

source [file join [file dirname [info script]] padding.tcl]

# The reserved tracks already withhold a quarter of M6 and M7 everywhere, and
# the decode bus and the capture outputs cross the macro columns on M6 alone.
# With the platform's 25% derating on top, the first global route stopped
# with 116 overflowing M6 edges over the columns at 20% use of the layer, so
# the two layers keep 10% for the detailed router instead.
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10

# The macro pin edges take about 30 rip-up iterations to clear.
set ::env(GLOBAL_ROUTE_ARGS) "-congestion_iterations 60 -congestion_report_iter_step 5 -verbose"
