include = "signoff/pagosa_acq.limits.toml"
design = "design.json"
patience = 4

# clk and its divide-by-two, timed together with the phase window in the SDC
related_clocks = [["clk", "s_axil_aclk"]]

[files]
synth = "build/pagosa_acq/1_synth.v"
odb = "build/pagosa_acq/6_final.odb"
gds = "build/pagosa_acq/6_final.gds"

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
