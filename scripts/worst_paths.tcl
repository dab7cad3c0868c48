# Worst path of each requested group on a signed-off layout, for scripts/worst_paths.py
foreach lib $::env(RCD_LIBS) { read_liberty $lib }
read_db $::env(RCD_DB)
read_spef $::env(RCD_SPEF)

# constraints as the sign-off read them
set ::clock_tree_built 1
foreach {name value} $::env(RCD_VARS) { set ::$name $value; set ::env($name) $value }
cd $::env(RCD_ROOT)
foreach file $::env(RCD_SDC) { source $file }
cd $::env(RCD_OUT)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# The port budgets asked for clock arrivals before set_load was final, so the parasitics are read again.
read_spef $::env(RCD_SPEF)

proc objects {kind patterns} {
  switch $kind {
    cells { get_cells $patterns }
    ports { get_ports $patterns }
    clocks { get_clocks $patterns }
    default { error "unknown kind $kind" }
  }
}

set requests [open $::env(RCD_REQUESTS)]
foreach line [split [string trim [read $requests]] \n] {
  lassign [split $line \t] name side from_kind from to_kind to
  set ends {}
  if {$from_kind ne ""} { lappend ends -from [objects $from_kind $from] }
  if {$to_kind ne ""} { lappend ends -to [objects $to_kind $to] }
  report_checks -path_delay $side {*}$ends -group_path_count 1 -format full_clock_expanded -digits 4 > $name.rpt
}
close $requests
puts "WORST PATHS DONE"
