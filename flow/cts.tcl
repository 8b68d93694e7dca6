# Clock tree and timing repair at both corners
source flow/common.tcl

read_stage $out/4_place.odb {slow fast}
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
estimate_parasitics -placement
set block [ord::get_db_block]

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Middle of the registers behind a net, clock gates followed through to theirs
proc register_centre {net} {
  global clock_gate_cell
  set sum_x 0
  set sum_y 0
  set count 0
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq $clock_gate_cell} {
        lappend pending [[$inst findITerm GCLK] getNet]
        continue
      }
      if {[[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# A buffer placed at x y (DBU) that takes over the given loads of their net, returned
proc add_stage {loads cell x y name} {
  set pins [lmap iterm $loads {sta_pin $iterm}]
  insert_buffer -buffer_cell $cell -load_pins $pins -location [list [microns $x] [microns $y]] \
    -buffer_name $name -net_name ${name}_net
  set driver [[[lindex $loads 0] getNet] getFirstOutput]
  [$driver getInst] setSourceType NETLIST
  [$driver getNet] setSourceType NETLIST
  return $driver
}

# Clock trunks
# Each clock port drives a buffer at its pin and a trunk to the middle of the registers
# that it clocks, where the clock gates of that clock are placed side by side. Each gate
# drives one buffer beside it for its registers, and one for its SRAMs, and the free
# registers and SRAMs get the same at the end of the trunk. Every branch then starts
# at the same point, and its tree is built from there. Left to itself, the tree builder
# took the gates for macro pins, reached them by an H-tree across the whole die, and
# padded the free registers with 2.2 ns of delay buffers to match.
set trunk_cell sg13g2_buf_16
set macro_head_cell sg13g2_buf_8
set row [dbu 3.78]
set branch_heads {}
set macro_heads {}
set port_gates {}

proc split_loads {loads} {
  set registers {}
  set macros {}
  foreach iterm $loads {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macros $iterm
    } else {
      lappend registers $iterm
    }
  }
  return [list $registers $macros]
}

foreach clock_port {clk s_axil_aclk} {
  set port_net [[$block findBTerm $clock_port] getNet]
  lassign [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox] box
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [register_centre $port_net] centre_x centre_y

  set gates {}
  set free {}
  foreach iterm [net_loads $port_net] {
    if {[[[$iterm getInst] getMaster] getName] eq $clock_gate_cell} {
      lappend gates [$iterm getInst]
    } else {
      lappend free $iterm
    }
  }

  # Root at the pin, then repeaters up to the centre
  set driver [add_stage [net_loads $port_net] $trunk_cell $pin_x [expr {$pin_y + 2 * $row}] ${clock_port}_root]
  set length [expr {abs($centre_x - $pin_x) + abs($centre_y - $pin_y)}]
  set repeaters [expr {int($length / [dbu $cts_trunk_distance])}]
  for {set index 1} {$index <= $repeaters} {incr index} {
    set fraction [expr {double($index) / ($repeaters + 1)}]
    set x [expr {round($pin_x + $fraction * ($centre_x - $pin_x))}]
    set y [expr {round($pin_y + $fraction * ($centre_y - $pin_y))}]
    set driver [add_stage [net_loads [$driver getNet]] $trunk_cell $x $y ${clock_port}_trunk_$index]
  }
  set driver [add_stage [net_loads [$driver getNet]] $trunk_cell $centre_x $centre_y ${clock_port}_centre]

  # Gates and their heads at the centre
  lappend port_gates {*}$gates
  set offset 0
  foreach gate $gates {
    set x [expr {$centre_x + $offset}]
    $gate setLocation $x [expr {$centre_y + 2 * $row}]
    lassign [split_loads [net_loads [[$gate findITerm GCLK] getNet]]] registers macros
    set head [add_stage $registers $trunk_cell $x [expr {$centre_y + 3 * $row}] [$gate getName]_head]
    lappend branch_heads [$head getInst]
    if {[llength $macros]} {
      set head [add_stage $macros $macro_head_cell $x [expr {$centre_y + 4 * $row}] [$gate getName]_macro_head]
      lappend macro_heads [$head getInst]
    }
    incr offset [dbu 15]
  }
  lassign [split_loads $free] registers macros
  if {[llength $registers]} {
    set head [add_stage $registers $trunk_cell $centre_x [expr {$centre_y - $row}] ${clock_port}_free_head]
    lappend branch_heads [$head getInst]
  }
  if {[llength $macros]} {
    set head [add_stage $macros $macro_head_cell $centre_x [expr {$centre_y - 2 * $row}] ${clock_port}_free_macro_head]
    lappend macro_heads [$head getInst]
  }
}
detailed_placement

# Zones
# The tree builder spreads an H-tree evenly over the box of its sinks and gives every
# branch point the same number of sinks. Where the box spans a macro, the branch points
# on it took sinks up to 700 um away. So the core is cut along the halos of the west
# and east macro columns into the main field and the strips beyond them, and each branch
# gets a head of its own in every zone that holds its registers, at their middle, fed by
# repeaters from the branch head. Registers under the north row and above u_plane stay
# in the main field, which they adjoin. With zones of their own there, the north-east
# corner took six trees and overflowed in global routing.
set core [$block getCoreArea]
set west_edge [$core xMin]
set east_edge [$core xMax]
set east_middle 0
dict for {name plan} $macro_plan {
  set box [[plan_macro $name [lindex $plan 0]] getBBox]
  set halo [dbu $macro_halo]
  switch [lindex $plan 1] {
    west { set west_edge [expr {max($west_edge, [$box xMax] + $halo)}] }
    east {
      set east_edge [expr {min($east_edge, [$box xMin] - $halo)}]
      set east_middle [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
}

proc zone_of {inst} {
  global west_edge east_edge east_middle
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x < $west_edge} { return west }
  if {$x > $east_edge && $y < $east_middle} { return south_east }
  return main
}

# A buffer at the middle of the loads, and repeaters back towards the driver of their net
proc feed_loads {loads cell name} {
  global trunk_cell cts_trunk_distance
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$sum_x / [llength $loads]}]
  set y [expr {$sum_y / [llength $loads]}]
  lassign [[[[[lindex $loads 0] getNet] getFirstOutput] getInst] getLocation] from_x from_y
  set head [add_stage $loads $cell $x $y $name]
  set repeaters [expr {int((abs($x - $from_x) + abs($y - $from_y)) / [dbu $cts_trunk_distance])}]
  set driver $head
  for {set index $repeaters} {$index >= 1} {incr index -1} {
    set fraction [expr {double($index) / ($repeaters + 1)}]
    set stage_x [expr {round($from_x + $fraction * ($x - $from_x))}]
    set stage_y [expr {round($from_y + $fraction * ($y - $from_y))}]
    set driver [add_stage [list [[$driver getInst] findITerm A]] $trunk_cell $stage_x $stage_y ${name}_repeater_$index]
  }
  return [$head getInst]
}

set zone_heads {}
foreach head $branch_heads {
  set zones {}
  foreach iterm [net_loads [[$head findITerm X] getNet]] {
    dict lappend zones [zone_of [$iterm getInst]] $iterm
  }
  dict for {zone loads} $zones {
    lappend zone_heads [feed_loads $loads $trunk_cell [$head getName]_$zone]
    puts "5_cts: [$head getName] zone $zone, [llength $loads] registers"
  }
}
set branch_heads $zone_heads

# SRAM clock pins
# Each SRAM pin gets a buffer of its own beside it, fed by repeaters from its head.
set sram_feeds {}
foreach head $macro_heads {
  foreach iterm [net_loads [[$head findITerm X] getNet]] {
    set name [[$iterm getInst] getName]_[[$iterm getMTerm] getName]_feed
    lappend sram_feeds [feed_loads [list $iterm] $macro_head_cell $name]
  }
}
puts "5_cts: [llength $sram_feeds] SRAM clock pins fed by buffers of their own"
detailed_placement

# Branch trees
# The kit's fanout limit of 8 holds on the tree too, so leaves are clustered by 8.
# The tree builder's obstruction handling merges overlapping keep-outs into their
# bounding box, and the halos of u_ibuf, u_dl128 and u_dl64 overlap, so it moved every
# buffer in the south-west two thirds of the core to x = -1.4 um or y = 907 um. It is
# off, and the zones keep the trees off the macros.
# SRAMs have clock paths of their own, not balanced against the registers, so their
# clock pins come early. That helps their read paths and the hold of their inputs.
set branch_nets {}
foreach head $branch_heads {
  lappend branch_nets [[[$head findITerm X] getNet] getName]
}

# Gates behind gates
# A gate clocked from another gate's branch, as each entry of the FFT's ring delays is,
# is a sink of that branch's tree, and its registers get a tree of their own from the
# gate. Left out of the list, its 24 registers got only buffers beside the gate, with
# leaf nets of 500 um.
set nested_gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell || $inst in $port_gates} continue
  # The tree builder finds no net whose name holds brackets.
  set net [[$inst findITerm GCLK] getNet]
  $net rename [regsub -all {[][\\.]+} [$inst getName] _]_clock
  lappend branch_nets [$net getName]
  incr nested_gates
}
puts "5_cts: $nested_gates gates behind gates get trees of their own"
clock_tree_synthesis -clk_nets $branch_nets -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance \
  -buf_list $cts_buffers -root_buf $cts_root_buffer -no_insertion_delay -repair_clock_nets -no_obstruction_aware

