# Placement, clock tree and routing settings of the layout flow

# placement
export PLACE_DENSITY = 0.50
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(RCD_FLOW)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(RCD_FLOW)/padding.tcl

# clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(RCD_FLOW)/padding.tcl
export POST_CTS_TCL = $(RCD_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.15
export PRE_GLOBAL_ROUTE_TCL = $(RCD_FLOW)/pre_global_route.tcl

export SKIP_REPORT_METRICS = 1
export NUM_CORES = 8
