# Maelstrom-RCD reference netlist on IHP SG13G2: synthesis only, no layout
include = "signoff/maelstrom_rcd_ihp.limits.toml"
design = "designs/maelstrom_rcd_ihp.json"

[files]
synth = "build/synth/ihp-sg13g2/maelstrom_rcd.v"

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

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req", "u_regfile.ack", "u_regfile.core_up"]
reason = "request and acknowledge levels of the AHB handshake and the core's ready status, each through a two-flop synchronizer of the receiving clock"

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
