# Functional ECO on the routed database of the release
# The cells that eco/cone.py found are created, tapped onto the signals they need, placed
# with every existing cell held, stitched into the scan chain nearest them and routed
# incrementally. Dead cells are removed.
source flow/common.tcl
source eco/settings.tcl

set start $::env(ECO_START)
set ::clock_tree_built 1
read_stage $start {slow fast}
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
dict for {layer adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Parasitics of the release, by corner
proc read_parasitics {folder} {
  foreach corner $::flow_corners {
    set files [glob -nocomplain $folder/$corner.spef $folder/${corner}_*.spef]
    if {[llength $files] != 1} {
      error "$folder: [llength $files] SPEF files for corner $corner"
    }
    read_spef -corner $corner [lindex $files 0]
  }
}
read_timing {read_parasitics $::env(ECO_START_PARASITICS)}
stage_timing 7_eco_before
puts "7_eco_before: hold wns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns"

set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_CONE)

# Every pin of a net and where its cell stands, to find the nets that the ECO touches
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
    }
    foreach bterm [$net getBTerms] {
      lappend list [$bterm getName]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}
set before [net_pins]
proc idle_cells {} {
  set idle {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_physical $inst] || [[$inst getMaster] isBlock]} continue
    set outputs 0
    set used 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL" && ([load_count $net] || [llength [$net getBTerms]])} {
        set used 1
      }
    }
    if {$outputs && !$used} {
      dict set idle [$inst getName] 1
    }
  }
  return $idle
}
set start_insts {}
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental -congestion_report_file $reports/7_eco.congestion.rpt

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc is_physical {inst} {
  return [regexp {^sg13g2_(fill|decap|antenna)} [[$inst getMaster] getName]]
}

# Loads of a net that count against the fanout limit: sign-off leaves antenna diodes out.
proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [is_physical [$iterm getInst]]} continue
    incr count
  }
  return $count
}

# Where a net's driver stands
proc driver_point {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && $driver ne ""} {
    return [centre [[$driver getInst] getBBox]]
  }
  set bterm [lindex [$net getBTerms] 0]
  return [centre [$bterm getBBox]]
}

set idle_before [idle_cells]

# Names as the netlists write them, with the database's escaped brackets where the
# brackets are not a bus index
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [escaped $name]]
  }
  if {$net eq "NULL"} {
    error "net $name is not in the database"
  }
  return $net
}

# A net with every net that repeats it through buffers and delay cells
proc repeated_nets {net} {
  for {set step 0} {$step < 64} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} break
    if {![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set found [list $net]
  for {set index 0} {$index < [llength $found]} {incr index} {
    foreach iterm [[lindex $found $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL" && $output ni $found} {
        lappend found $output
      }
    }
  }
  return [lmap item $found {$item getName}]
}

# New nets and cells
set new_insts {}
set new_nets {}
proc new_net {name} {
  global block new_nets
  set name [regsub -all {[^A-Za-z0-9_]} $name _]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    lappend new_nets $net
  }
  return $net
}

proc new_inst {name master_name} {
  global block db new_insts
  set name [escaped $name]
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "an instance $name is already in the database"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_insts $inst
  return $inst
}

set registers {}
set tap_pins {}
foreach item $eco_cells {
  lassign $item name master pins
  if {[dict exists $eco_scan_cells $master]} {
    set master [dict get $eco_scan_cells $master]
    lappend registers $name
  }
  set inst [new_inst $name $master]
  foreach pin $pins {
    lassign $pin pin_name kind value
    set iterm [$inst findITerm $pin_name]
    switch $kind {
      net { $iterm connect [new_net $value] }
      tap { lappend tap_pins [list $iterm $value] }
      open {}
      default { error "unknown connection $kind on $name/$pin_name" }
    }
  }
}
puts "7_eco: [llength $new_insts] cells from the new netlist, [llength $registers] of them registers"

