# Seeded faults for the placement checks, each of which must make them fail (make check-place-bad)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc first_macro {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { return $inst }
  }
  error "no macro to seed a fault on"
}

switch $::env(RCD_CHECK_FAULT) {
  unconstrained_output {
    # a new output port on a register's output net, with no delay on it
    foreach inst [$block getInsts] {
      set q [$inst findITerm Q]
      if {$q ne "NULL" && [$q getNet] ne "NULL"} break
    }
    set port [odb::dbBTerm_create [$q getNet] spare_out]
    $port setIoType OUTPUT
  }
  unmatched_constraint {
    set extra [file join $::env(REPORTS_DIR) unmatched.sdc]
    set file [open $extra w]
    puts $file "set_false_path -from \[get_ports s_sym_parity\]"
    close $file
    lappend sdc $extra
  }
  macro_overlap {
    set macros {}
    foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { lappend macros $inst } }
    lassign [[lindex $macros 0] getOrigin] x y
    [lindex $macros 1] setPlacementStatus PLACED
    [lindex $macros 1] setOrigin [expr {$x + 100 * $dbu}] $y
    [lindex $macros 1] setPlacementStatus FIRM
  }
  macro_in_notch {
    set macro [first_macro]
    $macro setPlacementStatus PLACED
    $macro setOrigin [expr {($::env(RCD_NOTCH_X) + 800) * $dbu}] [expr {($::env(RCD_NOTCH_Y) + 100) * $dbu}]
    $macro setPlacementStatus FIRM
  }
  macro_off_grid {
    set macro [first_macro]
    lassign [$macro getOrigin] x y
    $macro setPlacementStatus PLACED
    $macro setOrigin [expr {$x + 2}] $y
    $macro setPlacementStatus FIRM
  }
  open_supply_pin {
    [[first_macro] findITerm vccd1] disconnect
  }
  default { error "unknown fault $::env(RCD_CHECK_FAULT)" }
}
