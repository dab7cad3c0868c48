# Functional mode
set ::rcd_mode func
set ::rcd_clk_period 13.333
set ::rcd_hclk_period 20.0

# Scan is off and the clock gates and reset synchronizers work normally.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
