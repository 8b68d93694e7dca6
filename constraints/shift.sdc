# Pagosa-ACQ scan shift mode

# Clocks, both from the tester
create_clock -name clk -period 20.0 [get_ports clk]

# The window of s_axil_aclk behind clk, 0 to 1.0 ns, is kept from the functional mode,
# and set the same way: a source latency at its middle, and its half width added to the
# uncertainty between the two clocks.
create_clock -name s_axil_aclk -period 20.0 [get_ports s_axil_aclk]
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
# Shift holds scan enable and the reset bypass on.
set_case_analysis 1 [get_ports {scan_en test_mode}]

source [file join [file dirname [info script]] environment.tcl]
source /opt/signoff/sdc.tcl

# With both corners loaded at once, the flow takes the register that sign-off takes at
# the slow corner alone, so that setup is repaired against sign-off's port budgets.
if {[info commands ::flow_at_mean_arrival] ne ""} {
  proc at_mean_arrival {clock} { return [::flow_at_mean_arrival $clock] }
}

# Ports on clk, 5 ns from the tester
set outside [at_mean_arrival clk]
set core_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready rst_n scan_en test_mode
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
  scan_in[10]}]
set core_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast scan_out[0] scan_out[1]
  scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$outside -max 5.0 $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max 5.0 $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# Ports on s_axil_aclk, 5 ns from the tester
set outside [at_mean_arrival s_axil_aclk]
set register_inputs [get_ports {s_axil_aresetn s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*]
  s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready scan_in[11]}]
set register_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
  s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid scan_out[11]}]
set_input_delay {*}$outside -max 5.0 $register_inputs
set_input_delay {*}$outside -min 0.0 $register_inputs
set_output_delay {*}$outside -max 5.0 $register_outputs
set_output_delay {*}$outside -min 0.0 $register_outputs

# Resets
# With test_mode set, rst_n and s_axil_aresetn bypass their synchronizers and reach every
# flop of their domain. They are bounded to one period, input delay included, and have
# no hold check, because the tester holds them still while it shifts.
set_max_delay -ignore_clock_latency 20.0 -from [get_ports {rst_n s_axil_aresetn}]
set_false_path -hold -from [get_ports {rst_n s_axil_aresetn}]
