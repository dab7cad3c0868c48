# The worst setup paths of a saved stage at the slow corner, in full, for the RTL's owners
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(RCD_STAGE).odb $::env(RCD_STAGE).sdc
if {[info exists ::env(RCD_ESTIMATE_TCL)]} { source $::env(RCD_ESTIMATE_TCL) }
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/$::env(RCD_STAGE)_paths.txt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -format full -digits 3 > $report
report_checks -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 -format end -digits 3 >> $report
puts "paths: $report"
