# A saved stage as DEF, and its slack at both corners of the flow
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(RCD_STAGE).odb $::env(RCD_STAGE).sdc

write_def $::env(RCD_STAGE_DEF)
if {[info exists ::env(RCD_STAGE_NETLIST)]} {
  write_verilog -remove_cells [find_physical_only_masters] $::env(RCD_STAGE_NETLIST)
}

set_propagated_clock [all_clocks]
if {[info exists ::env(RCD_ESTIMATE_TCL)]} { source $::env(RCD_ESTIMATE_TCL) }
switch $::env(RCD_PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extracted { extract_parasitics -ext_model_file $::env(RCX_RULES) }
}

set report [open $::env(REPORTS_DIR)/$::env(RCD_STAGE)_timing.txt w]
foreach corner {slow fast} {
  foreach delay {max min} {
    set slack [worst_slack -$delay -corner $corner]
    set tns [total_negative_slack -$delay -corner $corner]
    puts $report [format "%-4s %-3s worst %8.3f ns  total %10.3f ns" $corner $delay $slack $tns]
  }
}
close $report
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_design_area
