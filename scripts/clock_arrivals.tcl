# Clock arrivals at one corner, for scripts/check_clocks.py
foreach lib $::env(RCD_LIBS) { read_liberty $lib }
read_db $::env(RCD_DB)
set ::clock_tree_built 1
foreach file $::env(RCD_SDC) { source $file }
set_propagated_clock [all_clocks]
source $::env(RCD_WIRE_RC)
if {[info exists ::env(RCD_ESTIMATE_TCL)]} {
  set ::env(RCD_ESTIMATE_RULES) $::env(RCD_RCX_RULES)
  source $::env(RCD_ESTIMATE_TCL)
}
switch $::env(RCD_PARASITICS) {
  extracted { extract_parasitics -ext_model_file $::env(RCD_RCX_RULES) }
  global_routing { estimate_parasitics -global_routing }
  default { estimate_parasitics -placement }
}

# rising-edge arrival, early and late, of each clock at a pin
proc arrivals {pin} {
  with_output_to_variable text { report_arrival -digits 4 $pin }
  set found {}
  foreach {all clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
    dict set found $clock [list $early $late]
  }
  return $found
}

proc is_macro {inst} { string match sky130_sram_* [get_property $inst ref_name] }

set out [open $::env(RCD_OUT) w]
set corner $::env(RCD_CORNER)
set clock_pin_of [dict create]
foreach pin [all_registers -clock_pins] {
  set inst [get_cells -of_objects $pin]
  set kind [expr {[is_macro $inst] ? "macro" : "register"}]
  if {$kind eq "register"} { dict set clock_pin_of [get_full_name $inst] $pin }
  dict for {clock times} [arrivals $pin] {
    puts $out [join [list sink $corner $clock $kind [get_full_name $pin] {*}$times] "\t"]
  }
}

# Read data launched from port N of a memory (doutN, clocked by clkN) and every register it reaches
foreach macro [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*" *] {
  foreach port {0 1} {
    set outputs [get_pins -quiet [get_full_name $macro]/dout${port}*]
    set clock_pin [get_pins -quiet [get_full_name $macro]/clk$port]
    if {![llength $outputs] || ![llength $clock_pin]} continue
    set launch [arrivals $clock_pin]
    set captures {}
    foreach end [get_fanout -from $outputs -endpoints_only] {
      set name [get_full_name [get_cells -of_objects $end]]
      if {[dict exists $clock_pin_of $name]} { dict set captures $name [dict get $clock_pin_of $name] }
    }
    dict for {name pin} $captures {
      dict for {clock times} [arrivals $pin] {
        if {![dict exists $launch $clock]} continue
        puts $out [join [list capture $corner $clock [get_full_name $clock_pin] [get_full_name $pin] \
          {*}[dict get $launch $clock] {*}$times] "\t"]
      }
    }
  }
}
close $out