# Leaf reach
# A zone with few registers far apart comes back with leaf nets of several hundred
# microns. Registers beyond cts_leaf_reach of their leaf buffer are grouped by
# cts_cluster_diameter, and each group gets a copy of that buffer at its middle, driven
# from the same net, so their clock path keeps its depth. A register that the tree
# builder left on a branch net, among buffers, gets the same whatever its distance,
# since it sees the slew of the whole branch wire (87 ps on release 2.0's worst pin).
# Those copies are small buffers: copies of the branch's own buf_8 and buf_16 drivers
# cost 1.0 mW of clock power on the workload (placed estimate of run r20).
set copies 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} continue
  set source [[[$driver getInst] findITerm A] getNet]
  if {$source eq "NULL"} continue
  lassign [$driver getAvgXY] - driver_x driver_y
  set branch 0
  foreach iterm [net_loads $net] {
    if {[[[$iterm getInst] getMaster] getName] in $cts_buffers} { set branch 1 }
  }
  set far {}
  foreach iterm [net_loads $net] {
    if {![[[$iterm getInst] getMaster] isSequential]} continue
    lassign [$iterm getAvgXY] - x y
    if {$branch || abs($x - $driver_x) + abs($y - $driver_y) > [dbu $cts_leaf_reach]} {
      lappend far [list $x $y $iterm]
    }
  }
  while {[llength $far]} {
    lassign [lindex $far 0] first_x first_y
    set group {}
    set rest {}
    foreach item $far {
      lassign $item x y
      if {[llength $group] < $cts_cluster_size && abs($x - $first_x) + abs($y - $first_y) <= [dbu $cts_cluster_diameter]} {
        lappend group $item
      } else {
        lappend rest $item
      }
    }
    set far $rest
    set sum_x 0
    set sum_y 0
    foreach item $group {
      incr sum_x [lindex $item 0]
      incr sum_y [lindex $item 1]
    }
    set name [[$driver getInst] getName]_copy_$copies
    set master [[$driver getInst] getMaster]
    if {$branch} {
      set master [[ord::get_db] findMaster $cts_branch_copy_buffer]
    }
    set copy [odb::dbInst_create $block $master $name]
    $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $copy setPlacementStatus PLACED
    set copy_net [odb::dbNet_create $block ${name}_net]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $source
    [$copy findITerm X] connect $copy_net
    foreach item $group {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $copy_net
    }
    incr copies
  }
}
puts "5_cts: $copies leaf buffers copied to reach far registers"
global_connect

