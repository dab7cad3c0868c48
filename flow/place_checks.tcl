# The placed design against its constraints in one mode, and in the first mode its macros and supplies too
source $::env(RCD_FLOW)/checks.tcl
foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
read_db $::env(RCD_CHECK_DB)

set mode $::env(RCD_CHECK_MODE)
set sdc [lmap name [list kit_sky130hd.sdc mode_$mode.sdc maelstrom_rcd.sdc] { string cat $::env(RCD_ROOT)/constraints/ $name }]
if {[info exists ::env(RCD_CHECK_FAULT)]} {
  puts "checks: seeded fault $::env(RCD_CHECK_FAULT)"
  source $::env(RCD_FLOW)/check_faults.tcl
}
set faults [constraint_faults $mode $sdc]
if {$mode eq "func"} {
  lappend faults {*}[macro_faults]
  lappend faults {*}[supply_faults]
}
check_layout $faults
