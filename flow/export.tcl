# The placed design as DEF and netlist for the checks and sign-off, and its timing at each corner of the flow
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

write_def $::env(RCD_PLACED_DEF)
write_verilog $::env(RCD_PLACED_NETLIST)

estimate_parasitics -placement
set report [open $::env(REPORTS_DIR)/3_place_timing.txt w]
foreach corner {slow fast} {
  foreach delay {max min} {
    set slack [worst_slack -$delay -corner $corner]
    set tns [total_negative_slack -$delay -corner $corner]
    puts $report [format "%-4s %-3s worst %8.3f ns  total %10.3f ns" $corner $delay $slack $tns]
  }
}
close $report
report_checks -path_delay max -group_path_count 3 -format end
report_design_area
