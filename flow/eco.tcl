# Last repairs on the routed block, timed with a sign-off run's parasitics
source flow/common.tcl

set ::clock_tree_built 1
read_stage $out/6_route.odb {slow fast}
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
dict for {layer adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set parasitics $::env(ECO_PARASITICS)
read_spef -corner slow $parasitics/slow_1p08V_125C.spef
read_spef -corner fast $parasitics/fast_1p32V_m40C.spef
stage_timing 6_5_eco_before
puts "6_5_eco_before: hold wns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns"
set block [ord::get_db_block]

# Every pin of a net and where its cell stands, to find the nets that the repairs touch
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}
set before [net_pins]

remove_fillers
global_route -start_incremental -congestion_report_file $reports/6_5_eco.congestion.rpt

# Repairs
# Only new and resized cells may move, so everything else is locked while they are
# legalized.
set masters {}
foreach inst [$block getInsts] {
  dict set masters $inst [[$inst getMaster] getName]
}
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -skip_last_gasp
repair_timing -hold -hold_margin 0.05

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![dict exists $masters $inst] || [dict get $masters $inst] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Touched nets lose their wires and are routed again.
set after [net_pins]
set touched 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
puts "6_5_eco: $touched nets to route again"
global_route -end_incremental -congestion_report_file $reports/6_5_eco.congestion.rpt

filler_placement $fill_cells
global_connect
check_supplies
detailed_route -output_drc $reports/6_5_eco.drc.rpt -droute_end_iter $droute_iterations \
  -drc_report_iter_step 5 -verbose 1

for {set round 1} {$round <= 3} {incr round} {
  if {![check_antennas -report_file $reports/6_5_eco.antenna_$round.rpt]} break
  remove_fillers
  repair_antennas -iterations 1 -ratio_margin $antenna_margin
  check_placement -verbose
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $reports/6_5_eco.drc.rpt -droute_end_iter $droute_iterations \
    -drc_report_iter_step 5 -verbose 1
}
check_antennas -report_file $reports/6_5_eco.antenna.rpt

estimate_parasitics -placement
stage_timing 6_5_eco

write_def $out/6_final.def
write_verilog $out/6_final.v
write_verilog -include_pwr_gnd $out/6_final_pg.v
write_db $out/6_final.odb
