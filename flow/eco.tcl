# ECO round on the routed release database: the functional patch, spare cells, placement of new cells only,
# incremental routing, antennas, timing repair and fill.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_release.odb 5_route_release.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(RCD_ECO_PREFIX)
set metal_only [expr {[info exists ::env(RCD_ECO_METAL_ONLY)] && $::env(RCD_ECO_METAL_ONLY)}]

# timing of the release with the sign-off's parasitics
set_propagated_clock [all_clocks]
if {[info exists ::env(RCD_ESTIMATE_TCL)]} { source $::env(RCD_ESTIMATE_TCL) }
# The round itself repairs on global-route estimates of every net, because the edits leave the changed
# nets without extracted values. The release slack read here is the reference for those estimates.
foreach {corner spef} $::env(RCD_ECO_SPEF) {
  if {![file exists $spef]} { error "eco: no sign-off parasitics $spef" }
  read_spef -corner $corner $spef
}
set summary [open $::env(REPORTS_DIR)/eco_summary.txt w]
proc summary {text} {
  puts $::summary $text
  puts "eco: $text"
}
proc timing_line {label} {
  summary [format "%-20s setup %7.3f ns, hold %7.3f ns, worst path from m_llr_ready %s ns" $label \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast] [ready_slack]]
}
proc ready_slack {} {
  set paths [find_timing_paths -from [get_ports m_llr_ready] -path_delay max -corner slow]
  if {![llength $paths]} { return "none" }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}
timing_line "release"

# Global routes of the release, kept up to date through the edits below
source $::env(RCD_FLOW)/fastroute.tcl
source $::env(RCD_FLOW)/pre_global_route.tcl
global_route -start_incremental

# Snapshot of every net's pins and every cell's master and place, to find what the round changes
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}
set before_pins [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before_pins [$net getName] [net_pins $net]
}
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Nets and cells by query
proc is_buffer {inst} {
  return [regexp {^sky130_fd_sc_hd__((clk)?buf|bufbuf)_[0-9]+$} [[$inst getMaster] getName]]
}
proc is_inverter {inst} {
  return [regexp {^sky130_fd_sc_hd__((clk)?inv(lp)?|bufinv)_[0-9]+$} [[$inst getMaster] getName]]
}
proc is_delay {inst} {
  return [regexp {^sky130_fd_sc_hd__(dlygate|dlymetal|clkdlybuf|dlybuf)} [[$inst getMaster] getName]]
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getNet] } }
  return "NULL"
}
proc driver_of {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return ""
}
proc sinks_of {net} {
  return [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
}
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "eco: no net $name in the database" }
  return $net
}
# A register by the net that synthesis named after it. A register that drives an output port reaches the
# port's net through the port buffer.
proc register_inst {name} {
  set net [find_net $name]
  set parity 0
  for {set depth 0} {$depth < 12} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[[$driver getMTerm] getName] eq "Q" && !$parity} { return $inst }
    if {[is_inverter $inst]} {
      set parity [expr {1 - $parity}]
    } elseif {![is_buffer $inst]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  error "eco: net $name is not driven by a register"
}

# The net behind a reference of the patch: a register's output, an existing net, a port, a cell's pin or a
# constant
proc root_net {reference} {
  lassign $reference kind name
  set block [ord::get_db_block]
  switch $kind {
    reg { return [[[register_inst $name] findITerm Q] getNet] }
    net { return [find_net $name] }
    port {
      # an input reaches the logic through its port buffer
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} { error "eco: no port $name" }
      set net [$bterm getNet]
      set sinks [sinks_of $net]
      if {[llength $sinks] == 1 && [is_buffer [[lindex $sinks 0] getInst]]} {
        set net [output_net [[lindex $sinks 0] getInst]]
      }
      return $net
    }
    pin {
      set cut [string last / $name]
      set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
      if {$inst eq "NULL"} { error "eco: no cell for pin $name" }
      return [[$inst findITerm [string range $name [expr {$cut + 1}] end]] getNet]
    }
    default { error "eco: unknown reference $reference" }
  }
}

