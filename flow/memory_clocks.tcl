# Memory read clocks brought level with their capture registers
set ::memory_clock_allowance -0.1
set ::memory_clock_buffer sky130_fd_sc_hd__clkbuf_2
set ::memory_clock_most_buffers 4

proc rising_arrival {pin} {
  with_output_to_variable text { report_arrival -scene $::memory_clock_scene -digits 4 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "no clk arrival at [get_full_name $pin]" }
  expr {($early + $late) / 2}
}

proc capture_clock_pins {outputs} {
  set found {}
  foreach end [get_fanout -from $outputs -endpoints_only] {
    set inst [get_cells -of_objects $end]
    foreach pin [get_pins -of_objects $inst -filter "is_clock"] { lappend found $pin }
  }
  return [lsort -unique $found]
}

# The tree builder clocks the memories early, while the read data holds for well under a nanosecond after the
# rising edge (design review row S3). Each read clock pin that leads the mean of its capture registers gets clock
# buffers in front of it, one at a time, until it trails them by 0.1 ns or the count runs out. We aim behind the
# registers because the routed extraction shows the memories up to 0.2 ns earlier than the estimate here.
set ::memory_clock_scene [lindex [lmap scene [sta::scenes] { $scene name }] 0]
set inserted 0
foreach macro [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*" *] {
  foreach port {0 1} {
    set clock_pin [get_pins -quiet [get_full_name $macro]/clk$port]
    set outputs [get_pins -quiet [get_full_name $macro]/dout${port}*]
    if {![llength $clock_pin] || ![llength $outputs]} continue
    set captures [capture_clock_pins $outputs]
    if {![llength $captures]} continue

    for {set count 0} {$count <= $::memory_clock_most_buffers} {incr count} {
      estimate_parasitics -placement
      set target [expr {[tcl::mathop::+ {*}[lmap pin $captures { rising_arrival $pin }]] / [llength $captures]}]
      set lead [expr {$target - [rising_arrival $clock_pin]}]
      puts [format "memory clock: %s leads %d capture registers by %.3f ns" [get_full_name $clock_pin] [llength $captures] $lead]
      if {$lead <= $::memory_clock_allowance || $count == $::memory_clock_most_buffers} break
      set name [string map {. _ / _} [get_full_name $clock_pin]]
      set buffer [insert_buffer -buffer_cell $::memory_clock_buffer -load_pins $clock_pin \
        -buffer_name ${name}_delay$count -net_name ${name}_delay$count]
      set_dont_touch $buffer
      incr inserted
    }
  }
}
puts "memory clock: $inserted buffers inserted"
