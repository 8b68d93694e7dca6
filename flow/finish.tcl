# Hand-off views of the routed block
source flow/common.tcl

# The tree is built, so clocks are propagated and port delays count from its mean arrival.
set ::clock_tree_built 1
read_stage $out/6_route.odb {slow fast}
estimate_parasitics -placement
stage_timing 6_final

write_def $out/6_final.def
write_verilog $out/6_final.v
write_verilog -include_pwr_gnd $out/6_final_pg.v
write_db $out/6_final.odb