# Registers whose next state changed take the new cone at their inputs.
foreach item $eco_rewired {
  lassign $item name pin_name kind value
  set iterm [[$block findInst [escaped $name]] findITerm $pin_name]
  $iterm disconnect
  if {$kind eq "net"} {
    $iterm connect [new_net $value]
  } else {
    lappend tap_pins [list $iterm $value]
  }
  puts "7_eco: $name/$pin_name rewired"
}

# Output ports with a new driver: the tie cell lets go of the port, and a buffer at the
# port takes the new signal.
set port_points {}
foreach item $eco_ports {
  lassign $item port kind value
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    error "port $port is not driven by a tie cell in the start database"
  }
  $driver disconnect
  set buffer [new_inst eco_output_[regsub -all {\W} $port _] $eco_output_buffer]
  [$buffer findITerm X] connect $net
  if {$kind eq "net"} {
    [$buffer findITerm A] connect [new_net $value]
  } else {
    lappend tap_pins [list [$buffer findITerm A] $value]
  }
  dict set port_points $buffer [centre [$bterm getBBox]]
}

# First places, from the ports and the drivers of the tapped data signals, then each
# new cell at the middle of what it connects to. Clock, reset and scan enable leave the
# places alone, since they reach everywhere.
set global_signals {}
foreach item $tap_pins {
  lassign $item iterm signal
  if {[[$iterm getMTerm] getName] in {CLK RESET_B SCE}} {
    dict set global_signals $signal 1
  }
}
set anchors {}
foreach item $tap_pins {
  lassign $item iterm signal
  if {[dict exists $global_signals $signal]} continue
  dict lappend anchors [$iterm getInst] [driver_point [find_net $signal]]
}
dict for {buffer point} $port_points {
  dict lappend anchors $buffer $point
}
set places {}
set all_points [concat {*}[dict values $anchors]]
set middle [list 0 0]
foreach point $all_points {
  lset middle 0 [expr {[lindex $middle 0] + [lindex $point 0] / [llength $all_points]}]
  lset middle 1 [expr {[lindex $middle 1] + [lindex $point 1] / [llength $all_points]}]
}
foreach inst $new_insts {
  dict set places $inst $middle
}
for {set round 0} {$round < 30} {incr round} {
  set next {}
  foreach inst $new_insts {
    set points [expr {[dict exists $anchors $inst] ? [dict get $anchors $inst] : {}}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || $net ni $new_nets} continue
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lappend points [dict get $places [$other getInst]]
        }
      }
    }
    if {![llength $points]} {
      dict set next $inst [dict get $places $inst]
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set next $inst [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
  }
  set places $next
}
foreach inst $new_insts {
  lassign [dict get $places $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Taps
# Each pin takes the nearest net of its signal with a free load. Where the signal is
# a buffer tree and that net's driver is beyond the reach, a buffer of the ECO is put
# beside the new pins and fed from that net, and the other new pins of the signal
# around it share it. A clock pin takes a leaf, a net that clocks registers, within the
# leaf reach. Where every such leaf is full, a new leaf buffer of the same cell as the
# nearest leaf's is hung on that leaf's parent net beside the new registers, so that it
# stands at the same level of the tree as its siblings.
proc is_leaf {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

proc nearest_net {names point leaves_only {free 1}} {
  global eco_fanout_limit
  set best ""
  set best_distance 0
  foreach name $names {
    set net [find_net $name]
    if {$leaves_only && ![is_leaf $net]} continue
    if {$free && [load_count $net] >= $eco_fanout_limit} continue
    set gap [distance [driver_point $net] $point]
    if {$best eq "" || $gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  return [list $best $best_distance]
}

set eco_taps_by_signal {}
foreach {signal names} $eco_taps {
  dict set eco_taps_by_signal $signal $names
}
set added_nets {}
set tapped {}
set pin_signals {}
set clock_leaves {}
foreach item [lsort -index 1 $tap_pins] {
  lassign $item iterm signal
  set inst [$iterm getInst]
  set pin_name [[$iterm getMTerm] getName]
  dict set pin_signals "[$inst getName]/$pin_name" $signal
  set point [centre [$inst getBBox]]
  set names [dict get $eco_taps_by_signal $signal]
  if {[dict exists $added_nets $signal]} {
    lappend names {*}[dict get $added_nets $signal]
  }
  if {$pin_name eq "CLK"} {
    lassign [nearest_net $names $point 1] net gap
    if {$net eq "" || $gap > [dbu $eco_leaf_reach]} {
      dict lappend clock_leaves $signal $iterm
      continue
    }
  } else {
    lassign [nearest_net $names $point 0] net gap
    if {$net eq ""} {
      error "no net of $signal has a free load for [$inst getName]/$pin_name"
    }
    if {$gap > [dbu $eco_tap_reach] && [llength $names] > 1} {
      set number [llength $new_insts]
      set buffer [new_inst eco_tap_$number $eco_tap_buffer]
      $buffer setLocation {*}$point
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      puts [format "7_eco: buffer %s for %s, fed from %s %.1f um away" [$buffer getName] $signal \
        [$net getName] [microns $gap]]
      set net [new_net eco_tap_net_$number]
      [$buffer findITerm X] connect $net
      dict lappend added_nets $signal [$net getName]
      set gap 0
    }
  }
  $iterm connect $net
  lappend tapped [format "%s/%s on %s, driver %.1f um away, %d loads" [$inst getName] $pin_name \
    [$net getName] [microns $gap] [load_count $net]]
}

# New clock leaves
dict for {signal iterms} $clock_leaves {
  while {[llength $iterms]} {
    set group [lrange $iterms 0 [expr {$eco_fanout_limit - 1}]]
    set iterms [lrange $iterms $eco_fanout_limit end]
    set x 0
    set y 0
    foreach iterm $group {
      lassign [centre [[$iterm getInst] getBBox]] px py
      set x [expr {$x + $px / [llength $group]}]
      set y [expr {$y + $py / [llength $group]}]
    }
    set point [list $x $y]
    # The nearest leaf whose driver is a buffer with a free load on its parent net
    set sibling ""
    foreach name [dict get $eco_taps_by_signal $signal] {
      set net [find_net $name]
      if {![is_leaf $net]} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || $driver eq ""} continue
      set driver [$driver getInst]
      if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
      set parent [[$driver findITerm A] getNet]
      if {[load_count $parent] >= $eco_fanout_limit} continue
      set gap [distance [centre [$driver getBBox]] $point]
      if {$sibling eq "" || $gap < $sibling_gap} {
        set sibling $net
        set sibling_gap $gap
      }
    }
    if {$sibling eq ""} {
      error "no clock leaf of $signal has room on its parent net"
    }
    set driver [[$sibling getFirstOutput] getInst]
    set parent [[$driver findITerm A] getNet]
    set number [llength $new_insts]
    set buffer [new_inst eco_clock_leaf_$number [[$driver getMaster] getName]]
    $buffer setLocation {*}$point
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    set net [new_net eco_clock_leaf_net_$number]
    $net setSigType [$sibling getSigType]
    [$buffer findITerm X] connect $net
    foreach iterm $group {
      $iterm connect $net
      lappend tapped [format "%s/CLK on new leaf %s" [[$iterm getInst] getName] [$net getName]]
    }
    dict lappend added_nets $signal [$net getName]
    puts [format "7_eco: clock leaf %s (%s) on %s, beside sibling leaf %s %.1f um away, for %d registers" \
      [$buffer getName] [[$buffer getMaster] getName] [$parent getName] [$sibling getName] \
      [microns $sibling_gap] [llength $group]]
  }
}
puts "7_eco: taps\n  [join $tapped "\n  "]"

# Scan
# The new registers go into the chain of the nearest scan flop on their clock, after it,
# in a nearest-neighbour order.
proc scan_successor {net} {
  # The next SCD pin or scan port downstream of a flop's output, through buffers
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin_name [[$iterm getMTerm] getName]
      if {$pin_name eq "SCD"} {
        return [list iterm $iterm]
      }
      if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list bterm $bterm]
      }
    }
  }
  return {}
}

