# placement

export SKIP_REPORT_METRICS = 1

# The global placer pads every cell or none, so it pads all of them by the
# one site that the padded cells need, and its density target allows for it.
# The legalizer pads only the cells with six or more signal pins.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1

# With that padding the movable cells fill 62% of the free core area. Run
# r09 lowered the target from 0.70 to 0.65: the first detailed-routing
# iteration kept the same violations, and placed setup went from -22.8 ps to
# -82.9 ps, so the target stays where timing wants it.
export PLACE_DENSITY = 0.70

# The routability mode never reached its target on this block, and left
# more global-route overflow and less slack than timing alone.
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(MOF_ROOT)/flow/padding.tcl
export PRE_GLOBAL_PLACE_TCL = $(MOF_ROOT)/flow/padding.tcl
export PRE_DETAIL_PLACE_TCL = $(MOF_ROOT)/flow/padding.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(MOF_ROOT)/flow/padding.tcl

# new cells get their supplies
export POST_RESIZE_TCL = $(MOF_ROOT)/flow/supplies.tcl
export POST_DETAIL_PLACE_TCL = $(MOF_ROOT)/flow/supplies.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(MOF_ROOT)/flow/supplies.tcl

# Setup repair after placement works on the worst tenth of the failing
# endpoints; the rest waits for the clock tree.
export TNS_END_PERCENT = 10
