# Constraint, macro and supply checks of a loaded layout, each returning its faults

# Queries that match nothing are collected, so that a constraint naming a missing object is caught.
proc strict_queries {} {
  set ::unmatched_queries {}
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
    if {[info commands ::loose_$command] ne ""} continue
    rename ::$command ::loose_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set found [::loose_COMMAND {*}$args]
      if {![llength $found] && "-quiet" ni $args} { lappend ::unmatched_queries "COMMAND $args" }
      return $found
    }]
  }
}

proc loose_queries {} {
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
    if {[info commands ::loose_$command] eq ""} continue
    rename ::$command {}
    rename ::loose_$command ::$command
  }
}

# constraints of one mode: every query matches, and check_setup finds no gap
proc constraint_faults {mode files} {
  set faults {}
  strict_queries
  set read_fault [catch { foreach file $files { source $file } } message]
  loose_queries
  if {$read_fault} { lappend faults "$mode: reading the constraints stopped: $message" }
  foreach query $::unmatched_queries { lappend faults "$mode: matches nothing: $query" }

  with_output_to_variable gaps {
    check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -multiple_clock -no_clock \
      -generated_clocks
  }
  if {[string trim $gaps] ne ""} {
    set lines [split [string trim $gaps] "\n"]
    lappend faults "$mode: check_setup: [join [lrange $lines 0 5] { | }][expr {[llength $lines] > 6 ? { ...} : {}}]"
  }
  return $faults
}

proc micron {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# macros: placed and fixed, inside the core's L, clear of each other, on the manufacturing grid
proc macro_faults {} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set margin $::env(RCD_CORE_MARGIN)
  set right [expr {$::env(RCD_DIE_W) - $margin}]
  set top [expr {$::env(RCD_DIE_H) - $margin}]
  set notch_x [expr {$::env(RCD_NOTCH_X) - $margin}]
  set notch_y [expr {$::env(RCD_NOTCH_Y) - $margin}]

  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
      lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { micron $value }] x1 y1 x2 y2
    if {$x1 < $margin || $y1 < $margin || $x2 > $right || $y2 > $top} {
      lappend faults [format "macro %s at (%.3f %.3f %.3f %.3f) leaves the core" $name $x1 $y1 $x2 $y2]
    } elseif {$x2 > $notch_x && $y2 > $notch_y} {
      lappend faults [format "macro %s at (%.3f %.3f %.3f %.3f) reaches into the notch" $name $x1 $y1 $x2 $y2]
    }
    lassign [$inst getOrigin] origin_x origin_y
    if {$grid > 0 && ($origin_x % $grid || $origin_y % $grid)} {
      lappend faults [format "macro %s origin (%.4f %.4f) is off the %d nm grid" $name [micron $origin_x] [micron $origin_y] $grid]
    }
    foreach {other other_box} $boxes {
      lassign $other_box ox1 oy1 ox2 oy2
      if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} { lappend faults "macros $name and $other overlap" }
    }
    lappend boxes $name [list $x1 $y1 $x2 $y2]
  }
  if {[llength $boxes] != 16} { lappend faults "[expr {[llength $boxes] / 2}] macros, the floorplan has 8" }
  return $faults
}

# supplies: every supply pin on a net of its kind, and each net's shapes joined to its pins
proc supply_faults {} {
  set faults {}
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
      } elseif {[$net getSigType] ne $kind} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is a $kind pin on [$net getName]"
      }
      incr count
    }
  }
  if {[llength $faults] > 10} { set faults [concat [lrange $faults 0 9] [list "... [llength $faults] in all"]] }
  foreach net {VPWR VGND} {
    if {[catch { check_power_grid -net $net -error_file $::env(REPORTS_DIR)/grid_$net.rpt } message]} {
      lappend faults "$net: the grid check failed: $message"
    }
  }
  puts "checks: $count supply pins"
  return $faults
}

proc check_layout {faults} {
  foreach fault $faults { puts "FAIL: $fault" }
  if {[llength $faults]} { error "layout checks: [llength $faults] faults" }
  puts "layout checks: PASS"
}