if {[llength $registers]} {
  set group [lmap name $registers {$block findInst [escaped $name]}]
  # Scan flops clocked from the same tree as the new ones
  set clock_signal [dict get $pin_signals "[[lindex $group 0] getName]/CLK"]
  set clock_nets [dict get $eco_taps_by_signal $clock_signal]
  set x 0
  set y 0
  foreach inst $group {
    lassign [centre [$inst getBBox]] px py
    set x [expr {$x + $px / [llength $group]}]
    set y [expr {$y + $py / [llength $group]}]
  }
  set best ""
  foreach name $clock_nets {
    foreach iterm [[find_net $name] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getMTerm] eq "NULL" || [[$iterm getMTerm] getName] ne "CLK"} continue
      if {[$inst findITerm SCD] eq "NULL" || $inst in $group} continue
      set gap [distance [centre [$inst getBBox]] [list $x $y]]
      if {$best eq "" || $gap < $best_gap} {
        set best $inst
        set best_gap $gap
      }
    }
  }
  if {$best eq ""} {
    error "no scan flop on the new registers' clock"
  }
  set previous $best
  set order {}
  set left $group
  while {[llength $left]} {
    set point [centre [$previous getBBox]]
    set left [lsort -command [list apply {{point a b} {
      expr {[distance [centre [$a getBBox]] $point] - [distance [centre [$b getBBox]] $point]}
    }} $point] $left]
    set previous [lindex $left 0]
    lappend order $previous
    set left [lrange $left 1 end]
  }
  set successor [scan_successor [[$best findITerm Q] getNet]]
  if {![llength $successor]} {
    error "no scan successor of [$best getName]"
  }
  lassign $successor kind terminal
  set incoming [$terminal getNet]
  if {$kind eq "iterm"} {
    $terminal disconnect
  } else {
    error "[$best getName] ends its chain at [$terminal getName]; the ECO does not move a chain end"
  }
  foreach inst $order {
    [$inst findITerm SCD] connect $incoming
    set incoming [[$inst findITerm Q] getNet]
  }
  $terminal connect $incoming
  puts "7_eco: scan chain [$best getName] -> [join [lmap inst $order {$inst getName}] { -> }] ->\
    [[$terminal getInst] getName]"

  # Scan enable from the nearest net of the enable's tree with a free load
  set enable_nets [repeated_nets [[$best findITerm SCE] getNet]]
  foreach inst $order {
    lassign [nearest_net $enable_nets [centre [$inst getBBox]] 0] net gap
    if {$net eq ""} {
      error "no net of the scan enable tree has a free load for [$inst getName]"
    }
    [$inst findITerm SCE] connect $net
    puts [format "7_eco: %s/SCE on %s, driver %.1f um away, %d loads" [$inst getName] [$net getName] \
      [microns $gap] [load_count $net]]
  }
}

