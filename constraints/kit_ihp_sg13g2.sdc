# ihp-sg13g2 cells named by the constraints
set ::rcd_port_driver sg13g2_buf_2
set ::rcd_port_driver_pin X
set ::rcd_port_load 0.010
# the IHP memories have slow, typical and fast views
set ::rcd_typical_only_cells {}