# The root net and every net that buffers or pairs of inverters of it drive, with the hold buffers too when
# asked. Repair put inverter pairs on some signals, so only nets behind an even number of inverters count.
proc buffer_tree {net {delays 0}} {
  set tree [list $net]
  set odd [dict create]
  set all [list [list $net 0]]
  for {set i 0} {$i < [llength $all]} {incr i} {
    lassign [lindex $all $i] current parity
    foreach sink [sinks_of $current] {
      set inst [$sink getInst]
      if {[is_buffer $inst] || ($delays && [is_delay $inst])} {
        set next_parity $parity
      } elseif {[is_inverter $inst]} {
        set next_parity [expr {1 - $parity}]
      } else {
        continue
      }
      set out [output_net $inst]
      if {$out eq "NULL" || [dict exists $odd $out] || $out in $tree} continue
      if {$next_parity} { dict set odd $out 1 } else { lappend tree $out }
      lappend all [list $out $next_parity]
    }
  }
  return $tree
}

# Of a buffered signal, the net whose nearest sink that is not a buffer lies closest to x y. For a clock that
# is the leaf of the nearest register.
proc nearest_net {root x y {clock 0} {full {}}} {
  global is_new
  set best $root
  set best_distance inf
  foreach net [buffer_tree $root] {
    if {[dict exists $full $net]} continue
    set points {}
    foreach sink [sinks_of $net] {
      set inst [$sink getInst]
      if {[dict exists $is_new $inst] || [is_buffer $inst] || [is_inverter $inst]} continue
      if {[$inst getPlacementStatus] eq "NONE"} continue
      if {$clock && [[$inst getMaster] findMTerm SCD] eq "NULL"} continue
      lappend points [center $inst]
    }
    if {![llength $points]} continue
    foreach point $points {
      lassign $point sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $net
      }
    }
  }
  return $best
}

# Cells of the release stay where they are: LOCKED around each legalization, PLACED again after it
proc unchanged_moved {label} {
  global before_cells
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before_cells $name] && [lindex [dict get $before_cells $name] 1] ne [$inst getLocation]} { incr moved }
  }
  summary "unchanged cells moved $label: $moved"
}

set locked {}
proc lock_unchanged {} {
  global locked created spare_cells
  set moving [dict create]
  foreach inst [concat $created $spare_cells] { dict set moving $inst 1 }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $moving $inst] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
proc unlock_unchanged {} {
  global locked
  foreach inst $locked { $inst setPlacementStatus PLACED }
}

# Patch
source $::env(RCD_ECO_PATCH)
summary "patch: [llength $eco_cells] cells, [llength $eco_endpoints] endpoints,\
  [llength $eco_new_registers] new or replaced registers, [llength $eco_removed_registers] removed"

set created {}
set loosened {}
set internal [dict create]
set leaf_pins {}
proc internal_net {name} {
  global internal block prefix
  if {![dict exists $internal $name]} {
    set net_name $prefix$name
    if {[$block findNet $net_name] ne "NULL"} { error "eco: net $net_name exists already" }
    dict set internal $name [odb::dbNet_create $block $net_name]
  }
  return [dict get $internal $name]
}
# A pin on a reference is joined to the root net now and moved to the nearest branch once the cell is placed.
proc join_pin {iterm reference} {
  global leaf_pins
  if {[llength $reference] == 2 && [lindex $reference 0] eq "const"} {
    set tie [expr {$::metal_only ? [nearest_spare_tie [$iterm getInst]] : [make_tie [$iterm getInst]]}]
    set out [[$tie findITerm [expr {[lindex $reference 1] ? "HI" : "LO"}]] getNet]
    # a spare group's tie net is dont_touch, which the database holds against a new pin too
    set held [$out isDoNotTouch]
    $out setDoNotTouch 0
    $iterm connect $out
    $out setDoNotTouch $held
    return
  }
  if {[llength $reference] == 2} {
    $iterm connect [root_net $reference]
    lappend leaf_pins [list $iterm $reference]
  } else {
    $iterm connect [internal_net $reference]
  }
}
proc nearest_spare_tie {near} {
  lassign [center $near] x y
  set best ""
  set best_distance inf
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_*_tie [$inst getName]]} continue
    lassign [center $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best_distance} { set best $inst; set best_distance $distance }
  }
  if {$best eq ""} { error "eco: no spare tie cell" }
  set high [$best findITerm HI]
  if {[$high getNet] eq "NULL"} {
    # the database refuses to connect a pin of a dont_touch cell
    $best setDoNotTouch 0
    $high connect [odb::dbNet_create [ord::get_db_block] "[$best getName]_high"]
    $best setDoNotTouch 1
  }
  return $best
}
set tie_count 0
proc make_tie {near} {
  global block db prefix tie_count created
  set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] ${prefix}tie_[incr tie_count]]
  foreach pin {HI LO} {
    [$tie findITerm $pin] connect [odb::dbNet_create $block ${prefix}tie_${tie_count}_$pin]
  }
  lappend created $tie
  return $tie
}

