# Maelstrom-RCD reference netlist on IHP SG13G2: synthesis only, no layout, from the RTL of lp/rtl, as the sky130
# layout of release 2.2
include = "signoff/maelstrom_rcd_ihp.limits.toml"
design = "designs/maelstrom_rcd_ihp.json"

# The level is never laid out. Its final netlist is the synthesized one with the reset buffer trees and memory
# hold buffers added (flow/ihp_repair.tcl), read from an unplaced DEF (make build/lp/synth/ihp-sg13g2/maelstrom_rcd.def).
[files]
synth = "build/lp/synth/ihp-sg13g2/maelstrom_rcd.v"
def = "build/lp/synth/ihp-sg13g2/maelstrom_rcd.def"

[[mode]]
name = "func"
sdc = ["constraints/kit_ihp_sg13g2.sdc", "constraints/mode_func.sdc", "constraints/maelstrom_rcd.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kit_ihp_sg13g2.sdc", "constraints/mode_shift.sdc", "constraints/maelstrom_rcd.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The locked bench cannot place a short rst_n pulse inside a transfer. This bench sweeps such pulses across a
# register write (make lp-check-reset-pulse runs it alone on the sky130 RTL).
[[extra_bench]]
top = "rcd_reset_pulse_tb"
files = ["scripts/reset_pulse_tb.sv"]
plusargs = ["+sweep=pulses"]

# Scan chains are stitched only in the sky130 layout, so here the RTL's tied-low outputs stay and the scan
# inputs are not read.
[[allow]]
what = "constant_output"
names = ["scan_out"]
reason = "the RTL ties the scan outputs low until a layout stitches the chains, and this level has no layout"

[[allow]]
what = "unread_input"
names = ["scan_in", "scan_en"]
reason = "scan inputs are read only by the scan flops that a layout inserts, and this level has no layout"

# Inputs that the specification leaves unused
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "only 32-bit word transfers are supported, and NONSEQ and SEQ are treated alike"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no writable register is wider than 16 bits"

[[allow]]
what = "unread_input"
names = ["s_res_data[9]", "s_res_data[10]", "s_res_data[11]", "s_res_data[12]", "s_res_data[13]", "s_res_data[14]", "s_res_data[15]"]
reason = "bits 15 to 9 of a decoder result are reserved and ignored"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req", "u_regfile.ack", "u_regfile.core_up", "u_up_sync.q"]
reason = "request and acknowledge levels of the AHB handshake, the core's ready status, and the slave's view of that status back into the core, each through a two-flop synchronizer of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.req_addr", "u_ahb.req_write", "u_ahb.req_wdata", "u_regfile.rdata"]
reason = "address, direction and write data are held while the request is high, and the read data while the acknowledge is high; each side reads them only after its synchronized request or acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset asserts asynchronously and is released through the reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode takes the core reset straight from its pin, past the synchronizer"

[[crossing]]
scheme = "other"
from = ["hresetn"]
reason = "the fabric reset is timed as an AHB input on hclk and reaches only fabric registers and the fabric side of the synchronizers"
