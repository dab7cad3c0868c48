# Port budgets count from the registers' mean clock arrival, so the constraints are read again on the built tree.
set ::clock_tree_built 1
read_sdc $::env(RCD_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(RCD_ESTIMATE_TCL)]} { source $::env(RCD_ESTIMATE_TCL) }

source $::env(RCD_FLOW)/memory_clocks.tcl

estimate_parasitics -placement
repair_timing_helper
detailed_placement
