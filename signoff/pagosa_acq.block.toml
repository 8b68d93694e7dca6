# The block as both grades judge it: macros, inserted ports, crossings and allowed items
patience = 4

# clk and its divide-by-two, timed together with the phase window in the SDC
related_clocks = [["clk", "s_axil_aclk"]]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis; the RTL ties scan_out low"

# Resets, synchronized in every domain they reach
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_bank.sync_q_s1", "u_rst_core.sync_q_s1"]
modes = ["func"]
reason = "core reset port, asserted asynchronously, sampled by two-flop synchronizers in clk for the core and, ORed with the register reset, for the code banks' pin registers"

[[crossing]]
scheme = "reset"
from = ["s_axil_aresetn"]
to = ["u_rst_arbiter.sync_q_s1", "u_rst_bank.sync_q_s1", "u_rst_register.sync_q_s1"]
modes = ["func"]
reason = "register reset port, asserted asynchronously, sampled by two-flop synchronizers in s_axil_aclk for the register domain and in clk for the code arbiter and banks"

# Report beat fields that the interface specification fixes at zero
[[allow]]
what = "constant_output"
names = ["m_axis_tdata[38]", "m_axis_tdata[39]", "m_axis_tdata[51]", "m_axis_tdata[52]", "m_axis_tdata[53]", "m_axis_tdata[54]", "m_axis_tdata[55]", "m_axis_tdata[56]", "m_axis_tdata[57]", "m_axis_tdata[58]", "m_axis_tdata[59]", "m_axis_tdata[60]", "m_axis_tdata[61]", "m_axis_tdata[62]", "m_axis_tdata[63]", "s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "reserved report-beat bits and rank bits above the depth of 8 are zero by the interface specification; AXI4-Lite answers only OKAY (00) or SLVERR (10), so bit 0 of each response is zero"

# Byte offset within a word
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers and code words are 32-bit and decoded from address bits 12:2; the byte lanes come from s_axil_wstrb"
