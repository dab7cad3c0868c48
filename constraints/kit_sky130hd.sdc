# sky130hd cells named by the constraints
set ::rcd_port_driver sky130_fd_sc_hd__buf_2
set ::rcd_port_driver_pin X
set ::rcd_port_load 0.010
set ::rcd_typical_only_cells {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
