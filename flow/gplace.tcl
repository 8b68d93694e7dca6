# Global placement
source flow/common.tcl

read_stage $out/3_pdn.odb slow
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer

global_placement -density $place_density -timing_driven -routability_driven -pad_left 1 -pad_right 1
global_connect
source flow/spares.tcl

# The timing-driven passes leave their buffers where they were made, some of them over
# macros. Legalizing here gives the scan stitch and the checks a legal placement.
detailed_placement
check_placement -verbose

estimate_parasitics -placement
stage_timing 4_1_gplace

write_db $out/4_1_gplace.odb
