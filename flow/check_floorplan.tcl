# Floorplan and scan targets, held against a placed database
source flow/settings.tcl
set failures 0

proc result {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# A check that cannot run fails.
proc check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    result $name 0 "could not run: $message"
  }
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc box {rect} {
  return [list [microns [$rect xMin]] [microns [$rect yMin]] [microns [$rect xMax]] [microns [$rect yMax]]]
}

proc near {a b} {
  return [expr {abs($a - $b) < 0.01}]
}

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : ""}]
if {![file isfile $database]} {
  result database 0 "'$database' does not exist, name it in DATABASE"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Outline: the die is the 1.5:1 rectangle, the core lies inside it
check outline {
  lassign [box [$block getDieArea]] die_x1 die_y1 die_x2 die_y2
  lassign [box [$block getCoreArea]] core_x1 core_y1 core_x2 core_y2
  set core_width [expr {$core_x2 - $core_x1}]
  set core_height [expr {$core_y2 - $core_y1}]
  set aspect [expr {($die_x2 - $die_x1) / ($die_y2 - $die_y1)}]
  set inside [expr {$core_x1 >= $die_x1 && $core_y1 >= $die_y1 && $core_x2 <= $die_x2 && $core_y2 <= $die_y2}]
  set detail "die [format %.2f [expr {$die_x2 - $die_x1}]] x [format %.2f [expr {$die_y2 - $die_y1}]] um, aspect [format %.3f $aspect], core [format %.2f $core_width] x [format %.2f $core_height] um"
  if {[llength $frozen_core]} {
    result outline [expr {$inside && [near $core_width [lindex $frozen_core 0]] && [near $core_height [lindex $frozen_core 1]]
      && abs($aspect / $core_aspect - 1) <= 0.01}] \
      "$detail, frozen at $frozen_core"
  } else {
    result outline [expr {$inside && abs($aspect - $core_aspect) < 0.01}] "$detail, target $core_aspect"
  }
}

# Starting utilization: cells and macros of the floorplan checkpoint, which holds the
# scanned netlist with ties and before repair, over the core of this database. Without
# the spare cells that placement adds it lies in the sizing band, and the spares may add
# up to half a point on top.
check utilization {
  set start_file [expr {[info exists ::env(START_DATABASE)] ? $::env(START_DATABASE) : "[file dirname $database]/2_floorplan.odb"}]
  set start [odb::dbDatabase_create]
  odb::read_db $start $start_file
  set area 0.0
  set units [[[$start getChip] getBlock] getDbUnitsPerMicron]
  foreach inst [[[$start getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  }
  set spare_area 0.0
  set spares 0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr spares
  }
  set core_area [expr {$core_width * $core_height}]
  set without [expr {$area / $core_area}]
  set with [expr {($area + $spare_area) / $core_area}]
  set low [expr {$core_utilization - 0.02}]
  set high [expr {$core_utilization + 0.001}]
  set high_spares [expr {$high + 0.005}]
  result utilization [expr {$without >= $low && $without <= $high && $with <= $high_spares}] \
    "[format %.2f [expr {100 * $without}]]% at the floorplan, [format %.2f [expr {100 * $with}]]% with $spares spare cells\
 ([format %.0f $spare_area] um2), band [format %.1f [expr {100 * $low}]] to [format %.1f [expr {100 * $high}]]%,\
 [format %.1f [expr {100 * $high_spares}]]% with the spares"
}

# Macros: one instance for each plan entry, on its edge, in its orientation, on the grid
set grid [microns [$tech getManufacturingGrid]]
set macro_box [dict create]
check macros {
  set planned {}
  dict for {name plan} $macro_plan {
    lassign $plan master_name edge orient
    set found {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $master_name && $name in [split [$inst getName] "./"]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      result macro:$name 0 "[llength $found] instances of $master_name"
      continue
    }
    set inst [lindex $found 0]
    lappend planned [$inst getName]
    lassign [box [$inst getBBox]] x1 y1 x2 y2
    dict set macro_box $name [list $x1 $y1 $x2 $y2]
    set on_edge [dict get [dict create \
      west [near $x1 $core_x1] east [near $x2 $core_x2] south [near $y1 $core_y1] north [near $y2 $core_y2]] $edge]
    set inside [expr {$x1 >= $core_x1 && $y1 >= $core_y1 && $x2 <= $core_x2 && $y2 <= $core_y2}]
    lassign [$inst getLocation] x y
    set on_grid [expr {$x % [$tech getManufacturingGrid] == 0 && $y % [$tech getManufacturingGrid] == 0}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    result macro:$name [expr {[$inst getOrient] eq $orient && $on_edge && $inside && $on_grid && $fixed}] \
      "[$inst getOrient] (plan $orient) on the $edge edge: [expr {$on_edge ? "yes" : "no"}], inside: $inside, on grid: $on_grid, fixed: $fixed"
  }
  set unplanned {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getName] ni $planned} {
      lappend unplanned [$inst getName]
    }
  }
  result macros:planned [expr {![llength $unplanned]}] "[llength $unplanned] macros outside the plan $unplanned"
}

# Keep-outs: macros a channel apart, no cell within a halo, soft blockages at channel mouths
check keepouts {
  set names [dict keys $macro_box]
  set close {}
  set channels {}
  foreach first $names {
    foreach second $names {
      if {[string compare $first $second] >= 0} continue
      lassign [dict get $macro_box $first] ax1 ay1 ax2 ay2
      lassign [dict get $macro_box $second] bx1 by1 bx2 by2
      set gap_x [expr {max($bx1 - $ax2, $ax1 - $bx2)}]
      set gap_y [expr {max($by1 - $ay2, $ay1 - $by2)}]
      set channel [expr {[lindex [dict get $macro_plan $first] 1] eq "north" && [lindex [dict get $macro_plan $second] 1] eq "north" ? $north_channel : $macro_channel}]
      if {max($gap_x, $gap_y) < $channel - 0.01} {
        lappend close "$first-$second"
      }
      if {($gap_x > 0 && $gap_x <= 2 * $macro_halo && $gap_y < 0) || ($gap_y > 0 && $gap_y <= 2 * $macro_halo && $gap_x < 0)} {
        lappend channels [list $first $second [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}] [expr {max($ax2, $bx2)}] [expr {max($ay2, $by2)}]]
      }
    }
  }
  result channels [expr {![llength $close]}] "macro pairs closer than $macro_channel um ($north_channel um in the north row): [llength $close] $close"

  set intruders 0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    incr cells
    lassign [box [$inst getBBox]] x1 y1 x2 y2
    dict for {name mbox} $macro_box {
      lassign $mbox mx1 my1 mx2 my2
      if {$x2 > $mx1 - $macro_halo + 0.01 && $x1 < $mx2 + $macro_halo - 0.01 &&
          $y2 > $my1 - $macro_halo + 0.01 && $y1 < $my2 + $macro_halo - 0.01} {
        incr intruders
        if {$intruders <= 5} {
          puts "  [$inst getName] lies within the halo of $name"
        }
      }
    }
  }
  result halos [expr {$cells > 0 && $intruders == 0}] "$intruders of $cells placed cells within $macro_halo um of a macro"

  set missing {}
  foreach channel $channels {
    lassign $channel first second cx1 cy1 cx2 cy2
    set covered 0
    foreach blockage [$block getBlockages] {
      if {![$blockage isSoft]} continue
      lassign [box [$blockage getBBox]] bx1 by1 bx2 by2
      if {$bx2 > $cx1 && $bx1 < $cx2 && $by2 >= $cy1 - $macro_halo - $mouth_depth && $by1 <= $cy2 + $macro_halo + $mouth_depth} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend missing "$first-$second"
    }
  }
  result mouths [expr {[llength $channels] > 0 && ![llength $missing]}] \
    "[llength $channels] channels, without a soft blockage at the mouth: [llength $missing] $missing"
}

