# Repair and detailed placement, at the slow corner
source flow/common.tcl

read_stage $out/4_2_scan.odb slow
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
estimate_parasitics -placement

# Electrical repair
# Every port that switches gets its own buffer, scan ports included now that they are
# stitched. test_mode is held at 0 for timing, but the tester still switches it, so it
# is released while ports are buffered and nets repaired.
unset_case_analysis [get_ports test_mode]
buffer_ports
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -match_cell_footprint
set_case_analysis 0 [get_ports test_mode]

# Scan pin pocket
# The floorplan's blockage in the south-west corner becomes a fence that holds the
# scan port buffers and keeps every other cell out.
set block [ord::get_db_block]
set pocket ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] == [[$block getCoreArea] xMin] && [$box yMin] == [[$block getCoreArea] yMin]} {
    set pocket [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
  }
}
if {$pocket eq ""} {
  error "no scan pin pocket in the floorplan"
}
set region [odb::dbRegion_create $block scan_pocket]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region {*}$pocket
set group [odb::dbGroup_create $region scan_pocket]
foreach port [get_ports $scan_pins] {
  foreach iterm [[[$block findBTerm [get_full_name $port]] getNet] getITerms] {
    $group addInst [$iterm getInst]
  }
}
puts "4_3_place: [llength [$group getInsts]] scan port buffers in the pocket"

# Macro pin ties
# A tie that the floorplan shares among macro pins goes just outside the halo, level
# with the middle of its pins. Global placement leaves some of them hundreds of microns
# away, and repair_tie_fanout would give every pin its own tie again.
set halo [dbu $macro_halo]
set placed_ties 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists [concat $tie_high $tie_low] $master_name]} continue
  set output [dict get [concat $tie_high $tie_low] $master_name]
  set net [[$inst findITerm $output] getNet]
  if {$net eq "NULL"} continue
  set macro ""
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set macro ""
      break
    }
    set macro [$iterm getInst]
    set pin [$iterm getBBox]
    incr sum_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    incr sum_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    incr loads
  }
  if {$macro eq ""} continue
  set x [expr {$sum_x / $loads}]
  set y [expr {$sum_y / $loads}]
  set box [$macro getBBox]
  set gaps [list [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
    [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
  switch [lindex [lsort -integer -stride 2 -index 0 $gaps] 1] {
    west { set x [expr {[$box xMin] - $halo - [dbu 2]}] }
    east { set x [expr {[$box xMax] + $halo + [dbu 2]}] }
    south { set y [expr {[$box yMin] - $halo - [dbu 2]}] }
    north { set y [expr {[$box yMax] + $halo + [dbu 2]}] }
  }
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr placed_ties
}
puts "4_3_place: $placed_ties macro pin ties beside their pins"

set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# Setup repair
repair_timing -setup -setup_margin $setup_margin -max_buffer_percent $max_buffer_percent \
  -match_cell_footprint -skip_last_gasp
remove_rebuffer_chains
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_buffer_percent $max_buffer_percent \
  -match_cell_footprint -skip_last_gasp -skip_buffering
set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supplies
estimate_parasitics -placement
stage_timing 4_3_place
report_design_area

write_db $out/4_place.odb
