# Modes, port budgets, macros, crossings and allowances of both revisions

[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

# Ports that the limits leave to the flow: scan, clocks and resets in functional mode,
# and every port while the tester shifts
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 15

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# Control handshake between aclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_axil.request", "u_cdc.acknowledge_core"]
modes = ["func"]
reason = "request into clk and acknowledge into aclk, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_axil.request_write", "u_axil.request_addr", "u_axil.request_wdata", "u_axil.request_wstrb", "u_cdc.held_rdata"]
modes = ["func"]
reason = "held registers, read only while the synchronised request or acknowledge is high"

[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "each reset leaves through a reset synchroniser in every domain that it reaches; the core-reset flag on aclk follows the aclk copy of rst_n"

[[crossing]]
scheme = "other"
from = ["rst_n", "aresetn"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronisers, and the tester holds both resets inactive while it shifts"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted at floorplan and placement; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot"]
reason = "the AXI4-Lite protection bits are ignored"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register is a 32-bit word at a word address, so the byte offset within the word is ignored"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]",
         "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]",
         "s_axi_wstrb[1]", "s_axi_wstrb[3]"]
reason = "no writable register field lies in byte lanes 1 and 3"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, never EXOKAY or DECERR, so bit 0 of each response is 0"