# Pins: every port placed, on its edge and inside its window, on a signal layer
check pins {
  lassign [dict get $macro_box u_ibuf] - ibuf_bottom - ibuf_top
  lassign [dict get $macro_box u_code0] - code0_bottom - -
  lassign [dict get $macro_box u_plane] - - - plane_top
  lassign [dict get $macro_box u_code1] - - code1_right -
  lassign [dict get $macro_box u_dl128] dl128_left - dl128_right -
  lassign [dict get $macro_box u_dl64] dl64_left - - -
  set north_bottom $core_y2
  dict for {name plan} $macro_plan {
    if {[lindex $plan 1] eq "north"} {
      set north_bottom [expr {min($north_bottom, [lindex [dict get $macro_box $name] 1])}]
    }
  }
  set windows [list \
    $stream_pins [list west $ibuf_top $code0_bottom] \
    $report_pins [list east $plane_top $north_bottom] \
    $register_pins [list north $code1_right $core_x2] \
    $clock_reset_pins [list south $dl128_right $dl64_left] \
    $scan_pins [list south $core_x1 $dl128_left]]
  set allowed_layers {}
  for {set level 1} {$level <= 5} {incr level} {
    lappend allowed_layers Metal$level
  }
  set misplaced {}
  set checked 0
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set window {}
    foreach {patterns rule} $windows {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set window $rule
        }
      }
    }
    incr checked
    if {![llength $window]} {
      lappend misplaced "$name (no window)"
      continue
    }
    lassign $window edge low high
    set pins [$bterm getBPins]
    if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
      lappend misplaced "$name (not placed)"
      continue
    }
    set shape [lindex [[lindex $pins 0] getBoxes] 0]
    lassign [box $shape] x1 y1 x2 y2
    set layer [[$shape getTechLayer] getName]
    switch $edge {
      west { set ok [expr {[near $x1 $die_x1] && $y1 >= $low && $y2 <= $high}] }
      east { set ok [expr {[near $x2 $die_x2] && $y1 >= $low && $y2 <= $high}] }
      north { set ok [expr {[near $y2 $die_y2] && $x1 >= $low && $x2 <= $high}] }
      south { set ok [expr {[near $y1 $die_y1] && $x1 >= $low && $x2 <= $high}] }
    }
    if {!$ok || $layer ni $allowed_layers} {
      lappend misplaced "$name ($edge [format {%.1f %.1f} $x1 $y1] $layer)"
    }
  }
  result pins [expr {$checked > 0 && ![llength $misplaced]}] \
    "$checked signal pins, off their edge window: [llength $misplaced] [lrange $misplaced 0 9]"
}

