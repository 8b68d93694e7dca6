# Release 1.2: the batch-number ECO on the routed database of release 1.1
include = ["signoff/pagosa_acq.limits.toml", "signoff/pagosa_acq.sources.toml"]
name = "pagosa_acq-eco"
design = "build/$eco/design.json"
patience = 4

# clk and its divide-by-two, timed together with the phase window in the SDC
related_clocks = [["clk", "s_axil_aclk"]]

[vars]
# build folder of release 1.1, the ECO's start, and of the ECO
run = "pagosa_acq"
eco = "pagosa_acq_eco"

# The patched RTL's synthesis, and the database and layout after the ECO
[files]
synth = "build/$eco/1_synth.v"
odb = "build/$eco/6_final.odb"
gds = "build/$eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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

# What the ECO may change: the start is the routed database of release 1.1.
[frozen]
start = "build/$run/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "pagosa_acq_13272", "pagosa_acq_13273", "pagosa_acq_13274", "pagosa_acq_13275", "pagosa_acq_13276", "pagosa_acq_13277",
  "eco_clock_leaf_30",
  "u_report.tdata_q[42]$_DFFE_PN0P_", "u_report.tdata_q[43]$_DFFE_PN0P_", "u_report.tdata_q[44]$_DFFE_PN0P_",
  "u_report.tdata_q[45]$_DFFE_PN0P_", "u_report.tdata_q[46]$_DFFE_PN0P_", "u_report.tdata_q[47]$_DFFE_PN0P_",
]
reason = "pagosa_acq_13272 to pagosa_acq_13277 are the tie cells that drove m_axis_tdata[47:42] in release 1.1 and are removed, since the new beat-register flops drive those ports; u_report.tdata_q[47:42] are those flops, added as sinks of the clk tree, and eco_clock_leaf_30 is the leaf buffer that clocks them, hung on the parent net of clknet_leaf_74 because the leaves beside the report ports already clock 8 registers each"

# Bounds set from the estimate made before the first ECO run (runs/r13-eco.rst)
[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 250