# scan twins of new registers, like the flow's scan swap; they exist before the gates that read them
proc scan_master {master_name} {
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+)_([0-9]+)$} $master_name -> kind drive]} {
    error "eco: $master_name is no flop"
  }
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__s${kind}_$drive]
  if {$master eq "NULL"} { set master [[ord::get_db] findMaster sky130_fd_sc_hd__s${kind}_1] }
  return $master
}
set new_registers {}
set register_pins {}
if {$metal_only && [llength $eco_new_registers] + [llength $eco_removed_registers]} {
  error "eco: a metal-only round cannot add or remove registers"
}
foreach register $eco_new_registers {
  lassign $register q_name cell_name master_name state pins
  if {$state eq "replaced"} {
    set old [register_inst $q_name]
    set location [$old getLocation]
    set orient [$old getOrient]
    set scan_in [[$old findITerm SCD] getNet]
    set q_net [[$old findITerm Q] getNet]
    foreach iterm [$old getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && ![$iterm isOutputSignal]} { lappend loosened $net }
    }
    odb::dbInst_destroy $old
  } else {
    if {[$block findNet $q_name] ne "NULL"} { error "eco: register $q_name exists already" }
    set q_net [odb::dbNet_create $block $q_name]
    set scan_in ""
  }
  set inst [odb::dbInst_create $block [scan_master $master_name] $cell_name]
  lappend created $inst
  [$inst findITerm Q] connect $q_net
  lappend register_pins $inst $pins
  if {$state eq "replaced"} {
    [$inst findITerm SCD] connect $scan_in
    $inst setLocation {*}$location
    $inst setOrient $orient
    $inst setPlacementStatus PLACED
  } else {
    lappend new_registers $inst
  }
}

# A metal-only round takes each gate of the patch from the nearest free spare of its kind, near the cells
# that drive its inputs (for a net of the patch, the spare taken for its driver; a patch lists drivers
# before their loads), and cuts the spare's inputs from their tie.
set taken_spares [dict create]
proc take_spare {master_name pins} {
  global block taken_spares
  set sum_x 0
  set sum_y 0
  set count 0
  foreach {pin reference} $pins {
    if {[llength $reference] == 2 && [lindex $reference 0] eq "const"} continue
    if {[llength $reference] == 2} {
      set net [root_net $reference]
    } elseif {[dict exists $::internal $reference]} {
      # a net of the patch counts where the spare that drives it stands
      set net [dict get $::internal $reference]
    } else {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq ""} continue
    lassign [center [$driver getInst]] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {!$count} { error "eco: a metal-only gate of $master_name reaches no placed cell" }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set best ""
  set best_distance inf
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master_name} continue
    if {[dict exists $taken_spares $inst]} continue
    lassign [center $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best_distance} { set best $inst; set best_distance $distance }
  }
  if {$best eq ""} { error "eco: no free spare $master_name is left" }
  dict set taken_spares $best 1
  # The database refuses to disconnect a pin of a dont_touch cell or net, so the spare and its tie net are
  # released first; the tie net is held again for the spares that stay.
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set low [$iterm getNet]
    $low setDoNotTouch 0
    $iterm disconnect
    $low setDoNotTouch 1
  }
  return $best
}

# new gates
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "eco: no cell $master_name" }
  if {$metal_only} {
    set inst [take_spare $master_name $pins]
  } else {
    if {[$block findInst $name] ne "NULL"} { error "eco: cell $name exists already" }
    set inst [odb::dbInst_create $block $master $name]
    lappend created $inst
  }
  foreach {pin reference} $pins { join_pin [$inst findITerm $pin] $reference }
}

# changed endpoints
proc endpoint_inst {owner pin_name} {
  upvar $pin_name pin
  lassign $owner kind name
  switch $kind {
    reg { set inst [register_inst $name] }
    inst { set inst [[ord::get_db_block] findInst $name] }
    port {
      set driver [driver_of [root_net $owner]]
      set inst [$driver getInst]
      if {![is_buffer $inst]} { error "eco: port $name is not driven by its buffer" }
      set pin A
    }
  }
  if {$inst eq "NULL"} { error "eco: no cell for endpoint $owner" }
  return $inst
}

