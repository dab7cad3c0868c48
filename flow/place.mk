# Placement settings of the layout flow

export PLACE_DENSITY = 0.50
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(RCD_FLOW)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(RCD_FLOW)/padding.tcl

export SKIP_REPORT_METRICS = 1
export NUM_CORES = 8
