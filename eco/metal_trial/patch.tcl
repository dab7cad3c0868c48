# Metal-only trial on the ECO 1 layout, written by hand (not generated): the register file's ID word reads
# 'RCD2' (32'h52434432) in place of 'RCD1' (32'h52434431), the change of rtl.patch beside this file. It is a
# trial of the ECO stage's metal-only mode and is not part of any release.
#
# The two bits that change are rdata[0] (1 to 0) and rdata[1] (0 to 1), and only when the ID word is read.
# The patch decodes that read from the register file's take term and the word address req_addr[11:2], and
# puts a multiplexer in front of each of the two register inputs, all with the spare groups' kinds
# (inv_2, nand2_2, nor2_2, mux2_2):
#
#   id_read = take & (req_addr[11:2] == 0)
#   rdata[0] D = id_read ? 0 : (the database's D)
#   rdata[1] D = id_read ? 1 : (the database's D)
#
# Nets of the database by name, from the ECO 1 layout's netlist: _04070_ is take (the and4b of req, armed,
# not ack, not replica_rd_en and no table step), _05506_ and _05546_ are the inputs of rdata[0] and rdata[1].
# The stage stops if a name is missing; make eco-metal-equivalence proves the result against the RTL change.

set eco_cells {
  {eco2_w23 sky130_fd_sc_hd__nor2_2 {A {reg {u_ahb.req_addr\[2\]}} B {reg {u_ahb.req_addr\[3\]}} Y w23}}
  {eco2_w45 sky130_fd_sc_hd__nor2_2 {A {reg {u_ahb.req_addr\[4\]}} B {reg {u_ahb.req_addr\[5\]}} Y w45}}
  {eco2_w67 sky130_fd_sc_hd__nor2_2 {A {reg {u_ahb.req_addr\[6\]}} B {reg {u_ahb.req_addr\[7\]}} Y w67}}
  {eco2_w89 sky130_fd_sc_hd__nor2_2 {A {reg {u_ahb.req_addr\[8\]}} B {reg {u_ahb.req_addr\[9\]}} Y w89}}
  {eco2_w1011 sky130_fd_sc_hd__nor2_2 {A {reg {u_ahb.req_addr\[10\]}} B {reg {u_ahb.req_addr\[11\]}} Y w1011}}
  {eco2_m0 sky130_fd_sc_hd__nand2_2 {A w23 B w45 Y m0}}
  {eco2_m1 sky130_fd_sc_hd__nand2_2 {A w67 B w89 Y m1}}
  {eco2_m2 sky130_fd_sc_hd__nand2_2 {A w1011 B {net {_04070_}} Y m2}}
  {eco2_low sky130_fd_sc_hd__nor2_2 {A m0 B m1 Y low8}}
  {eco2_low_n sky130_fd_sc_hd__inv_2 {A low8 Y low8_n}}
  {eco2_id sky130_fd_sc_hd__nor2_2 {A low8_n B m2 Y id_read}}
  {eco2_bit0 sky130_fd_sc_hd__mux2_2 {A0 {net {_05506_}} A1 {const {0}} S id_read X d0}}
  {eco2_bit1 sky130_fd_sc_hd__mux2_2 {A0 {net {_05546_}} A1 {const {1}} S id_read X d1}}
}

set eco_endpoints {
  {{reg {u_regfile.rdata\[0\]}} D d0}
  {{reg {u_regfile.rdata\[1\]}} D d1}
}

set eco_new_registers {}
set eco_removed_registers {}