# Layers: signals on Metal1 to Metal5, supply pins on TopMetal1, nothing on TopMetal2
check layers {
  set signal_ok [expr {$max_signal_layer eq "Metal5" && [regexp {^Metal[1-5]$} $min_signal_layer]}]
  set high_wires 0
  set top_level [[$tech findLayer Metal5] getRoutingLevel]
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
          if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "TopMetal2"} {
            incr high_wires
          }
        }
      }
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        incr high_wires
      }
    }
  }
  set supply_pins {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        lappend supply_pins [[$shape getTechLayer] getName]
      }
    }
  }
  set supply_pins [lsort -unique $supply_pins]
  set tracks {}
  foreach layer $track_layers {
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    if {$grid eq "NULL"} {
      lappend tracks "$layer none"
      continue
    }
    lassign [$grid getGridPatternX 0] - - step_x
    lassign [$grid getGridPatternY 0] - - step_y
    if {![near [microns $step_x] $track_pitch_x] || ![near [microns $step_y] $track_pitch_y]} {
      lappend tracks "$layer [microns $step_x] x [microns $step_y]"
    }
  }
  result layers [expr {$signal_ok && $high_wires == 0 && $supply_pins eq "TopMetal1" && ![llength $tracks]}] \
    "signal layers $min_signal_layer-$max_signal_layer, shapes above Metal5 or on TopMetal2: $high_wires, supply pins on $supply_pins, tracks off pitch: $tracks"
}