# Fanout on the tree
# A small tree can come back with a root that drives more than 8 buffers. Its loads are
# split between new buffers beside it.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads [net_loads $net]
  if {[llength $loads] <= $cts_cluster_size} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [[$driver getInst] getLocation] x y
  set groups [expr {int(ceil([llength $loads] / double($cts_cluster_size)))}]
  set index 0
  set ordered [lsort -integer -index 0 [lmap iterm $loads {list [lindex [[$iterm getInst] getLocation] 0] $iterm}]]
  foreach pair $ordered {
    lappend split([expr {$index * $groups / [llength $loads]}]) [lindex $pair 1]
    incr index
  }
  for {set part 0} {$part < $groups} {incr part} {
    add_stage $split($part) [lindex $cts_buffers end] $x [expr {$y + ($part + 1) * $row}] [$net getName]_split_$part
  }
  array unset split
}
global_connect
set_placement_padding -global -left 1 -right 1
if {[catch detailed_placement message]} {
  write_db $out/5_cts_failed.odb
  error $message
}

# Port delays now count from the tree's mean arrival, so the SDC is read again.
read_timing {estimate_parasitics -placement}

# Branch balance
# Each branch's registers are brought to the latest branch's mean at the slow corner,
# one buffer at a time ahead of the branch's head.
proc branch_of {inst heads} {
  while {$inst ni $heads} {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
      set clock [$inst findITerm A]
    }
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      return ""
    }
    set driver [[$clock getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
  }
  return $inst
}

