# Global routing for parasitics, and repair on them
source flow/common.tcl

# The tree is built, so clocks are propagated and port delays count from its mean arrival.
set ::clock_tree_built 1
read_stage $out/5_cts.odb {slow fast}
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer

# Capacity
# Metal2 carries most pin access, so it gives up the most capacity.
dict for {layer adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

pin_access
# Overflow left here is reported, not fatal: this route only gives repair its parasitics,
# and detailed routing routes globally again and stops on overflow.
global_route -congestion_iterations 50 -congestion_report_file $reports/6_1_groute.congestion.rpt -verbose \
  -allow_congestion
read_timing {estimate_parasitics -global_routing}
stage_timing 6_1_groute_before_repair

# Repair on global-route parasitics
# The guides go stale here. Detailed routing routes globally again from the repaired
# placement, which takes seconds, because a second global_route in this session kept
# the first one's usage and never converged.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -match_cell_footprint
repair_timing -setup -setup_margin $setup_margin -max_buffer_percent $max_buffer_percent \
  -match_cell_footprint -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $max_buffer_percent -match_cell_footprint

# Hold buffers load the nets that they split, which repair_design has not seen yet.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -match_cell_footprint
set_placement_padding -global -left 1 -right 1
keep_pocket_cells
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement -verbose

global_connect
check_supplies
estimate_parasitics -placement
stage_timing 6_1_groute
puts "6_1_groute: hold wns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns"

write_db $out/6_1_groute.odb