# The pins that a net reaches through buffers and hold buffers, and the nets on the way; "port" where it
# reaches a port.
proc branch_of {net} {
  set pins {}
  set nets {}
  set stack [list $net]
  while {[llength $stack]} {
    set current [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[llength [$current getBTerms]]} { return port }
    lappend nets $current
    foreach sink [sinks_of $current] {
      set inst [$sink getInst]
      if {([is_buffer $inst] || [is_delay $inst]) && ![$inst isDoNotTouch] && [output_net $inst] ne "NULL"} {
        lappend stack [output_net $inst]
      } else {
        lappend pins "[$inst getName]/[[$sink getMTerm] getName]"
      }
    }
  }
  return [list $pins $nets]
}

# Endpoints that take the same new signal and are the only loads of a branch of a release buffer tree keep
# that branch: the input of its first buffer moves to the new signal, so the branch keeps its wires and only
# that one pin is routed again. A branch that holds a net which the patch reads keeps its old source.
set patch_nets [dict create]
foreach list [list $eco_cells $eco_new_registers] {
  foreach item $list {
    foreach {pin reference} [lindex $item end] {
      if {[llength $reference] == 2 && [lindex $reference 0] in {net reg}} { dict set patch_nets [lindex $reference 1] 1 }
    }
  }
}
foreach endpoint $eco_endpoints {
  set reference [lindex $endpoint 2]
  if {[llength $reference] == 2 && [lindex $reference 0] in {net reg}} { dict set patch_nets [lindex $reference 1] 1 }
}
set endpoint_groups [dict create]
foreach endpoint $eco_endpoints {
  lassign $endpoint owner pin reference
  if {[lindex $owner 0] eq "port" || ([llength $reference] == 2 && [lindex $reference 0] eq "const")} continue
  set inst [endpoint_inst $owner pin]
  dict lappend endpoint_groups $reference "[$inst getName]/$pin"
}
set kept_branches [dict create]
set branch_count 0
dict for {reference members} $endpoint_groups {
  if {[llength $members] < 2} continue
  set wanted [dict create]
  foreach member $members { dict set wanted $member 1 }
  foreach member $members {
    if {[dict exists $kept_branches $member]} continue
    set cut [string last / $member]
    set net [[[$block findInst [string range $member 0 [expr {$cut - 1}]]] findITerm [string range $member [expr {$cut + 1}] end]] getNet]
    set top ""
    while {$net ne "NULL" && ![$net isSpecial]} {
      set branch [branch_of $net]
      if {$branch eq "port"} break
      lassign $branch pins nets
      set outside [lmap p $pins { if {[dict exists $wanted $p]} continue; set p }]
      set read [lmap n $nets { if {![dict exists $patch_nets [$n getName]]} continue; set n }]
      if {[llength $outside] || [llength $read]} break
      set driver [driver_of $net]
      if {$driver eq ""} break
      set inst [$driver getInst]
      if {!([is_buffer $inst] || [is_delay $inst]) || [$inst isDoNotTouch]} break
      set top $inst
      set top_pins $pins
      set net [[$inst findITerm A] getNet]
    }
    if {$top eq ""} continue
    set input [$top findITerm A]
    if {[$input getNet] ne "NULL"} { lappend loosened [$input getNet] }
    $input disconnect
    join_pin $input $reference
    foreach p $top_pins { dict set kept_branches $p 1 }
    incr branch_count
  }
}
summary "endpoints served by a kept buffer branch: [dict size $kept_branches], through $branch_count branch inputs"

foreach endpoint $eco_endpoints {
  lassign $endpoint owner pin reference
  set inst [endpoint_inst $owner pin]
  if {[dict exists $kept_branches "[$inst getName]/$pin"]} continue
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} { lappend loosened [$iterm getNet] }
  $iterm disconnect
  join_pin $iterm $reference
}

# inputs of the new registers
foreach {inst pins} $register_pins {
  foreach {pin reference} $pins {
    if {$pin in {Q Q_N}} continue
    join_pin [$inst findITerm $pin] $reference
  }
  join_pin [$inst findITerm SCE] {port scan_en}
}

