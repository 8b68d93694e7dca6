# Pagosa-ACQ functional mode

# Speed grade
# The core period is 8.333 ns (120 MHz) unless the Tcl or environment variable
# CLK_PERIOD_NS gives another: the 135 MHz grade sets 7.407. The divided clock, the
# reset bounds and the budgets given as 40% of a period follow it; the stream and
# register budgets are the neighbours' own delays in ns and do not.
if {[info exists ::CLK_PERIOD_NS]} {
  set clk_period $::CLK_PERIOD_NS
} elseif {[info exists ::env(CLK_PERIOD_NS)]} {
  set clk_period $::env(CLK_PERIOD_NS)
} else {
  set clk_period 8.333
}
set aclk_period [expr {2.0 * $clk_period}]
# 40% of a period, rounded up to the picosecond
proc forty_percent {period} { return [expr {ceil(400.0 * $period - 1e-6) / 1000.0}] }

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]

# s_axil_aclk is clk divided by two in the chip's clock unit. Its period is exactly twice
# clk's, so the edges line up, and it reaches the pins 0 to 1.0 ns after its clk edge.
# The window is one delay of the clock unit, common to every s_axil_aclk register here
# and to the chip's AXI4-Lite master. It is set as a source latency at its middle, and
# its half width is added to the uncertainty between the two clocks, for setup and hold
# in both directions, which times every crossing as the window's early and late ends
# would. An early and a late source latency instead would give every path from
# s_axil_aclk to s_axil_aclk the whole 1.0 ns as skew, the AXI4-Lite port paths among
# them, since the timer removes common pessimism only inside the tree.
create_clock -name s_axil_aclk -period $aclk_period [get_ports s_axil_aclk]
set_clock_latency -source 0.5 [get_clocks s_axil_aclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
foreach {from to} {clk s_axil_aclk s_axil_aclk clk} {
  set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -setup 0.75
  set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -hold 0.55
}

# Test pins
# Scan and the reset bypass are off in functional mode.
set_case_analysis 0 [get_ports test_mode]
if {!([info exists ::scan_pins_free] && $::scan_pins_free)} {
  # The flow leaves scan_en free instead, so that shift paths get hold repair.
  set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] environment.tcl]
source /opt/signoff/sdc.tcl

# With both corners loaded at once, the flow takes the register that sign-off takes at
# the slow corner alone, so that setup is repaired against sign-off's port budgets.
if {[info commands ::flow_at_mean_arrival] ne ""} {
  proc at_mean_arrival {clock} { return [::flow_at_mean_arrival $clock] }
}

# Snapshot stream (clk)
set outside [at_mean_arrival clk]
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$outside -max 3.3 $stream_inputs
set_input_delay {*}$outside -min 0.0 $stream_inputs
set_output_delay {*}$outside -max 3.3 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0.0 [get_ports s_axis_tready]

# Report stream (clk)
set report_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$outside -max 4.2 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$outside -max 4.2 $report_outputs
set_output_delay {*}$outside -min 0.0 $report_outputs

# Test and reset pins (clk), 40% of the period (3.334 ns at 120 MHz, 2.963 ns at 135 MHz)
# scan_in[11] and scan_out[11] belong to the s_axil_aclk chain.
set core_inputs [get_ports {rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
  scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$outside -max [forty_percent $clk_period] $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max [forty_percent $clk_period] $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# Register interface (s_axil_aclk)
set outside [at_mean_arrival s_axil_aclk]
set register_inputs [get_ports {s_axil_aresetn s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*]
  s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set register_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
  s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$outside -max 7.5 $register_inputs
set_input_delay {*}$outside -min 0.0 $register_inputs
set_output_delay {*}$outside -max 7.5 $register_outputs
set_output_delay {*}$outside -min 0.0 $register_outputs

# Scan chain on s_axil_aclk, 40% of the period
set_input_delay {*}$outside -max [forty_percent $aclk_period] [get_ports {scan_in[11]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[11]}]
set_output_delay {*}$outside -max [forty_percent $aclk_period] [get_ports {scan_out[11]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[11]}]

# Resets
# rst_n and s_axil_aresetn are asserted asynchronously and released through two-flop
# synchronizers in each domain. Their paths are bounded to one period of the reset's own
# clock, input delay included, instead of getting a clocked check, and have no hold check.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $aclk_period -from [get_ports s_axil_aresetn]
set_false_path -hold -from [get_ports {rst_n s_axil_aresetn}]
