# Pagosa-ACQ flow settings, by stage

# Design and kit
set design pagosa_acq
set thread_count 8
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set stdcell_lef $platform_dir/lef/sg13g2_stdcell.lef
set stdcell_lib(slow) $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set stdcell_lib(fast) $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set stdcell_lib(typ) $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set sram_corner(slow) slow_1p08V_125C
set sram_corner(fast) fast_1p32V_m55C
set sram_corner(typ) typ_1p20V_25C
set corner_cap_scale {slow 1.12 fast 0.88 typ 1.0}
set sram_masters {
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
}

# Constraints, read by every stage
# One database serves both speed grades, so the flow times the core clock at the 135 MHz
# grade's period, which the SDC takes from CLK_PERIOD_NS.
set flow_sdc constraints/func.sdc
set flow_clk_period_ns 7.407

# Synthesis
set clock_period_ps 7407
# Multipliers are Booth-encoded and sums of products go through carry-save trees. The
# default array multipliers and adder chains left 40 to 46 cells in the FFT's twiddle
# stages and the code multiply, which missed 7.407 ns by up to 0.47 ns (run r19).
set synth_coarse_options {-booth -arith_tree}
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
# ABC takes the delay cells for buffers. They stay free for hold repair.
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0

# Floorplan: outline
# The outline is sized on the scanned netlist with ties, before any repair, and is
# fixed once frozen_core is set to the core's {width height} in microns. The margin
# between core and die is on the cells' grid in both directions.
set core_utilization 0.56
set core_aspect 1.5
set frozen_core {1821.60 1213.38}
set core_margin {4.8 3.78}
set site CoreSite

# Floorplan: macros
# Each plan name is found in the macro's instance path. Rows are filled in this
# order from the corner they start at, one channel apart.
set macro_plan {
  u_ibuf  {RM_IHPSG13_2P_512x32_c2_bm_bist west  R90}
  u_dl128 {RM_IHPSG13_2P_256x32_c2_bm_bist south MX}
  u_dl64  {RM_IHPSG13_2P_256x32_c2_bm_bist south MX}
  u_code0 {RM_IHPSG13_1P_512x32_c2_bm_bist north R0}
  u_sbuf  {RM_IHPSG13_2P_512x32_c2_bm_bist north R0}
  u_code1 {RM_IHPSG13_1P_512x32_c2_bm_bist north R0}
  u_plane {RM_IHPSG13_1P_256x32_c2_bm_bist east  R270}
}
set macro_halo 40.0
set macro_channel 40.0
# No signal crosses the north row, so its channels are only as wide as the halos need
# to overlap. The 40 um that they give back widen the north-east corridor.
set north_channel 20.0
# Constant macro pins share a tie cell, up to the kit's fanout limit of pins of one
# value within macro_tie_span along the edge.
set macro_tie_loads 8
set macro_tie_span 40.0
# u_plane sits three channels above the south row, which leaves the fold logic a
# wide corridor round the south-east corner.
set plane_lift 120.0
set mouth_depth 40.0

# Floorplan: pins
set pin_margin 15.0
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set stream_pins {s_axis_*}
set report_pins {m_axis_*}
set register_pins {s_axil_*}
set clock_reset_pins {clk rst_n s_axil_aclk s_axil_aresetn}
set scan_pins {scan_en test_mode scan_in* scan_out*}

# Floorplan: tracks, on the cells' grid
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42

# Power grid
set rail_width 0.44
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set macro_strap_width 2.0
set macro_strap_pitch 14.0
set macro_strap_offset 4.0

# Placement
set min_signal_layer Metal2
set max_signal_layer Metal5
set place_density 0.60
set slew_margin 20
set cap_margin 20
set setup_margin 0.0
set max_buffer_percent 20

# Spare cells
# One group a tile of the grid, placed within spare_shift of the tile's centre and
# spare_keepout clear of blockages, macros and other groups, and one beside the logic
# at each port in spare_anchors. m_axis_tready feeds the tightest input path, which a
# tap from 140 um away would break (design review, finding P1).
set spare_pitch {205.6 205.4}
set spare_shift 100.0
set spare_keepout 2.0
set spare_reach 210.0
set spare_flop_reach 300.0
set spare_anchors {m_axis_tready}
set spare_aclk_registers 8
set spare_tie_loads 7
set spare_flop sg13g2_sdfrbpq_1
set spare_group {
  nand2_0 sg13g2_nand2_1
  nand2_1 sg13g2_nand2_1
  nor2_0  sg13g2_nor2_1
  nor2_1  sg13g2_nor2_1
  inv_0   sg13g2_inv_1
  inv_1   sg13g2_inv_1
  and2    sg13g2_and2_1
  or2     sg13g2_or2_1
  xor2    sg13g2_xor2_1
  mux2    sg13g2_mux2_1
  a21oi   sg13g2_a21oi_1
  o21ai   sg13g2_o21ai_1
  buf     sg13g2_buf_4
  delay   sg13g2_dlygate4sd3_1
  tielo_0 sg13g2_tielo
  tielo_1 sg13g2_tielo
  tiehi_0 sg13g2_tiehi
  tiehi_1 sg13g2_tiehi
}

# Scan
set scan_chains 12
set scan_chains_axil 1
set scan_band 20.0
set scan_max_length 500
set synchronizer_pattern *sync*

# Clock tree
set clock_gate_cell sg13g2_slgcp_1
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_leaf_reach 150
set cts_branch_copy_buffer sg13g2_buf_2
set cts_buffer_distance 200
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_16
set cts_trunk_distance 250
set cts_balance_buffer sg13g2_buf_2
set cts_balance_step 0.06
set hold_margin 0.1
# Input ports with less setup slack than this (ns) get no hold buffer on their own nets here
set hold_guard_setup_slack 0.8

# Routing
set routing_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_margin 30
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set droute_iterations 64
# ECO on the routed block
# Parasitics come from the kit's OpenRCX rules, with the capacitance of each corner
# scaled by corner_cap_scale, unless ECO_PARASITICS names a folder of a sign-off run.
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
# A register's clock pin whose slew at the slow corner is over this figure would get a
# buffer of its own beside it. The clock tree now meets it as built, so the rule stays
# as a check that should find nothing.
set eco_clock_pin_slew 0.180
set eco_clock_buffer sg13g2_buf_4
# The kit's fanout limit, from its Liberty models
set eco_fanout_limit 8
# Slew limits in ns, the SDC's for cell pins and the SRAM models' at the slow corner,
# and the margin in percent within which the ECO sizes up a buffer or inverter
set eco_pin_slew 1.0
set eco_macro_pin_slew 0.5952
set eco_slew_margin 10
# ECO margins
# With the SDC read again after the parasitics, and the port budgets counted from the
# register that sign-off takes at the slow corner, the flow's timing equalled sign-off's
# at the slow corner to the picosecond in both modes, on r07 and on r10, and read hold
# 5 and 4 ps worse at the fast one (runs/r07-correlation.txt, runs/r10-correlation.txt).
# So the margins need not cover a gap in the timing, only what the ECO's own rerouting
# moves: on r10 its hold went from the 0.03 ns target to 0.015 ns.
set eco_setup_margin 0.05
set eco_hold_margin 0.03
