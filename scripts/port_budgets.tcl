# Port budgets and worst slacks of one mode at one corner, for scripts/check_handoff_sdc.py
foreach lib $::env(RCD_LIBS) { read_liberty $lib }
read_verilog $::env(RCD_NETLIST)
link_design maelstrom_rcd
read_spef $::env(RCD_SPEF)

# The project's constraints come with the sign-off's helper and the built tree. The hand-off constraints must
# stand alone, so in their session every source of another file and every call of the helper stops the run.
set sdc $::env(RCD_SDC)
if {$::env(RCD_HELPER)} {
  set ::clock_tree_built 1
  foreach file $sdc { source $file }
} else {
  if {[llength $sdc] != 1} { error "the hand-off constraints are one file, not [llength $sdc]" }
  rename source read_file
  proc source {args} { error "the hand-off constraints source $args" }
  foreach name {at_mean_arrival mean_clock_arrival} {
    proc $name {args} "error {the hand-off constraints call $name}"
  }
  read_file $sdc
}

set out [open $::env(RCD_OUT) w]

# The worst slacks come first: their search also gives the arrivals that the port reports read.
foreach side {max min} {
  puts $out [join [list worst $side [format %.6f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]] "\t"]
}

# each clock edge's rise and fall times, early and late, from an arrival or required report
proc times {command pin} {
  with_output_to_variable text [list $command -digits 6 $pin]
  set found {}
  foreach {all clock edge rise_early rise_late fall_early fall_late} \
    [regexp -all -inline {\((\S+) ([v^])\) r ([-0-9.eINF]+):([-0-9.eINF]+) f ([-0-9.eINF]+):([-0-9.eINF]+)} $text] {
    lappend found [list $clock $edge $rise_early $rise_late $fall_early $fall_late]
  }
  return $found
}

proc slack {side option port} {
  set ends [find_timing_paths $option $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} { return none }
  format %.6f [get_property [lindex $ends 0] slack]
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  if {[get_property $port direction] eq "input"} {
    set rows [times report_arrival $port]
    set option -from
  } else {
    set rows [times report_required $port]
    set option -to
  }
  if {![llength $rows]} { puts $out [join [list budget $name none] "\t"] }
  foreach row $rows { puts $out [join [list budget $name {*}$row] "\t"] }
  foreach side {max min} { puts $out [join [list slack $name $side [slack $side $option $port]] "\t"] }
}

puts $out "end"
close $out
