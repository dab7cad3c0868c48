# Maelstrom-RCD on sky130hd, release 2.2: the low-power derivative on new base layers, laid out afresh from the
# RTL of lp/rtl by the release flow (flow/lp.mk, flow variant lp) and judged by release 1.2's locked bench
include = "signoff/maelstrom_rcd_lp.limits.toml"
design = "designs/maelstrom_rcd_lp.json"

[files]
synth = "build/lp/synth/sky130hd/maelstrom_rcd.v"
def = "build/flow/maelstrom_rcd_lp_final.def"
gds = "build/flow/results/sky130hd/maelstrom_rcd/lp/6_final.gds"

# Every cell may change with the base layers, but the block drops into the hub where release 1.2 stands, so its
# ports, pin shapes, pin order and outline are those of the 1.2 layout.
[frozen]
start = "build/flow/maelstrom_rcd_eco2_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a new base-layer release that drops into the hub in place of release 1.2, with the same ports, pins and outline"

[[mode]]
name = "func"
sdc = ["constraints/kit_sky130hd.sdc", "constraints/mode_func.sdc", "constraints/maelstrom_rcd.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kit_sky130hd.sdc", "constraints/mode_shift.sdc", "constraints/maelstrom_rcd.sdc"]

# The layout is made with run-time copies of the memories' views: input pins carry a gate area for antenna
# repair, and the Liberty lacks the 0.04 ns slew limit on address and mask pins. The memories have a typical
# view only, which stands for every corner under the 10% derate of the constraints.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130hd/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
gds = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds"
lib = { slow = "build/kit/sky130hd/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", typical = "build/kit/sky130hd/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", fast = "build/kit/sky130hd/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/sky130hd/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
gds = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds"
lib = { slow = "build/kit/sky130hd/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib", typical = "build/kit/sky130hd/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib", fast = "build/kit/sky130hd/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }

[[timing.macro_pin]]
name = ["u_store.*.u_macro/addr0*", "u_store.*.u_macro/addr1*", "u_store.*.u_macro/wmask0*"]
reason = "the kit's Liberty limits these pins to a 0.04 ns slew, which no cell meets and which lies at the edge of its own tables; the run-time copy drops it and the constraints' 0.75 ns maximum transition holds instead"

# The locked bench cannot place a short rst_n pulse inside a transfer. This bench sweeps such pulses across a
# register write (make lp-check-reset-pulse runs it alone).
[[extra_bench]]
top = "rcd_reset_pulse_tb"
files = ["scripts/reset_pulse_tb.sv"]
plusargs = ["+sweep=pulses"]

# Scan flops and chains are added in the layout flow. The RTL already has the scan ports, with the outputs tied low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin after the floorplan and stitches eight chains after global placement"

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

# Crossings between clk and hclk go through the AHB request and acknowledge handshake.
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req", "u_regfile.ack", "u_regfile.core_up", "u_up_sync.q"]
reason = "request and acknowledge levels of the AHB handshake, the core's ready status, and the slave's view of that status back into the core, each through a two-flop synchronizer of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.req_addr", "u_ahb.req_write", "u_ahb.req_wdata", "u_regfile.rdata"]
reason = "address, direction and write data are held while the request is high, and the read data while the acknowledge is high; each side reads them only after its synchronized request or acknowledge"

# rst_n is released through the core's reset synchronizer in functional mode only.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset asserts asynchronously and is released through the reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode takes the core reset straight from its pin, past the synchronizer, so that no scan flop drives a reset while shifting"

[[crossing]]
scheme = "other"
from = ["hresetn"]
reason = "the fabric reset is timed as an AHB input on hclk and reaches only fabric registers and the fabric side of the synchronizers"

[power]
mode = "func"
# The hub feeds both ends of every met5 strap: the west edge, the east edge and the notch's west edge.
# Written by scripts/feed_points.py from the placed layout. Release 2.2's grid comes from the same flow, so the
# list holds as long as flow/pdn.tcl and the outline (flow/config.mk) are unchanged: the 2.2 placed layout
# (build/flow/maelstrom_rcd_lp_placed.def) gives the same list. After a change to either, write it again from it.
sources.VGND = [["met5", 10.12, 24.48], ["met5", 3209.88, 24.48], ["met5", 10.12, 51.68], ["met5", 3209.88, 51.68], ["met5", 10.12, 78.88], ["met5", 3209.88, 78.88], ["met5", 10.12, 106.08], ["met5", 3209.88, 106.08], ["met5", 10.12, 133.28], ["met5", 3209.88, 133.28], ["met5", 10.12, 160.48], ["met5", 3209.88, 160.48], ["met5", 10.12, 187.68], ["met5", 3209.88, 187.68], ["met5", 10.12, 214.88], ["met5", 3209.88, 214.88], ["met5", 10.12, 242.08], ["met5", 3209.88, 242.08], ["met5", 10.12, 269.28], ["met5", 3209.88, 269.28], ["met5", 10.12, 296.48], ["met5", 3209.88, 296.48], ["met5", 10.12, 323.68], ["met5", 3209.88, 323.68], ["met5", 10.12, 350.88], ["met5", 3209.88, 350.88], ["met5", 10.12, 378.08], ["met5", 3209.88, 378.08], ["met5", 10.12, 405.28], ["met5", 3209.88, 405.28], ["met5", 10.12, 432.48], ["met5", 3209.88, 432.48], ["met5", 10.12, 459.68], ["met5", 3209.88, 459.68], ["met5", 10.12, 486.88], ["met5", 3209.88, 486.88], ["met5", 10.12, 514.08], ["met5", 3209.88, 514.08], ["met5", 10.12, 541.28], ["met5", 3209.88, 541.28], ["met5", 10.12, 568.48], ["met5", 3209.88, 568.48], ["met5", 10.12, 595.68], ["met5", 3209.88, 595.68], ["met5", 10.12, 622.88], ["met5", 3209.88, 622.88], ["met5", 10.12, 650.08], ["met5", 3209.88, 650.08], ["met5", 10.12, 677.28], ["met5", 3209.88, 677.28], ["met5", 10.12, 704.48], ["met5", 3209.88, 704.48], ["met5", 10.12, 731.68], ["met5", 3209.88, 731.68], ["met5", 10.12, 758.88], ["met5", 3209.88, 758.88], ["met5", 10.12, 786.08], ["met5", 3209.88, 786.08], ["met5", 10.12, 813.28], ["met5", 3209.88, 813.28], ["met5", 10.12, 840.48], ["met5", 3209.88, 840.48], ["met5", 10.12, 867.68], ["met5", 3209.88, 867.68], ["met5", 10.12, 894.88], ["met5", 3209.88, 894.88], ["met5", 10.12, 922.08], ["met5", 3209.88, 922.08], ["met5", 10.12, 949.28], ["met5", 3209.88, 949.28], ["met5", 10.12, 976.48], ["met5", 3209.88, 976.48], ["met5", 10.12, 1003.68], ["met5", 3209.88, 1003.68], ["met5", 10.12, 1030.88], ["met5", 3209.88, 1030.88], ["met5", 10.12, 1058.08], ["met5", 3209.88, 1058.08], ["met5", 10.12, 1085.28], ["met5", 3209.88, 1085.28], ["met5", 10.12, 1112.48], ["met5", 3209.88, 1112.48], ["met5", 10.12, 1139.68], ["met5", 3209.88, 1139.68], ["met5", 10.12, 1166.88], ["met5", 3209.88, 1166.88], ["met5", 10.12, 1194.08], ["met5", 3209.88, 1194.08], ["met5", 10.12, 1221.28], ["met5", 3209.88, 1221.28], ["met5", 10.12, 1248.48], ["met5", 3209.88, 1248.48], ["met5", 10.12, 1275.68], ["met5", 3209.88, 1275.68], ["met5", 10.12, 1302.88], ["met5", 3209.88, 1302.88], ["met5", 10.12, 1330.08], ["met5", 3209.88, 1330.08], ["met5", 10.12, 1357.28], ["met5", 3209.88, 1357.28], ["met5", 10.12, 1384.48], ["met5", 3209.88, 1384.48], ["met5", 10.12, 1411.68], ["met5", 2145.40, 1411.68], ["met5", 10.12, 1438.88], ["met5", 2145.40, 1438.88], ["met5", 10.12, 1466.08], ["met5", 2145.40, 1466.08], ["met5", 10.12, 1493.28], ["met5", 2145.40, 1493.28], ["met5", 10.12, 1520.48], ["met5", 2145.40, 1520.48], ["met5", 10.12, 1547.68], ["met5", 2145.40, 1547.68], ["met5", 10.12, 1574.88], ["met5", 2145.40, 1574.88], ["met5", 10.12, 1602.08], ["met5", 2145.40, 1602.08], ["met5", 10.12, 1629.28], ["met5", 2145.40, 1629.28], ["met5", 10.12, 1656.48], ["met5", 2145.40, 1656.48], ["met5", 10.12, 1683.68], ["met5", 2145.40, 1683.68], ["met5", 10.12, 1710.88], ["met5", 2145.40, 1710.88], ["met5", 10.12, 1738.08], ["met5", 2145.40, 1738.08], ["met5", 10.12, 1765.28], ["met5", 2145.40, 1765.28], ["met5", 10.12, 1792.48], ["met5", 2145.40, 1792.48], ["met5", 10.12, 1819.68], ["met5", 2145.40, 1819.68], ["met5", 10.12, 1846.88], ["met5", 2145.40, 1846.88], ["met5", 10.12, 1874.08], ["met5", 2145.40, 1874.08], ["met5", 10.12, 1901.28], ["met5", 2145.40, 1901.28], ["met5", 10.12, 1928.48], ["met5", 2145.40, 1928.48], ["met5", 10.12, 1955.68], ["met5", 2145.40, 1955.68], ["met5", 10.12, 1982.88], ["met5", 2145.40, 1982.88], ["met5", 10.12, 2010.08], ["met5", 2145.40, 2010.08], ["met5", 10.12, 2037.28], ["met5", 2145.40, 2037.28], ["met5", 10.12, 2064.48], ["met5", 2145.40, 2064.48]]
sources.VPWR = [["met5", 10.12, 38.08], ["met5", 3209.88, 38.08], ["met5", 10.12, 65.28], ["met5", 3209.88, 65.28], ["met5", 10.12, 92.48], ["met5", 3209.88, 92.48], ["met5", 10.12, 119.68], ["met5", 3209.88, 119.68], ["met5", 10.12, 146.88], ["met5", 3209.88, 146.88], ["met5", 10.12, 174.08], ["met5", 3209.88, 174.08], ["met5", 10.12, 201.28], ["met5", 3209.88, 201.28], ["met5", 10.12, 228.48], ["met5", 3209.88, 228.48], ["met5", 10.12, 255.68], ["met5", 3209.88, 255.68], ["met5", 10.12, 282.88], ["met5", 3209.88, 282.88], ["met5", 10.12, 310.08], ["met5", 3209.88, 310.08], ["met5", 10.12, 337.28], ["met5", 3209.88, 337.28], ["met5", 10.12, 364.48], ["met5", 3209.88, 364.48], ["met5", 10.12, 391.68], ["met5", 3209.88, 391.68], ["met5", 10.12, 418.88], ["met5", 3209.88, 418.88], ["met5", 10.12, 446.08], ["met5", 3209.88, 446.08], ["met5", 10.12, 473.28], ["met5", 3209.88, 473.28], ["met5", 10.12, 500.48], ["met5", 3209.88, 500.48], ["met5", 10.12, 527.68], ["met5", 3209.88, 527.68], ["met5", 10.12, 554.88], ["met5", 3209.88, 554.88], ["met5", 10.12, 582.08], ["met5", 3209.88, 582.08], ["met5", 10.12, 609.28], ["met5", 3209.88, 609.28], ["met5", 10.12, 636.48], ["met5", 3209.88, 636.48], ["met5", 10.12, 663.68], ["met5", 3209.88, 663.68], ["met5", 10.12, 690.88], ["met5", 3209.88, 690.88], ["met5", 10.12, 718.08], ["met5", 3209.88, 718.08], ["met5", 10.12, 745.28], ["met5", 3209.88, 745.28], ["met5", 10.12, 772.48], ["met5", 3209.88, 772.48], ["met5", 10.12, 799.68], ["met5", 3209.88, 799.68], ["met5", 10.12, 826.88], ["met5", 3209.88, 826.88], ["met5", 10.12, 854.08], ["met5", 3209.88, 854.08], ["met5", 10.12, 881.28], ["met5", 3209.88, 881.28], ["met5", 10.12, 908.48], ["met5", 3209.88, 908.48], ["met5", 10.12, 935.68], ["met5", 3209.88, 935.68], ["met5", 10.12, 962.88], ["met5", 3209.88, 962.88], ["met5", 10.12, 990.08], ["met5", 3209.88, 990.08], ["met5", 10.12, 1017.28], ["met5", 3209.88, 1017.28], ["met5", 10.12, 1044.48], ["met5", 3209.88, 1044.48], ["met5", 10.12, 1071.68], ["met5", 3209.88, 1071.68], ["met5", 10.12, 1098.88], ["met5", 3209.88, 1098.88], ["met5", 10.12, 1126.08], ["met5", 3209.88, 1126.08], ["met5", 10.12, 1153.28], ["met5", 3209.88, 1153.28], ["met5", 10.12, 1180.48], ["met5", 3209.88, 1180.48], ["met5", 10.12, 1207.68], ["met5", 3209.88, 1207.68], ["met5", 10.12, 1234.88], ["met5", 3209.88, 1234.88], ["met5", 10.12, 1262.08], ["met5", 3209.88, 1262.08], ["met5", 10.12, 1289.28], ["met5", 3209.88, 1289.28], ["met5", 10.12, 1316.48], ["met5", 3209.88, 1316.48], ["met5", 10.12, 1343.68], ["met5", 3209.88, 1343.68], ["met5", 10.12, 1370.88], ["met5", 3209.88, 1370.88], ["met5", 10.12, 1398.08], ["met5", 2145.40, 1398.08], ["met5", 10.12, 1425.28], ["met5", 2145.40, 1425.28], ["met5", 10.12, 1452.48], ["met5", 2145.40, 1452.48], ["met5", 10.12, 1479.68], ["met5", 2145.40, 1479.68], ["met5", 10.12, 1506.88], ["met5", 2145.40, 1506.88], ["met5", 10.12, 1534.08], ["met5", 2145.40, 1534.08], ["met5", 10.12, 1561.28], ["met5", 2145.40, 1561.28], ["met5", 10.12, 1588.48], ["met5", 2145.40, 1588.48], ["met5", 10.12, 1615.68], ["met5", 2145.40, 1615.68], ["met5", 10.12, 1642.88], ["met5", 2145.40, 1642.88], ["met5", 10.12, 1670.08], ["met5", 2145.40, 1670.08], ["met5", 10.12, 1697.28], ["met5", 2145.40, 1697.28], ["met5", 10.12, 1724.48], ["met5", 2145.40, 1724.48], ["met5", 10.12, 1751.68], ["met5", 2145.40, 1751.68], ["met5", 10.12, 1778.88], ["met5", 2145.40, 1778.88], ["met5", 10.12, 1806.08], ["met5", 2145.40, 1806.08], ["met5", 10.12, 1833.28], ["met5", 2145.40, 1833.28], ["met5", 10.12, 1860.48], ["met5", 2145.40, 1860.48], ["met5", 10.12, 1887.68], ["met5", 2145.40, 1887.68], ["met5", 10.12, 1914.88], ["met5", 2145.40, 1914.88], ["met5", 10.12, 1942.08], ["met5", 2145.40, 1942.08], ["met5", 10.12, 1969.28], ["met5", 2145.40, 1969.28], ["met5", 10.12, 1996.48], ["met5", 2145.40, 1996.48], ["met5", 10.12, 2023.68], ["met5", 2145.40, 2023.68], ["met5", 10.12, 2050.88], ["met5", 2145.40, 2050.88], ["met5", 10.12, 2078.08], ["met5", 2145.40, 2078.08]]
