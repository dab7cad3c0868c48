# Maelstrom-RCD constraints, read after a kit file and a mode file

# clocks
create_clock -name clk -period $::rcd_clk_period [get_ports clk]
create_clock -name hclk -period $::rcd_hclk_period [get_ports hclk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
foreach cell $::rcd_typical_only_cells {
  # These memories have only a typical view, so they get twice the derate of the cells.
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$cell]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$cell]
}

# drivers and loads
set_driving_cell -lib_cell $::rcd_port_driver -pin $::rcd_port_driver_pin [all_inputs]
set_load $::rcd_port_load [all_outputs]

# The memories' own 0.04 ns limit on address and mask pins is taken out of their run-time Liberty, and this bound holds instead.
set_max_transition 0.75 [current_design]

# port budgets
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set fabric_clock [at_mean_arrival hclk]

if {$::rcd_mode eq "shift"} {
  set sym_budget [expr {0.4 * $::rcd_clk_period}]
  set llr_budget $sym_budget
  set res_budget $sym_budget
  set ahb_budget [expr {0.4 * $::rcd_hclk_period}]
} else {
  set sym_budget 5.3
  set llr_budget 6.0
  set res_budget 6.0
  set ahb_budget 9.0
}
set core_test_budget [expr {0.4 * $::rcd_clk_period}]
set fabric_test_budget [expr {0.4 * $::rcd_hclk_period}]

# symbol input, on clk
set sym_inputs [get_ports {s_sym_valid s_sym_data[*] s_sym_first s_sym_last}]
set_input_delay {*}$core_clock -max $sym_budget $sym_inputs
set_input_delay {*}$core_clock -min 0.0 $sym_inputs
set_output_delay {*}$core_clock -max $sym_budget [get_ports s_sym_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports s_sym_ready]

# LLR output to the turbo decoder, on clk
set llr_outputs [get_ports {m_llr_valid m_llr_data[*] m_llr_last m_llr_tag[*]}]
set_output_delay {*}$core_clock -max $llr_budget $llr_outputs
set_output_delay {*}$core_clock -min 0.0 $llr_outputs
set_input_delay {*}$core_clock -max $llr_budget [get_ports m_llr_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports m_llr_ready]

# decoder results back in, on clk
set res_inputs [get_ports {s_res_valid s_res_data[*]}]
set_input_delay {*}$core_clock -max $res_budget $res_inputs
set_input_delay {*}$core_clock -min 0.0 $res_inputs
set_output_delay {*}$core_clock -max $res_budget [get_ports s_res_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports s_res_ready]

# AHB slave and its reset, on hclk
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$fabric_clock -max $ahb_budget $ahb_inputs
set_input_delay {*}$fabric_clock -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_clock -max $ahb_budget $ahb_outputs
set_output_delay {*}$fabric_clock -min 0.0 $ahb_outputs

# test ports: chains 0 to 6 and the enables on clk, chain 7 on hclk
set core_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max $core_test_budget $core_test_inputs
set_input_delay {*}$core_clock -min 0.0 $core_test_inputs
set_output_delay {*}$core_clock -max $core_test_budget $core_test_outputs
set_output_delay {*}$core_clock -min 0.0 $core_test_outputs
set_input_delay {*}$fabric_clock -max $fabric_test_budget [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_clock -max $fabric_test_budget [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_clock -min 0.0 [get_ports {scan_out[7]}]

# core reset
if {$::rcd_mode eq "shift"} {
  set_input_delay {*}$core_clock -max $core_test_budget [get_ports rst_n]
  set_input_delay {*}$core_clock -min 0.0 [get_ports rst_n]
} else {
  set_input_delay {*}$core_clock 0.0 [get_ports rst_n]
  # rst_n is asynchronous and only reaches the reset synchronizer, so it gets a bound of one core period.
  set_max_delay -ignore_clock_latency $::rcd_clk_period -from [get_ports rst_n]
  if {$::rcd_mode eq "func"} {
    # No removal check in func. The layout flow keeps it, so that hold repair also covers rst_n's removal in
    # shift, where test mode takes the reset straight from the pin.
    set_false_path -hold -from [get_ports rst_n]
  }
}

# clock domain crossings
# clk and hclk are asynchronous and meet only at the handshake synchronizers. Each crossing is bounded to one core
# period without the trees, and its hold check is dropped.
set_max_delay -ignore_clock_latency $::rcd_clk_period -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency $::rcd_clk_period -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
