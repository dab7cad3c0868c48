# Layout flow: functional clocks with scan_en and test_mode left free, so that repair also covers the shift paths
set ::rcd_mode flow
set ::rcd_clk_period 13.333
set ::rcd_hclk_period 20.0