proc branch_means {heads} {
  set times {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      set head [branch_of [[sta::sta_to_db_pin $pin] getInst] $heads]
      if {$head ne ""} {
        dict lappend times "$clock [$head getName]" [dict get $corners slow]
      }
    }
  }
  set means {}
  dict for {key values} $times {
    dict set means $key [expr {[tcl::mathop::+ {*}$values] / [llength $values] * 1e9}]
  }
  return $means
}

# s_axil_aclk's branches count its source latency at the middle of its window, so they
# are brought level with clk but never set the target.
set added 0
for {set pass 0} {$pass < 12} {incr pass} {
  set means [branch_means $branch_heads]
  set latest 0.0
  dict for {key mean} $means {
    if {[lindex $key 0] eq "clk"} {
      set latest [expr {max($latest, $mean)}]
    }
  }
  set moved 0
  dict for {key mean} $means {
    lassign $key clock name
    if {$latest - $mean < $cts_balance_step} continue
    set head [$block findInst $name]
    lassign [[[[[$head findITerm A] getNet] getFirstOutput] getInst] getLocation] x y
    add_stage [list [$head findITerm A]] $cts_balance_buffer $x [expr {$y + $row}] ${name}_delay_$added
    incr added
    incr moved
  }
  if {!$moved} break
  detailed_placement
  estimate_parasitics -placement
}
set means [branch_means $branch_heads]
dict for {key mean} $means {
  puts [format "5_cts: branch %-40s %-12s mean %.3f ns" {*}[lreverse $key] $mean]
}
puts "5_cts: $added buffers to balance the branches"
set_placement_padding -global -left 0 -right 0

read_timing {estimate_parasitics -placement}
report_clock_skew > $reports/5_cts.skew.txt

# Electrical repair
# The clock gates now stand at the trunk ends, up to a millimetre from the logic that
# drives their enables, and those nets reached 2.5 ns of slew before this repair.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -match_cell_footprint

# Timing repair
# A hold buffer on an input port's net delays every load of the port. On run r18 one
# delay cell at m_axis_tready, placed for the hold margin of this stage, cost the report
# stream 0.61 ns of setup at the slow corner, where sign-off found 0.33 ns of hold to
# spare with it and 0.10 ns without it. Inputs with little setup slack are kept out of
# hold repair here, and the routed block's own repair fixes any real miss at its loads.
repair_timing -setup -setup_margin $setup_margin -max_buffer_percent $max_buffer_percent \
  -match_cell_footprint -skip_last_gasp
remove_rebuffer_chains
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_buffer_percent $max_buffer_percent \
  -match_cell_footprint -skip_last_gasp -skip_buffering
set held_nets {}
foreach port [get_ports -filter "direction == input"] {
  if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
  if {[lsearch -glob -inline $scan_pins [get_full_name $port]] ne ""} continue
  set slack [get_property $port slack_max]
  if {$slack eq "INF" || $slack > $hold_guard_setup_slack} continue
  set net [[ord::get_db_block] findNet [get_full_name $port]]
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    if {[[$buffer getMaster] getName] ni {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}} continue
    lappend held_nets [[$buffer findITerm X] getNet]
  }
  lappend held_nets $net
}
foreach net $held_nets {
  set_dont_touch [get_nets [$net getName]]
}
puts "5_cts: [llength $held_nets] nets of tight input ports kept out of hold repair"
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $max_buffer_percent -match_cell_footprint
foreach net $held_nets {
  unset_dont_touch [get_nets [$net getName]]
}
set_placement_padding -global -left 1 -right 1
keep_pocket_cells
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
