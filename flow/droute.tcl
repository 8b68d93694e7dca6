# Global routing of the repaired placement, fill and detailed routing
source flow/common.tcl

# The tree is built, so clocks are propagated and port delays count from its mean arrival.
set ::clock_tree_built 1
read_stage $out/6_1_groute.odb slow

# The global-route repair strings rebuffer chains too. Removing them in its own session
# crashed the global router, so they go here, before anything is routed, which only
# shortens the paths that they sat on.
remove_rebuffer_chains
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
dict for {layer adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/6_2_droute.congestion.rpt -verbose
repair_antennas -iterations 5 -ratio_margin $antenna_margin
check_placement -verbose

# Fill goes in before detailed routing, where it routes clean. No decap cells.
filler_placement $fill_cells
global_connect
check_supplies

detailed_route -output_drc $reports/6_2_droute.drc.rpt \
  -droute_end_iter $droute_iterations -drc_report_iter_step 5 -verbose 1

# Antennas
# The guides' estimate misses some nets into the SRAMs by a few percent, and a net
# rerouted round new diodes can break the rule again. Such nets get diodes in room made
# by taking the fill out and are routed again, up to three rounds.
for {set round 1} {$round <= 3} {incr round} {
  if {![check_antennas -report_file $reports/6_2_droute.antenna_$round.rpt]} break
  remove_fillers
  repair_antennas -iterations 1 -ratio_margin $antenna_margin
  check_placement -verbose
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $reports/6_2_droute.drc.rpt \
    -droute_end_iter $droute_iterations -drc_report_iter_step 5 -verbose 1
}
check_antennas -report_file $reports/6_2_droute.antenna.rpt

write_db $out/6_route.odb