# Dead cells: whatever drives nothing now, the released tie cells among them. Cells that
# drove nothing in the release already are left alone.
set removed {}
for {set round 0} {$round < 10} {incr round} {
  set dead {}
  foreach name [dict keys [idle_cells]] {
    if {![dict exists $idle_before $name]} {
      lappend dead [$block findInst $name]
    }
  }
  if {![llength $dead]} break
  foreach inst $dead {
    lappend removed "[$inst getName] ([[$inst getMaster] getName])"
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      }
    }
  }
}
puts "7_eco: [llength $removed] dead cells removed\n  [join $removed "\n  "]"
global_connect
check_supplies
if {[info exists ::env(ECO_DRY)]} {
  puts "7_eco: dry run, stopped before placement"
  exit
}

# Placement
# Fill goes only where new cells stand, and every cell of the release is locked while
# the new ones are legalized into the gaps.
proc free_fill {insts} {
  global block eco_fill_window
  set window [dbu $eco_fill_window]
  set freed 0
  foreach inst $insts {
    lassign [centre [$inst getBBox]] x y
    foreach other [$block getInsts] {
      if {![string match sg13g2_fill* [[$other getMaster] getName]]} continue
      set box [$other getBBox]
      if {[$box xMax] < $x - $window || [$box xMin] > $x + $window} continue
      if {[$box yMax] < $y - $window || [$box yMin] > $y + $window} continue
      odb::dbInst_destroy $other
      incr freed
    }
  }
  puts "7_eco: $freed fill cells taken out round [llength $insts] new cells"
}
free_fill $new_insts
set locked {}
foreach inst [$block getInsts] {
  if {$inst in $new_insts || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $new_insts {
  set line [format "7_eco: %s (%s) at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
    [microns [lindex [$inst getLocation] 0]] [microns [lindex [$inst getLocation] 1]]]
  if {[dict exists $places $inst]} {
    append line [format ", %.1f um from its first place" [microns [distance [$inst getLocation] [dict get $places $inst]]]]
  }
  puts $line
}

# Timing of the new paths. The release's nets keep their extracted parasitics and the
# new nets have none yet, which is near enough for wires of a few microns.
set new_pins {}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    lappend new_pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
  }
}
report_checks -path_delay max -through $new_pins -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} > $reports/7_eco_new_paths.txt
report_checks -path_delay min -through $new_pins -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} >> $reports/7_eco_new_paths.txt
# The new paths must meet the margins as placed. Nothing is repaired here: a repair
# would act on the whole design, and the flow times the scan enable in func, where
# some paths of the release stand below the hold margin that sign-off meets.
proc worst_pin_slack {pins property} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
# Scan enable pins are left out: sign-off holds scan_en in both modes.
set judged [lsearch -all -inline -not -glob [lmap pin $new_pins {get_full_name $pin}] */SCE]
set judged [lmap name $judged {sta::find_pin $name}]
set new_setup [worst_pin_slack $judged slack_max]
set new_hold [worst_pin_slack $judged slack_min]
puts [format "7_eco: new paths as placed, worst setup %.3f ns, worst hold %.3f ns" $new_setup $new_hold]
if {$new_setup < $eco_setup_margin || $new_hold < $eco_hold_margin} {
  error "a new path misses its margin as placed, see $reports/7_eco_new_paths.txt"
}