# Chains, traced from each scan input through buffers and hold buffers
proc scan_next {inst} {
  set found {}
  foreach net [buffer_tree [[$inst findITerm Q] getNet] 1] {
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
    }
    foreach sink [sinks_of $net] {
      if {[[$sink getMTerm] getName] eq "SCD"} { lappend found [list flop [$sink getInst]] }
    }
  }
  return $found
}
proc trace_chains {} {
  set chains [dict create]
  set block [ord::get_db_block]
  for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set first ""
    foreach branch [buffer_tree $net 1] {
      foreach sink [sinks_of $branch] {
        if {[[$sink getMTerm] getName] eq "SCD"} { set first [$sink getInst] }
      }
    }
    set members {}
    set flop $first
    while {$flop ne ""} {
      lappend members $flop
      set next [scan_next $flop]
      if {[llength $next] != 1} { error "eco: chain $chain forks or ends after [$flop getName]: $next" }
      lassign [lindex $next 0] kind item
      set flop [expr {$kind eq "flop" ? $item : ""}]
      if {$kind eq "port" && $item ne "scan_out\[$chain\]"} { error "eco: chain $chain ends at $item" }
    }
    dict set chains $chain $members
  }
  return $chains
}

# Removed registers leave their chain: the next flop takes the removed one's scan input. Nothing that is kept
# depends on their value, so a tie cell drives their output net in their place.
set removed_registers {}
foreach q_name $eco_removed_registers {
  set inst [register_inst $q_name]
  lappend removed_registers [$inst getName]
  set q_net [[$inst findITerm Q] getNet]
  set location [$inst getLocation]
  set scan_in [[$inst findITerm SCD] getNet]
  foreach next [scan_next $inst] {
    lassign $next kind item
    if {$kind ne "flop"} { error "eco: removed register $q_name ends a chain" }
    # the hold buffers of the old link go with the sweep below
    set iterm [$item findITerm SCD]
    lappend loosened [$iterm getNet]
    $iterm disconnect
    $iterm connect $scan_in
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && $net ne $q_net} { lappend loosened $net }
  }
  odb::dbInst_destroy $inst
  set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] ${prefix}tie_[incr tie_count]]
  [$tie findITerm LO] connect $q_net
  $tie setLocation {*}$location
  $tie setPlacementStatus PLACED
  lappend created $tie
}

# Cells that drive nothing any more, followed back from the nets that lost a load. A net left without a
# driver may only have antenna diodes on it.
proc sweep {nets} {
  set block [ord::get_db_block]
  set removed {}
  set orphans {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[catch {$net getName}] || [$net isSpecial]} continue
    set driver [driver_of $net]
    if {$driver eq ""} { lappend orphans $net; continue }
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} continue
    set used 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set out [$iterm getNet]
      if {[llength [$out getITerms]] > 1 || [llength [$out getBTerms]]} { set used 1 }
    }
    if {$used} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
      set n [$iterm getNet]
      if {$n eq "NULL" || [$n isSpecial]} continue
      if {[$iterm isOutputSignal]} { lappend orphans $n } else { lappend inputs $n }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    lappend nets {*}$inputs
  }
  foreach net [lsort -unique $orphans] {
    if {[catch {$net getName}]} continue
    if {[driver_of $net] ne "" || [llength [$net getBTerms]]} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![string match *diode* [[$inst getMaster] getName]]} {
        error "eco: net [$net getName] lost its driver but still has [[$inst getMaster] getName] [$inst getName]"
      }
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
  return $removed
}
# A metal-only round leaves the cells of the old logic in place, without loads.
set removed_cells [expr {$metal_only ? {} : [sweep $loosened]}]
summary "swept: [llength $removed_cells] cells that drove nothing"
# the frozen check counts the removed registers with the swept cells
set removed_cells [concat $removed_registers $removed_cells]

if {!$metal_only} {
# Spare cells
# One group for every 1,000 standard cells of a 400 um tile, and at least one in every tile with a cell, at
# the centroid of the tile's cells. A group's inputs are tied low by its own tie cell, and dont_touch keeps
# repair from sizing or removing any of it.
set spare_mix {inv_2 inv_2 nand2_2 nand2_2 nor2_2 nor2_2 mux2_2 a21oi_2 buf_4}
set tile [expr {400 * $dbu}]
set tiles [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
  if {[regexp {__(fill|tapvpwrvgnd|diode|decap)} [$master getName]]} continue
  lassign [center $inst] x y
  set key [list [expr {$x / $tile}] [expr {$y / $tile}]]
  if {![dict exists $tiles $key]} { dict set tiles $key {0 0 0} }
  lassign [dict get $tiles $key] count sum_x sum_y
  dict set tiles $key [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
}
set spare_groups 0
set spare_cells {}
foreach key [lsort [dict keys $tiles]] {
  lassign [dict get $tiles $key] count sum_x sum_y
  set groups [expr {max(1, int(round($count / 1000.0)))}]
  for {set g 0} {$g < $groups} {incr g} {
    set x [expr {$sum_x / $count + ($g - ($groups - 1) / 2.0) * 40 * $dbu}]
    set y [expr {$sum_y / $count}]
    set group [incr spare_groups]
    set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] spare_${group}_tie]
    set low [odb::dbNet_create $block spare_${group}_low]
    [$tie findITerm LO] connect $low
    lappend spare_cells $tie
    set index 0
    foreach kind $spare_mix {
      set inst [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__$kind] spare_${group}_${kind}_[incr index]]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $low }
      }
      lappend spare_cells $inst
    }
    set offset 0
    foreach inst [lrange $spare_cells end-[llength $spare_mix] end] {
      $inst setLocation [expr {int($x) + $offset}] [expr {int($y)}]
      $inst setPlacementStatus PLACED
      incr offset [expr {4 * $dbu}]
    }
    $low setDoNotTouch 1
  }
}
foreach inst $spare_cells { $inst setDoNotTouch 1 }
summary "spares: $spare_groups groups, [llength $spare_cells] cells"
}

