# Clock tree and timing repair at both corners
source flow/common.tcl

read_stage $out/4_place.odb {slow fast}
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
estimate_parasitics -placement

# Clock gates
# Each gate moves to the middle of the registers it clocks, so that its tree starts
# there. Left where the placer put it, beside its enable logic, the datapath gate's
# tree ran 2.7 mm from root to sink and the free trees got nanoseconds of delay
# buffers to match.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] eq $inst} continue
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr sinks
  }
  $inst setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
}
detailed_placement

# Clock tree
# The kit's fanout limit of 8 holds on the tree too, so leaves are clustered by 8.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance \
  -buf_list $cts_buffers -root_buf $cts_root_buffer -repair_clock_nets
global_connect
set_placement_padding -global -left 1 -right 1
detailed_placement

# Port delays now count from the tree's mean arrival, so the SDC is read again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew > $reports/5_cts.skew.txt

# Timing repair
repair_timing -setup -setup_margin $setup_margin -max_buffer_percent $max_buffer_percent \
  -match_cell_footprint -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $max_buffer_percent -match_cell_footprint
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement -verbose

global_connect
check_supplies
estimate_parasitics -placement
stage_timing 5_cts
report_worst_slack -min -digits 3 >> $reports/5_cts.timing.txt
puts "5_cts: hold wns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns"
report_design_area

write_db $out/5_cts.odb
