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
from = ["ahb_req", "core_ack", "core_up"]
reason = "request, acknowledge and update toggles of the AHB handshake, each through a two-flop synchronizer of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["ahb_req_addr", "ahb_req_write", "ahb_req_wdata", "core_rdata"]
reason = "address, direction and data are held until the other side's synchronized handshake takes them"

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
