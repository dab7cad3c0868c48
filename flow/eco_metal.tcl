# Metal-only round on a routed database: spare cells wired up as the patch says, the touched nets routed
# again on met1 to met4, and nothing else changed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_release.odb 5_route_release.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set summary [open $::env(REPORTS_DIR)/eco_summary.txt w]
proc summary {text} {
  puts $::summary $text
  puts "eco: $text"
}

# timing of the start layout with its sign-off parasitics
set_propagated_clock [all_clocks]
if {[info exists ::env(RCD_ESTIMATE_TCL)]} { source $::env(RCD_ESTIMATE_TCL) }
foreach {corner spef} $::env(RCD_ECO_SPEF) {
  if {![file exists $spef]} { error "eco: no sign-off parasitics $spef" }
  read_spef -corner $corner $spef
}
proc ready_slack {} {
  set paths [find_timing_paths -from [get_ports m_llr_ready] -path_delay max -corner slow]
  if {![llength $paths]} { return "none" }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}
proc timing_line {label} {
  summary [format "%-20s setup %7.3f ns, hold %7.3f ns, worst path from m_llr_ready %s ns" $label \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast] [ready_slack]]
}
timing_line "start"

source $::env(RCD_FLOW)/fastroute.tcl
source $::env(RCD_FLOW)/pre_global_route.tcl
global_route -start_incremental

# every cell's master, place and orientation, to prove that none changes
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

source $::env(RCD_ECO_PATCH)
summary "patch: [llength $metal_spares] spare cells, [llength $metal_endpoints] endpoint pins"

# The database refuses to connect or disconnect a pin of a dont_touch cell or net, so each is released for
# the moment of the edit and held again after it.
proc with_released {objects body} {
  set held {}
  foreach object $objects {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  uplevel 1 $body
  foreach object $held { $object setDoNotTouch 1 }
}

set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} { dict set ::touched [$net getName] $net }
}

proc reference_net {reference} {
  global block
  lassign $reference kind name pin
  switch $kind {
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} { error "eco: no net $name" }
    }
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    }
    tie {
      set tie [$block findInst $name]
      if {$tie eq "NULL"} { error "eco: no tie cell $name" }
      set iterm [$tie findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_[string tolower $pin]"]
        with_released [list $tie] { $iterm connect $net }
      }
    }
    default { error "eco: unknown reference $reference" }
  }
  return $net
}

proc move_pin {iterm net} {
  set old [$iterm getNet]
  if {$old eq $net} return
  touch $old
  touch $net
  with_released [list [$iterm getInst] $old $net] {
    if {$old ne "NULL"} { $iterm disconnect }
    $iterm connect $net
  }
}

# spares
foreach spare $metal_spares {
  lassign $spare name pins
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco: no spare cell $name" }
  if {![string match spare_* $name]} { error "eco: $name is not a spare cell" }
  foreach {pin reference} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $name has no pin $pin" }
    move_pin $iterm [reference_net $reference]
  }
}

# endpoints
foreach endpoint $metal_endpoints {
  lassign $endpoint name pin reference
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco: no cell $name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || ![$iterm isInputSignal]} { error "eco: $name has no input pin $pin" }
  move_pin $iterm [reference_net $reference]
}

# A net left without a driver or a load would be an open or a dangling wire.
foreach net [dict values $touched] {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
  }
  if {$drivers != 1} { error "eco: net [$net getName] has $drivers drivers" }
  if {!$loads} { summary "net [$net getName] keeps its driver and has no load" }
}

# the touched nets lose their wires and are routed again
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
summary "nets to route: [dict size $touched]"
set file [open $::env(REPORTS_DIR)/eco_rerouted_nets.txt w]
puts $file [join [lsort [dict keys $touched]] "\n"]
close $file

# Antennas must be cured by the router in metal, since a diode would be a new cell.
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -bottom_routing_layer met1 \
  -top_routing_layer met4 -verbose 1]
if {[info exists ::env(RCD_METAL_ROUTE_TCL)]} {
  source $::env(RCD_METAL_ROUTE_TCL)
  lappend route_args {*}$::rcd_metal_route_options
}
detailed_route {*}$route_args
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
summary "antenna violations after routing: $antennas"
if {![design_is_routed]} { error "eco: the design has unrouted nets" }

# no cell added, removed, moved, turned or resized
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $before_cells $name]} {
    summary "cell added: $name"
    incr changed
  } elseif {[dict get $before_cells $name] ne $now} {
    summary "cell changed: $name [dict get $before_cells $name] -> $now"
    incr changed
  }
}
if {[$block getInsts] ne "" && [llength [$block getInsts]] != [dict size $before_cells]} {
  summary "cells before [dict size $before_cells], after [llength [$block getInsts]]"
  incr changed
}
if {$changed} { error "eco: a metal-only round changed $changed cells" }
summary "cells added, removed, moved or resized: 0"

extract_parasitics -ext_model_file $::env(RCX_RULES)
timing_line "routed, extracted"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
# the final stage takes its constraints from the routed stage's name
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/5_route.sdc
close $summary
