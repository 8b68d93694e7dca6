# ECO on the routed block: a buffer beside each register clock pin whose edge is too
# slow, the last repairs of design rules, setup and hold, and the changed nets routed
# again. Timing uses parasitics extracted from the routed wires.
source flow/common.tcl

set ::clock_tree_built 1
read_stage $out/6_route.odb {slow fast}
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
dict for {layer adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Parasitics of each corner, from flow/extract.tcl or a sign-off run on this route
proc read_parasitics {folder} {
  foreach corner $::flow_corners {
    set files [glob -nocomplain $folder/$corner.spef $folder/${corner}_*.spef]
    if {[llength $files] != 1} {
      error "$folder: [llength $files] SPEF files for corner $corner"
    }
    read_spef -corner $corner [lindex $files 0]
  }
}
read_timing {read_parasitics $::env(ECO_PARASITICS)}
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
      lappend list "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}
set before [net_pins]

remove_fillers
global_route -start_incremental -congestion_report_file $reports/6_5_eco.congestion.rpt

# Only new and resized cells may move, so everything else is locked while they are
# legalized.
set masters {}
foreach inst [$block getInsts] {
  dict set masters $inst [[$inst getMaster] getName]
}

# Clock pins
# A register whose clock pin is over eco_clock_pin_slew at the slow corner gets a
# buffer beside it, one for each group of such registers on a leaf net, placed at their
# middle. The pins that run r05 flagged stood up to 700 um from a trunk buffer.
set clock_pins {}
foreach inst [$block getInsts] {
  if {[string match *lgcp* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL"} continue
  set pin [sta::find_pin "[$inst getName]/CLK"]
  if {[get_property $pin slew_max] <= $eco_clock_pin_slew} continue
  dict lappend clock_pins [[$iterm getNet] getName] $iterm
}
set added 0
dict for {name iterms} $clock_pins {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [microns [expr {$sum_x / [llength $iterms]}]]
  set y [microns [expr {$sum_y / [llength $iterms]}]]
  set pins [lmap iterm $iterms {sta::find_pin "[[$iterm getInst] getName]/CLK"}]
  insert_buffer -buffer_cell $eco_clock_buffer -load_pins $pins -location [list $x $y] \
    -buffer_name eco_clkbuf_$added -net_name eco_clkbuf_${added}_net
  # The buffer and its net get a number appended to their names, so they are found
  # from the first load.
  set net [[lindex $iterms 0] getNet]
  set buffer [[$net getFirstOutput] getInst]
  $buffer setSourceType NETLIST
  $net setSourceType NETLIST
  $net setSigType [[$block findNet $name] getSigType]
  puts "6_5_eco: clock buffer [$buffer getName] at $x $y for [llength $iterms] pins of $name:\
    [join [lmap iterm $iterms {[$iterm getInst] getName}] { }]"
  incr added
}
puts "6_5_eco: $added clock-pin buffers"

# Antenna diodes
# Detailed routing hangs antenna diodes on nets, and sign-off leaves them out of the
# fanout count. A net over the kit's fanout limit only by its diodes is kept from
# the repairs, which would buffer it: new nets have no parasitics in this session, and
# on run r10 repair_design put two buf_1 cells 420 and 950 um from their loads, which
# broke the slew limit at sign-off.
set diode_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set loads 0
  set diodes 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      incr diodes
    }
  }
  if {$diodes && $loads > $eco_fanout_limit && $loads - $diodes <= $eco_fanout_limit} {
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL" || $sta_net eq ""} {
      error "net [$net getName] not found by the timer"
    }
    lappend diode_nets $sta_net
  }
}
if {[llength $diode_nets]} {
  set_dont_touch $diode_nets
}
puts "6_5_eco: [llength $diode_nets] nets over the fanout limit only by antenna diodes, kept from the repairs"

# Slew, by sizing
# A buffer or inverter whose load pin is within eco_slew_margin of its slew limit is
# sized up, one step at a time, which keeps every net's extracted parasitics valid.
# repair_design buffers such nets instead, and its new nets have no parasitics in this
# session: on run r10 it put a sg13g2_buf_1 beside the sg13g2_buf_2 that drives 450 um
# to u_code1's A_DIN[11], and sign-off then read 0.80 ns there against the SRAM's limit
# of 0.595 ns. So repair_design here only mends what is over a limit.
proc stronger_cell {master} {
  if {![regexp {^(sg13g2_(?:buf|inv))_([0-9]+)$} $master -> family size]} {
    return ""
  }
  foreach next {2 4 8 16} {
    if {$next > $size} {
      return ${family}_$next
    }
  }
  return ""
}
set sized 0
for {set round 0} {$round < 4} {incr round} {
  set changed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} continue
    set driver_inst [$driver getInst]
    set cell [stronger_cell [[$driver_inst getMaster] getName]]
    if {$cell eq ""} continue
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set limit [expr {[[$inst getMaster] isBlock] ? $eco_macro_pin_slew : $eco_pin_slew}]
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      set ratio [expr {[get_property $pin slew_max] / $limit}]
      set worst [expr {max($worst, $ratio)}]
    }
    if {$worst <= 1.0 - $eco_slew_margin / 100.0} continue
    replace_cell [get_cells [list [$driver_inst getName]]] $cell
    puts [format "6_5_eco: %s sized up to %s, its worst load at %.0f%% of the slew limit" \
      [$driver_inst getName] $cell [expr {100 * $worst}]]
    incr sized
    incr changed
  }
  if {!$changed} break
}
puts "6_5_eco: $sized drivers sized up for slew"

# Repairs
repair_design -slew_margin 0 -cap_margin 0
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
if {[llength $diode_nets]} {
  unset_dont_touch $diode_nets
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![dict exists $masters $inst] || [dict get $masters $inst] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
keep_pocket_cells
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

write_def $out/6_final.def
write_verilog $out/6_final.v
write_verilog -include_pwr_gnd $out/6_final_pg.v
write_db $out/6_final.odb

# Timing of the result, extracted in a session of its own
exec env EXTRACT_DB=$out/6_final.odb EXTRACT_OUT=$out/parasitics/6_final \
  openroad -no_init -no_splash -exit flow/extract.tcl >& $out/logs/6_5_eco_extract.log
read_timing {read_parasitics $::out/parasitics/6_final}
stage_timing 6_5_eco
puts "6_5_eco: hold wns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns"
