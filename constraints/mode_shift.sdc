# Scan shift mode
set ::rcd_mode shift
set ::rcd_clk_period 40.0
set ::rcd_hclk_period 40.0

# Test mode opens every clock gate and takes the resets straight from their ports, and the chains shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