# Scan chains, traced from scan_in to scan_out
proc clock_port {net} {
  global clock_root
  if {[info exists clock_root($net)]} { return $clock_root($net) }
  set root ""
  foreach bterm [$net getBTerms] {
    set root [$bterm getName]
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      foreach input {CLK A} {
        set source [$inst findITerm $input]
        if {$source ne "NULL" && [$source getNet] ne "NULL"} {
          set root [clock_port [$source getNet]]
          break
        }
      }
    }
  }
  set clock_root($net) $root
  return $root
}

# Scan flops and ports that a net reaches through buffers only
proc scan_loads {net} {
  set loads {}
  set ports {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend loads $inst
      } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return [list $loads $ports]
}

proc first_stage {inst} {
  global synchronizer_pattern
  if {![string match $synchronizer_pattern [$inst getName]]} { return 0 }
  set output [$inst findITerm Q]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} { return 0 }
  set net [$output getNet]
  foreach load [$net getITerms] {
    if {[[$load getMTerm] getName] eq "D" && [string match $synchronizer_pattern [[$load getInst] getName]]} { return 1 }
  }
  return 0
}

check chains {
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
      incr scan_flops
    }
  }
  set chained 0
  set lengths {}
  set clocks {}
  set problems {}
  for {set index 0} {$index < $scan_chains} {incr index} {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
      lappend problems "scan_in\[$index\] missing"
      continue
    }
    set net [$scan_in getNet]
    set length 0
    set chain_clocks {}
    set last ""
    while {1} {
      lassign [scan_loads $net] loads ends
      if {[llength $loads] != 1} break
      set next [lindex $loads 0]
      incr length
      set last $next
      lappend chain_clocks [clock_port [[$next findITerm CLK] getNet]]
      set net [[$next findITerm Q] getNet]
      if {$net eq "NULL" || $length > $scan_flops} break
    }
    if {[llength $loads] > 1} {
      lappend problems "chain $index forks after [$last getName]"
    }
    if {"scan_out\[$index\]" ni $ends} {
      lappend problems "chain $index ends at [expr {$last eq "" ? "scan_in" : [$last getName]}], not scan_out\[$index\]"
    }
    set chain_clocks [lsort -unique $chain_clocks]
    if {[llength $chain_clocks] != 1} {
      lappend problems "chain $index has clocks $chain_clocks"
    }
    if {$last ne "" && [first_stage $last]} {
      lappend problems "chain $index ends on synchronizer first stage [$last getName]"
    }
    incr chained $length
    lappend lengths $length
    lappend clocks [lindex $chain_clocks 0]
  }
  set core_lengths {}
  foreach length $lengths clock $clocks {
    if {$clock eq "clk"} {
      lappend core_lengths $length
    }
  }
  set axil [llength [lsearch -all -exact $clocks s_axil_aclk]]
  set spread [expr {[llength $core_lengths] ? [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] : -1}]
  set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
  result chains [expr {![llength $problems] && $chained == $scan_flops && [llength $core_lengths] == $scan_chains - $scan_chains_axil
      && $axil == $scan_chains_axil && $spread >= 0 && $spread <= 1 && $longest <= $scan_max_length}] \
    "[llength $lengths] chains ([llength $core_lengths] on clk, $axil on s_axil_aclk), lengths $lengths (clk spread $spread, longest $longest, limit $scan_max_length), $chained of $scan_flops scan flops chained [lrange $problems 0 5]"
}

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
