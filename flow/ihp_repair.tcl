# IHP reference netlist: the reset buffer trees and memory hold buffers that a layout would add
define_corners slow fast
foreach lib $::env(RCD_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(RCD_FAST_LIBS) { read_liberty -corner fast $lib }
foreach lef $::env(RCD_LEFS) { read_lef $lef }
read_verilog $::env(RCD_NETLIST)
link_design maelstrom_rcd

foreach file $::env(RCD_SDC) { source $file }

# The core reset leaves its synchronizer on one net of about 1,100 pins, and the memories need 0.33 to 0.38 ns
# of input hold at the fast corner that their driving flops do not give. Synthesis leaves both to a layout,
# which this level never gets, so they are repaired here with ideal wires.
repair_design
repair_timing -hold -hold_margin 0.05

write_verilog $::env(RCD_OUT)