if {!$metal_only} {
# Placement of new cells only
# A new cell starts at the centroid of the placed cells that it shares a net with, ties at their load, and
# the detailed placer then legalizes it with every unchanged cell locked.
remove_fillers
proc centroid {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} continue
      lassign [center $cell] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {!$count} { return "" }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set is_new [dict create]
foreach inst $created { dict set is_new $inst 1 }

# A new register whose data comes straight from a register of the release starts beside that register, so
# that it shares its clock leaf and neighbours.
foreach inst $new_registers {
  set driver [driver_of [[$inst findITerm D] getNet]]
  if {$driver eq "" || [[$driver getMTerm] getName] ne "Q" || [dict exists $is_new [$driver getInst]]} continue
  $inst setLocation {*}[[$driver getInst] getLocation]
  $inst setPlacementStatus PLACED
}
set unplaced [lmap inst $created { if {[$inst getPlacementStatus] ne "NONE"} continue; set inst }]
set late_registers [lmap inst $new_registers { if {[$inst getPlacementStatus] ne "NONE"} continue; set inst }]
for {set round 0} {$round < 6 && [llength $unplaced]} {incr round} {
  set waiting {}
  foreach inst $unplaced {
    set point [centroid $inst]
    if {$point eq ""} { lappend waiting $inst; continue }
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}
if {[llength $unplaced]} { error "eco: [llength $unplaced] new cells have no placed neighbour" }

# Any other new register moves beside the register of its clock nearest to where its logic put it.
foreach inst $late_registers {
  lassign [center $inst] x y
  set best ""
  set best_distance inf
  foreach net [buffer_tree [[$inst findITerm CLK] getNet]] {
    foreach sink [sinks_of $net] {
      set other [$sink getInst]
      if {[dict exists $is_new $other] || [[$other getMaster] findMTerm SCD] eq "NULL"} continue
      lassign [center $other] ox oy
      set distance [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$distance < $best_distance} { set best $other; set best_distance $distance }
    }
  }
  if {$best ne ""} { $inst setLocation {*}[$best getLocation] }
}

# The placer then spreads the new gates among the locked cells of the release, with the spares and new
# registers held at their points, and the detailed placer legalizes all new cells and the spares.
source $::env(RCD_FLOW)/padding.tcl
# A new gate brings only new nets, into a place whose tracks the release's wires already take, so while it is
# placed it keeps four sites free on either side. Without this, round 9 packed 187 new gates into 80 um by
# 80 um, and the router found 164% of the tracks asked for there; with two sites the route took 80 passes and
# rerouted 36 release nets 50 um longer or more, with four 36 passes and 23 such nets.
set_placement_padding -instances [get_cells ${prefix}*] -left 4 -right 4
foreach inst [concat $spare_cells $new_registers] { $inst setPlacementStatus LOCKED }
lock_unchanged
global_placement -incremental -skip_io -density $::env(PLACE_DENSITY)
foreach inst [concat $spare_cells $new_registers] { $inst setPlacementStatus PLACED }
detailed_placement
unlock_unchanged
unchanged_moved "by placement"
orfs_write_db $::env(RESULTS_DIR)/5_eco_placed.odb
}

# A metal-only round places no cell, so no cell is new to the branches below.
if {$metal_only} { set is_new [dict create] }

# Pins on a buffered signal move to its nearest branch; a clock pin to the leaf of the nearest register.
# Only the release's own cells count as branches.
# A clock leaf, or a branch of a reset or of scan_en, takes at most two new registers, so that its slew and
# arrival stay as they were. Those branches are kept from repair, which would otherwise buffer the tree again.
set moved_pins 0
set tree_loads [dict create]
set tree_nets [dict create]
foreach item $leaf_pins {
  lassign $item iterm reference
  lassign [center [$iterm getInst]] x y
  set pin [[$iterm getMTerm] getName]
  set tree [expr {$pin in {CLK RESET_B SET_B SCE}}]
  set full [dict create]
  if {$tree} {
    dict for {net count} $tree_loads { if {$count >= 2} { dict set full $net 1 } }
  }
  set net [nearest_net [root_net $reference] $x $y [expr {$pin eq "CLK"}] $full]
  if {$net ne [$iterm getNet]} {
    $iterm disconnect
    $iterm connect $net
    incr moved_pins
  }
  if {$tree} {
    dict incr tree_loads $net
    dict set tree_nets [$net getName] 1
  }
}
summary "leaf pins on a nearer branch: $moved_pins of [llength $leaf_pins]"

# Scan: each new register joins the shortest chain of its clock, right after that chain's register nearest
# to it
set chains [trace_chains]
set chain_of [dict create]
dict for {chain members} $chains {
  foreach flop $members { dict set chain_of $flop $chain }
}
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set cell [$driver getInst]
    set input [expr {[$cell findITerm A] ne "NULL" ? [$cell findITerm A] : [$cell findITerm CLK]}]
    set net [$input getNet]
  }
  return ""
}
foreach inst $new_registers {
  set root [clock_root $inst]
  lassign [center $inst] x y
  set shortest ""
  dict for {chain members} $chains {
    if {[clock_root [lindex $members 0]] ne $root} continue
    if {$shortest eq "" || [llength $members] < [llength [dict get $chains $shortest]]} { set shortest $chain }
  }
  if {$shortest eq ""} { error "eco: no chain for [$inst getName] on $root" }
  set best ""
  set best_distance inf
  foreach flop [lrange [dict get $chains $shortest] 0 end-1] {
    lassign [center $flop] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} { set best $flop; set best_distance $distance }
  }
  set chain [dict get $chain_of $best]
  set members [dict get $chains $chain]
  set position [lsearch -exact $members $best]
  set follower [lindex $members [expr {$position + 1}]]
  set link [$follower findITerm SCD]
  set scan_net [$link getNet]
  $link disconnect
  [$inst findITerm SCD] connect $scan_net
  $link connect [[$inst findITerm Q] getNet]
  dict set chains $chain [linsert $members [expr {$position + 1}] $inst]
  dict set chain_of $inst $chain
  summary "scan: [$inst getName] joins chain $chain after [$best getName]"
}
set traced [trace_chains]
set report {}
dict for {chain members} $traced {
  set clock [expr {$chain == 7 ? "hclk" : "clk"}]
  lappend report [format "chain %d %-4s %5d flops, %s .. %s" $chain $clock [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}
set file [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $file [join $report "\n"]
close $file
summary "scan chains traced again:\n[join $report "\n"]"

# Timing on global routes of the changed nets, repair, and the new cells legalized again
global_route -end_incremental
estimate_parasitics -global_routing
timing_line "after the patch"
report_checks -path_delay max -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/eco_patch_worst.txt
# A metal-only round adds no buffer, so it only reports the slack.
if {!$metal_only} {
# Repair works on the new cells and the nets whose pins changed only: every other cell and net is held
# with dont_touch while it runs, so the release's own paths keep their sign-off timing.
proc hold_unchanged {on} {
  global before_pins before_cells block
  foreach net [$block getNets] {
    if {[$net isSpecial] || [string match spare_* [$net getName]]} continue
    set name [$net getName]
    set unchanged [expr {[dict exists $before_pins $name] && [dict get $before_pins $name] eq [net_pins $net]}]
    $net setDoNotTouch [expr {$on && ($unchanged || [dict exists $::tree_nets $name])}]
  }
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    $inst setDoNotTouch [expr {$on && [dict exists $before_cells [$inst getName]]}]
  }
}
# Repair also sees m_llr_ready 2.5 ns later than the constraints give, so that the pin keeps the margin that
# the ECO is for. The constraint's own line is read from the release's constraints and set back afterwards.
proc ready_delay {extra} {
  set file [open $::env(RESULTS_DIR)/5_route_release.sdc]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^set_input_delay ([0-9.]+) (.* -max .*\[get_ports \{m_llr_ready\}\])$} $line -> delay rest]} {
      eval set_input_delay [expr {$delay + $extra}] [string map {"-add_delay " ""} $rest]
    }
  }
  close $file
}
hold_unchanged 1
lock_unchanged
ready_delay 2.5
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.75
repair_timing -hold -hold_margin 0.1
ready_delay 0.0
hold_unchanged 0
unchanged_moved "by repair"
detailed_placement
unlock_unchanged
unchanged_moved "by placement after repair"
global_route -end_incremental
estimate_parasitics -global_routing
timing_line "after repair"

