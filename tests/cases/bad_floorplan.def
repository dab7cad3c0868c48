# Deliberately bad floorplan for the floorplan check: a south-row macro reading south, a 12 um channel
# between the halves of bank 0, a cell inside a halo, a symbol pin on the east edge, and one chain mixing
# clk and hclk flops.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN maelstrom_rcd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 2000000 ) ( 2147000 2000000 ) ( 2147000 1333000 ) ( 3220000 1333000 ) ( 3220000 0 ) ;
COMPONENTS 5 ;
    - u_store.u_bank0_lo.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 50140 60560 ) FS ;
    - u_store.u_bank0_hi.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 745000 60560 ) FN ;
    - u_in_halo sky130_fd_sc_hd__inv_1 + PLACED ( 740000 300000 ) N ;
    - core_flop sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 1600000 700000 ) N ;
    - fabric_flop sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 1610000 700000 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -250 ) ( 70 250 ) + FIXED ( 1500230 250 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -250 ) ( 70 250 ) + FIXED ( 1502530 250 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -250 ) ( 70 250 ) + FIXED ( 1504830 250 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -250 ) ( 70 250 ) + FIXED ( 1507130 250 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -250 ) ( 70 250 ) + FIXED ( 1509430 250 ) N ;
    - s_sym_valid + NET s_sym_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) + FIXED ( 3219500 800340 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( core_flop CLK ) + USE SIGNAL ;
    - hclk ( PIN hclk ) ( fabric_flop CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( core_flop SCD ) + USE SIGNAL ;
    - core_q ( core_flop Q ) ( fabric_flop SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( fabric_flop Q ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( core_flop SCE ) ( fabric_flop SCE ) + USE SIGNAL ;
END NETS
END DESIGN