# Touched nets lose their wires and are routed again.
set after [net_pins]
set touched {}
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend touched $name
}
puts "7_eco: [llength $touched] nets to route\n  [join $touched "\n  "]"
global_route -end_incremental -congestion_report_file $reports/7_eco.congestion.rpt

filler_placement $fill_cells
global_connect
check_supplies
detailed_route -output_drc $reports/7_eco.drc.rpt -droute_end_iter $droute_iterations \
  -drc_report_iter_step 5 -verbose 1

for {set round 1} {$round <= 3} {incr round} {
  if {![check_antennas -report_file $reports/7_eco.antenna_$round.rpt]} break
  remove_fillers
  repair_antennas -iterations 1 -ratio_margin $antenna_margin
  check_placement -verbose
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $reports/7_eco.drc.rpt -droute_end_iter $droute_iterations \
    -drc_report_iter_step 5 -verbose 1
}
check_antennas -report_file $reports/7_eco.antenna.rpt

write_def $out/6_final.def
write_verilog $out/6_final.v
write_verilog -include_pwr_gnd $out/6_final_pg.v
write_db $out/6_final.odb

# Timing of the result, extracted in a session of its own
exec env EXTRACT_DB=$out/6_final.odb EXTRACT_OUT=$out/parasitics/6_final \
  openroad -no_init -no_splash -exit flow/extract.tcl >& $out/logs/7_eco_extract.log
read_timing {read_parasitics $::out/parasitics/6_final}
stage_timing 7_eco
puts "7_eco: hold wns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns"
