# IHP reference netlist before layout: timing at one mode and corner, or the database for sign-off
set check $::env(RCD_CHECK)
set tag [expr {$check eq "database" ? "ihp-database" : "time-ihp $::env(RCD_MODE) $::env(RCD_CORNER) $check"}]

# Any error from here on is a failed run, never a pass.
proc fail {message} {
  puts "$::tag: FAIL, $message"
  exit 1
}

if {[catch {
  foreach lib $::env(RCD_LIBS) { read_liberty $lib }
  foreach lef $::env(RCD_LEFS) { read_lef $lef }
  read_verilog $::env(RCD_NETLIST)
  link_design maelstrom_rcd
} message]} {
  fail "the netlist could not be linked: $message"
}

# This level is never laid out, so the sign-off reads its netlist from a DEF without placement.
if {$check eq "database"} {
  write_def $::env(RCD_DEF)
  puts "$tag: PASS, wrote $::env(RCD_DEF)"
  exit 0
}

if {[catch { foreach file $::env(RCD_SDC) { source $file } } message]} {
  fail "the constraints could not be read: $message"
}

# No wire is estimated and no parasitics are read. The clocks stay as the SDC gives them before a tree.
set propagated [lmap clock [all_clocks] { if {![get_property $clock is_propagated]} continue; get_name $clock }]
if {[llength $propagated]} { fail "clocks [join $propagated {, }] are propagated, and this run times ideal clocks" }

set mode $::env(RCD_MODE)
set corner $::env(RCD_CORNER)
set path_delay [dict get {setup max hold min} $check]
set report [open $::env(RCD_REPORT) w]
puts $report "Design      maelstrom_rcd, $::env(RCD_NETLIST)"
puts $report "Mode        $mode ([join $::env(RCD_SDC) {, }])"
puts $report "Corner      $corner"
puts $report "Libraries   [join $::env(RCD_LIBS) "\n            "]"
puts $report "Check       $check"
puts $report "Parasitics  none: no SPEF and no wire estimate, so each net carries only its pins' capacitance"
puts $report "Clocks      ideal, as the SDC defines them before a clock tree: no latency and no propagation"

# worst paths, worst slack and negative sum of each capture clock
set summary {}
foreach clock $::env(RCD_CLOCKS) {
  if {![llength [get_clocks -quiet $clock]]} {
    close $report
    fail "the constraints define no clock $clock, so its section of the report is missing"
  }
  set ends [find_timing_paths -path_delay $path_delay -to [get_clocks $clock] -group_path_count 1000000 \
    -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    close $report
    fail "no $check path is captured by $clock, so its section of the report is missing"
  }
  set total 0.0
  foreach end $ends {
    set slack [get_property $end slack]
    if {$slack < 0} { set total [expr {$total + $slack}] }
  }
  set worst [lindex $ends 0]
  lappend summary [list $clock [get_property $worst slack] $total [llength $ends] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]

  with_output_to_variable paths {
    report_checks -path_delay $path_delay -to [get_clocks $clock] -group_path_count 5 -endpoint_path_count 1 \
      -unique_paths_to_endpoint -sort_by_slack -fields {slew cap fanout} -digits 3
  }
  puts $report "\n== $check paths captured by $clock\n$paths"
}

puts $report "\n== Summary"
set failed {}
foreach row $summary {
  lassign $row clock wns tns count from to
  set verdict [expr {$wns < 0 ? "FAIL" : "PASS"}]
  set line [format "%s, WNS %.3f ns, TNS %.3f ns over %d endpoints, worst %s -> %s" $verdict $wns $tns $count $from $to]
  puts $report "$clock: $line"
  puts "$tag $clock: $line"
  if {$wns < 0} { lappend failed $clock }
}
close $report

if {[llength $failed]} { fail "negative $check slack on [join $failed {, }]" }
puts "$tag: PASS, no negative $check slack on [join $::env(RCD_CLOCKS) {, }]"
