# Fill and detailed routing
source flow/common.tcl

read_stage $out/6_1_groute.odb slow
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer

# Fill goes in before routing, where it routes clean. No decap cells.
filler_placement $fill_cells
global_connect
check_supplies

detailed_route -output_drc $reports/6_2_droute.drc.rpt -bottom_routing_layer $min_signal_layer \
  -top_routing_layer $max_signal_layer -droute_end_iter $droute_iterations -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $reports/6_2_droute.antenna.rpt

write_db $out/6_route.odb
