# Macro placement from the data flow: banks 0 and 1 on the south edge, bank 2 and the replica table on the north
# edge of the upper arm, the channel-estimate RAM at the west beside the ingest writer.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set notch_x [expr {$::env(RCD_NOTCH_X) - $::env(RCD_CORE_MARGIN)}]

set write_channel $::env(RCD_WRITE_CHANNEL)
set side_channel $::env(RCD_SIDE_CHANNEL)
set read_gap $::env(RCD_READ_GAP)
set ahb_slot $::env(RCD_AHB_SLOT)

# The router reaches the memories' top-edge pins cleanly when the top edge lies 0.8 to 1.5 um above a
# multiple of 6.9 um, so each row's height is snapped to that.
proc snapped_top {top direction} {
  set step 6.9
  set lift 1.0
  if {$direction eq "down"} {
    return [expr {floor(($top - $lift) / $step) * $step + $lift}]
  }
  return [expr {ceil(($top - $lift) / $step) * $step + $lift}]
}

proc macro_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "expected one macro matching $pattern, found [llength $found]" }
  return [lindex $found 0]
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# x snaps to the site grid away from the channel that the position was measured from
proc put {inst x y orientation {snap ceil}} {
  set x [expr "${snap}(\$x / 0.46) * 0.46"]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

set bank0_lo [macro_of *u_bank0_lo*]
set bank0_hi [macro_of *u_bank0_hi*]
set bank1_lo [macro_of *u_bank1_lo*]
set bank1_hi [macro_of *u_bank1_hi*]
set bank2_lo [macro_of *u_bank2_lo*]
set bank2_hi [macro_of *u_bank2_hi*]
set chest [macro_of *u_chest_ram*]
set replica [macro_of *u_replica_ram*]
lassign [size_of $bank0_lo] bank_w bank_h
lassign [size_of $chest] table_w table_h

# south row: write ports face the channel along the south edge, read ports face north
set south_top [snapped_top [expr {$core_ly + $write_channel + $bank_h}] up]
set south_y [expr {$south_top - $bank_h}]
set x [expr {$core_lx + $side_channel}]
put $bank0_lo $x $south_y R0
set x [expr {$x + $bank_w + $read_gap}]
put $bank0_hi $x $south_y MY
set x [expr {$x + $bank_w + $ahb_slot}]
put $bank1_lo $x $south_y R0
set x [expr {$x + $bank_w + $read_gap}]
put $bank1_hi $x $south_y MY
if {$x + $bank_w + $side_channel > $core_ux} { error "the south row does not fit the core width" }

# north row of the upper arm: mirrored about x, so read ports face south into the middle band
set north_top [snapped_top [expr {$core_uy - $write_channel}] down]
set north_y [expr {$north_top - $bank_h}]
set x [expr {$core_lx + $side_channel}]
put $bank2_lo $x $north_y MX
set x [expr {$x + $bank_w + $read_gap}]
put $bank2_hi $x $north_y R180
set bank2_end [expr {$x + $bank_w}]

set replica_top [snapped_top [expr {$core_uy - $write_channel}] down]
set replica_x [expr {$notch_x - $side_channel - $table_w}]
if {$replica_x < $bank2_end + $read_gap} { error "the replica-table RAM overlaps bank 2" }
put $replica $replica_x [expr {$replica_top - $table_h}] MX floor

# channel-estimate RAM at the west edge, halfway up the middle band
set chest_top [snapped_top [expr {($south_top + $north_y + $table_h) / 2.0}] up]
put $chest [expr {$core_lx + $side_channel}] [expr {$chest_top - $table_h}] R0

# Soft blockages keep global placement out of the channels, whose mouths otherwise overflow in global routing.
proc soft_blockage {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {$x2 - $x1 < 1.0 || $y2 - $y1 < 1.0} return
  set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
}

proc bounds {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
}

foreach {low high} [list $bank0_lo $bank0_hi $bank1_lo $bank1_hi $bank2_lo $bank2_hi] {
  lassign [bounds $low] llx lly lux luy
  lassign [bounds $high] hlx hly hux huy
  # read-address gap between the two halves of a bank
  soft_blockage $lux $lly $hlx $luy
  # write channel between the bank and the core edge
  if {$lly < ($core_ly + $core_uy) / 2} {
    soft_blockage $llx $core_ly $hux $lly
  } else {
    soft_blockage $llx $luy $hux $core_uy
  }
}
lassign [bounds $replica] rlx rly rux ruy
soft_blockage $rlx $ruy $rux $core_uy
soft_blockage $rux $rly $notch_x $ruy

# side channels along the west and east edges
foreach inst [list $bank0_lo $bank2_lo $chest] {
  lassign [bounds $inst] lx ly ux uy
  soft_blockage $core_lx $ly $lx $uy
}
lassign [bounds $bank1_hi] lx ly ux uy
soft_blockage $ux $ly $core_ux $uy