# The incremental route takes some release nets round the new logic: in round 10 one went from 97 to 318 um,
# and the sign-off found its slew at 1.08 ns against 0.75. With the routes now known, repair buffers each net
# that breaks a slew or load limit by more than the margin. The release's cells stay as they are, and only the
# clock, reset and scan_en branches that took new registers are held as well.
proc hold_release_cells {on} {
  global before_cells block
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    $inst setDoNotTouch [expr {$on && [dict exists $before_cells [$inst getName]]}]
  }
  foreach name [dict keys $::tree_nets] { [$block findNet $name] setDoNotTouch $on }
}
hold_release_cells 1
lock_unchanged
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
hold_release_cells 0
detailed_placement
unlock_unchanged
unchanged_moved "by repair of the routed nets"
global_route -end_incremental
estimate_parasitics -global_routing
timing_line "after repair of routes"
}

# What changed: nets whose pins changed lose their wires and are routed again
set changed_nets {}
set changed_cells {}
set resized 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net]} {
    lappend changed_nets $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name]} continue
  lassign [dict get $before_cells $name] master location
  if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} {
    incr resized
    lappend changed_cells "$name $master [[$inst getMaster] getName] $location [$inst getLocation]"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { lappend changed_nets $net }
    }
  }
}
set changed_nets [lsort -unique $changed_nets]
foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
summary "cells changed in size or place: $resized; nets to route: [llength $changed_nets]"
# RCD_ECO_STOP=global_route ends the round here, with the database saved, to judge it before detailed routing.
if {[info exists ::env(RCD_ECO_STOP)] && $::env(RCD_ECO_STOP) eq "global_route"} {
  orfs_write_db $::env(RESULTS_DIR)/5_eco_grt.odb
  close $summary
  exit
}
set file [open $::env(REPORTS_DIR)/eco_changed_cells.txt w]
puts $file [join $changed_cells "\n"]
close $file
set file [open $::env(REPORTS_DIR)/eco_rerouted_nets.txt w]
puts $file [join [lsort [lmap net $changed_nets { $net getName }]] "\n"]
close $file
set file [open $::env(REPORTS_DIR)/eco_removed_cells.txt w]
puts $file [join [lsort $removed_cells] "\n"]
close $file

