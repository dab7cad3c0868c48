# Pins by interface: symbols on the west edge, LLRs and results on the notch's inner edges, the AHB, clocks,
# resets and test ports on the south edge in the slot between banks 0 and 1.
set block [ord::get_db_block]
set die_w $::env(RCD_DIE_W)
set notch_x $::env(RCD_NOTCH_X)
set notch_y $::env(RCD_NOTCH_Y)
set margin $::env(RCD_CORE_MARGIN)

proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched [lmap bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {![string match $pattern $name]} continue
      set name
    }]
    if {![llength $matched]} { error "no port matches $pattern" }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Pins on the notch's edges stand 1 um inside the die: the router takes the notch for an obstruction and
# marks a pin that touches it, or comes within its spacing, as a violation.
proc spread {names edge from to fixed inset} {
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0}]
  set index 0
  foreach name $names {
    set along [expr {$from + $index * $step}]
    if {$edge in {south north}} {
      set along [expr {round(($along - 0.23) / 0.46) * 0.46 + 0.23}]
      set across [expr {$edge eq "south" ? $fixed + 0.25 + $inset : $fixed - 0.25 - $inset}]
      place_pin -pin_name $name -layer met2 -location [list $along $across] -pin_size {0.14 0.5}
    } else {
      set along [expr {round(($along - 0.34) / 0.68) * 0.68 + 0.34}]
      set across [expr {$edge eq "west" ? $fixed + 0.5 + $inset : $fixed - 0.5 - $inset}]
      place_pin -pin_name $name -layer met3 -location [list $across $along] -pin_size {1.0 0.3}
    }
    incr index
  }
}

# symbol input, west edge, beside the ingest writer in the middle band
set names [ports_of {s_sym_valid s_sym_ready s_sym_first s_sym_last s_sym_data*}]
spread $names west 860 [expr {860 + 4.0 * [llength $names]}] 0 0

# LLR output, the notch's south inner edge, from the inner corner eastwards
set names [ports_of {m_llr_valid m_llr_ready m_llr_last m_llr_tag* m_llr_data*}]
spread $names north [expr {$notch_x + 60}] [expr {$notch_x + 60 + 4.0 * [llength $names]}] $notch_y 1.0

# decoder results, the notch's west inner edge, from the inner corner northwards
set names [ports_of {s_res_valid s_res_ready s_res_data*}]
spread $names east [expr {$notch_y + 60}] [expr {$notch_y + 60 + 4.0 * [llength $names]}] $notch_x 1.0

# south edge, in the slot between banks 0 and 1
set bank_w [expr {[[[ord::get_db] findMaster sky130_sram_2kbyte_1rw1r_32x512_8] getWidth] / double([$block getDbUnitsPerMicron])}]
set slot_lx [expr {$margin + $::env(RCD_SIDE_CHANNEL) + 2 * $bank_w + $::env(RCD_READ_GAP) + 10}]
set slot_ux [expr {$slot_lx + $::env(RCD_AHB_SLOT) - 20}]
set names [ports_of {ahb_hsel ahb_hready ahb_htrans* ahb_hwrite ahb_hsize* ahb_haddr* ahb_hwdata* ahb_hreadyout ahb_hresp ahb_hrdata*
  hclk hresetn clk rst_n test_mode scan_en scan_in* scan_out*}]
spread $names south $slot_lx $slot_ux 0 0