# The sign-off's frozen check counts a removed cell as a placement change, so the removed cells are its
# exceptions, written for the level's configuration to include.
set file [open $::env(RCD_ECO_FROZEN) w]
puts $file "# Written by flow/eco.tcl: the cells that the ECO round removed, which drove only the replaced logic"
puts $file "\[frozen\]"
puts $file "except = \["
foreach name [lsort $removed_cells] {
  puts $file "  \"[string map {\\ \\\\ \" \\\"} $name]\","
}
puts $file "\]"
close $file

# Detailed route of those nets, then antennas until clean
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -bottom_routing_layer met1 \
  -top_routing_layer met4 -verbose 1]
# A metal-only round may add no cell. Where the router cures antennas on its own, the hook that
# RCD_METAL_ROUTE_TCL names gives the options that keep that cure to metal (::rcd_metal_route_options).
if {$metal_only && [info exists ::env(RCD_METAL_ROUTE_TCL)]} {
  source $::env(RCD_METAL_ROUTE_TCL)
  lappend route_args {*}$::rcd_metal_route_options
}
detailed_route {*}$route_args
# A metal-only round may not add diodes, so it only reports what is left.
for {set round 0} {!$metal_only && $round < 3 && [check_antennas]} {incr round} {
  lock_unchanged
  repair_antennas -ratio_margin 30
  unlock_unchanged
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
unchanged_moved "by antenna repair"
if {![design_is_routed]} { error "eco: the design has unrouted nets" }

# fill and supplies
if {!$metal_only} { filler_placement $::env(FILL_CELLS) }
global_connect
check_placement -verbose
extract_parasitics -ext_model_file $::env(RCX_RULES)
timing_line "routed, extracted"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
close $summary
