# Floorplan: scan replacement, outline, macros, keep-outs and pins
source flow/common.tcl

read_kit slow
read_verilog $out/1_synth.v
link_design $design
read_constraints
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# ABC's buffers go before the area is counted, because repair rebuilds the trees it needs.
remove_buffers

# Scan replacement
# Flops are swapped for their scan twins here, ahead of the power grid, because
# scan_replace crashes on a database that has one. Chains are stitched after placement.
scan_replace

# Every test enable, of scan flops and of clock gates alike, comes from scan_en.
set scan_enable [$block findNet scan_en]
foreach inst [$block getInsts] {
  set test_enable [$inst findITerm SCE]
  if {$test_enable eq "NULL"} continue
  if {[$test_enable getNet] eq $scan_enable} continue
  $test_enable disconnect
  $test_enable connect $scan_enable
}

# Macro pin ties
# hilomap gives every constant pin its own tie cell, 1,300 of them on the macros' test,
# mask and unused data pins. Pins of one value share a tie with their neighbours along
# the macro's edge instead, up to macro_tie_loads pins within macro_tie_span.
set shared_ties 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach {tie_master tie_pin} [concat $tie_high $tie_low] {
    set pins {}
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] != 2} continue
      foreach other [$net getITerms] {
        if {[$other getInst] ne $macro && [[[$other getInst] getMaster] getName] eq $tie_master} {
          set shape [[$iterm getMTerm] getBBox]
          lappend pins [list [$shape xMin] [$shape yMin] $iterm [$other getInst]]
        }
      }
    }
    set kept_net ""
    foreach pin [lsort -integer -index 1 [lsort -integer -index 0 $pins]] {
      lassign $pin x y iterm tie
      if {$kept_net ne "" && $loads < $macro_tie_loads
          && abs($x - $first_x) + abs($y - $first_y) <= [dbu $macro_tie_span]} {
        set old_net [$iterm getNet]
        $iterm disconnect
        $iterm connect $kept_net
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old_net
        incr loads
        incr shared_ties
        continue
      }
      set kept_net [[$tie findITerm $tie_pin] getNet]
      set loads 1
      lassign [list $x $y] first_x first_y
    }
  }
}
puts "macro pin ties removed by sharing: $shared_ties"

# Outline
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# The die is the 1.5:1 outline. The core sits one margin inside it, so that only the
# TopMetal1 straps reach the edge and become supply pins.
set site_width 0.48
set row_height 3.78
lassign $core_margin margin_x margin_y
if {[llength $frozen_core]} {
  lassign $frozen_core core_width core_height
} else {
  set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
  set sum [expr {2 * $margin_x + 2 * $margin_y * $core_aspect}]
  set die_width [expr {($sum + sqrt($sum * $sum - 4 * (4 * $margin_x * $margin_y - $core_area) * $core_aspect)) / 2}]
  set core_height [expr {ceil(($die_width / $core_aspect - 2 * $margin_y) / $row_height) * $row_height}]
  set core_width [expr {round(($core_aspect * ($core_height + 2 * $margin_y) - 2 * $margin_x) / $site_width) * $site_width}]
}
set core_x1 $margin_x
set core_y1 $margin_y
set core_x2 [expr {$margin_x + $core_width}]
set core_y2 [expr {$margin_y + $core_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site -die_area "0 0 $die_width $die_height" -core_area "$core_x1 $core_y1 $core_x2 $core_y2"
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

# Tracks, on the cells' grid
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# Macros
# Each row starts at a corner and runs along its edge with a channel between macros.
# The south row starts east of the west column and the west column above the south row,
# which keeps the south-west corner free for the scan pins.
proc snap {value} {
  return [expr {round($value * 200.0) / 200.0}]
}
set row_size [dict create west 0.0 south 0.0 north 0.0 east 0.0]
dict for {name plan} $macro_plan {
  lassign $plan master_name edge orient
  set master [[ord::get_db] findMaster $master_name]
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  if {$orient in {R90 R270}} {
    lassign [list $height $width] width height
  }
  dict set macro_size $name [list $width $height]
  if {$edge in {west east}} {
    dict set row_size $edge [expr {max([dict get $row_size $edge], $width)}]
  } else {
    dict set row_size $edge [expr {max([dict get $row_size $edge], $height)}]
  }
}
set next [dict create \
  west [expr {[dict get $row_size south] + $macro_channel}] \
  south [expr {[dict get $row_size west] + $macro_channel}] \
  north 0.0 \
  east [expr {[dict get $row_size south] + $plane_lift}]]
dict for {name plan} $macro_plan {
  lassign $plan master_name edge orient
  lassign [dict get $macro_size $name] width height
  set start [dict get $next $edge]
  switch $edge {
    west { set x 0.0; set y $start; dict set next west [expr {$y + $height + $macro_channel}] }
    east { set x [expr {$core_width - $width}]; set y $start; dict set next east [expr {$y + $height + $macro_channel}] }
    south { set x $start; set y 0.0; dict set next south [expr {$x + $width + $macro_channel}] }
    north { set x $start; set y [expr {$core_height - $height}]; dict set next north [expr {$x + $width + $north_channel}] }
  }
  if {$x < 0 || $y < 0 || $x + $width > $core_width || $y + $height > $core_height} {
    error "macro $name does not fit the core at ($x, $y)"
  }
  set x [expr {$core_x1 + $x}]
  set y [expr {$core_y1 + $y}]
  set inst [plan_macro $name $master_name]
  $inst setOrient $orient
  $inst setLocation [dbu [snap $x]] [dbu [snap $y]]
  $inst setPlacementStatus FIRM
  dict set macro_box $name [list [snap $x] [snap $y] [snap [expr {$x + $width}]] [snap [expr {$y + $height}]]]
}

# Keep-outs
# No rows within a halo of any macro, and a hard blockage over each macro and its halo,
# which the global placer respects too. Soft blockages go at the mouths of the channels
# between neighbours in a row, where the placer would otherwise pack cells and global
# routing overflows.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
dict for {name box} $macro_box {
  lassign $box x1 y1 x2 y2
  odb::dbBlockage_create $block [dbu [expr {max($x1 - $macro_halo, $core_x1)}]] [dbu [expr {max($y1 - $macro_halo, $core_y1)}]] \
    [dbu [expr {min($x2 + $macro_halo, $core_x2)}]] [dbu [expr {min($y2 + $macro_halo, $core_y2)}]]
}
set names [dict keys $macro_plan]
foreach first $names {
  foreach second $names {
    if {[string compare $first $second] >= 0} continue
    lassign [dict get $macro_box $first] ax1 ay1 ax2 ay2
    lassign [dict get $macro_box $second] bx1 by1 bx2 by2
    set gap_x [expr {max($bx1 - $ax2, $ax1 - $bx2)}]
    set gap_y [expr {max($by1 - $ay2, $ay1 - $by2)}]
    if {$gap_x > 0 && $gap_x <= 2 * $macro_halo && $gap_y < 0} {
      set x1 [expr {min($ax2, $bx2) - $macro_halo}]
      set x2 [expr {max($ax1, $bx1) + $macro_halo}]
      if {$ay1 <= $core_y1} {
        set y1 [expr {min($ay2, $by2)}]
        set y2 [expr {$y1 + $macro_halo + $mouth_depth}]
      } else {
        set y2 [expr {max($ay1, $by1)}]
        set y1 [expr {$y2 - $macro_halo - $mouth_depth}]
      }
    } elseif {$gap_y > 0 && $gap_y <= 2 * $macro_halo && $gap_x < 0} {
      set y1 [expr {min($ay2, $by2) - $macro_halo}]
      set y2 [expr {max($ay1, $by1) + $macro_halo}]
      if {$ax1 <= $core_x1} {
        set x1 [expr {min($ax2, $bx2)}]
        set x2 [expr {$x1 + $macro_halo + $mouth_depth}]
      } else {
        set x2 [expr {max($ax1, $bx1)}]
        set x1 [expr {$x2 - $macro_halo - $mouth_depth}]
      }
    } else {
      continue
    }
    set blockage [odb::dbBlockage_create $block [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
    $blockage setSoft
    puts "channel mouth between $first and $second: [format {%.1f %.1f %.1f %.1f} $x1 $y1 $x2 $y2]"
  }
}

# Scan pin pocket
# The south-west corner lies behind u_ibuf and u_dl128, whose pins face the core, so no
# data path passes through it. Left open, it drew FFT registers away from their logic,
# and their clock tree spanned u_ibuf. It is kept for the buffers of the scan and test
# pins below it. A hard blockage keeps global placement out, and placement turns it
# into a fence for the port buffers once they exist, since the global placer diverges
# on an empty fence.
lassign [dict get $macro_box u_ibuf] - ibuf_bottom - -
lassign [dict get $macro_box u_dl128] dl128_left - - -
set pocket [list $core_x1 $core_y1 [expr {$dl128_left - $macro_halo}] [expr {$ibuf_bottom - $macro_halo}]]
odb::dbBlockage_create $block {*}[lmap value $pocket {dbu $value}]
puts "scan pin pocket: [format {%.1f %.1f %.1f %.1f} {*}$pocket]"

# Pins
# Each group is spread evenly over a window on its edge, bits in order, and the windows
# follow the macros that bound them.
set placed_ports {}
proc place_group {patterns edge low high} {
  global pin_layer_vertical pin_layer_horizontal die_width die_height placed_ports
  set ports {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      if {$name ni $placed_ports} {
        lappend ports $name
      }
    }
  }
  set ports [lsort -dictionary -unique $ports]
  if {![llength $ports]} {
    error "no ports match $patterns"
  }
  set step [expr {($high - $low) / [llength $ports]}]
  set position [expr {$low + $step / 2}]
  foreach port $ports {
    switch $edge {
      west { set layer $pin_layer_horizontal; set location [list 0 $position] }
      east { set layer $pin_layer_horizontal; set location [list $die_width $position] }
      south { set layer $pin_layer_vertical; set location [list $position 0] }
      north { set layer $pin_layer_vertical; set location [list $position $die_height] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size {0.4 0.8} -force_to_die_boundary
    lappend placed_ports $port
    set position [expr {$position + $step}]
  }
  return [llength $ports]
}

lassign [dict get $macro_box u_ibuf] - - - ibuf_top
lassign [dict get $macro_box u_code0] - code0_bottom - -
lassign [dict get $macro_box u_plane] - - - plane_top
lassign [dict get $macro_box u_code1] - - code1_right -
lassign [dict get $macro_box u_dl128] dl128_left - dl128_right -
lassign [dict get $macro_box u_dl64] dl64_left - - -
set north_row_bottom [expr {$core_y2 - [dict get $row_size north]}]

suppress_message PPL 70
place_group $clock_reset_pins south [expr {$dl128_right + $pin_margin}] [expr {$dl64_left - $pin_margin}]
place_group $scan_pins south [expr {$core_x1 + $pin_margin}] [expr {$dl128_left - $pin_margin}]
place_group $stream_pins west [expr {$ibuf_top + $pin_margin}] [expr {$code0_bottom - $pin_margin}]
place_group $report_pins east [expr {$plane_top + $pin_margin}] [expr {$north_row_bottom - $pin_margin}]
place_group $register_pins north [expr {$code1_right + $pin_margin}] [expr {$core_x2 - $pin_margin}]
set unplaced {}
foreach port [get_ports *] {
  if {[get_full_name $port] ni $placed_ports} {
    lappend unplaced [get_full_name $port]
  }
}
if {[llength $unplaced]} {
  error "ports outside every pin group: $unplaced"
}

# Report
set handle [open $reports/2_floorplan.txt w]
puts $handle "die [format %.2f $die_width] x [format %.2f $die_height] um, core [format %.2f $core_width] x [format %.2f $core_height] um"
puts $handle "cell area [format %.0f $cell_area] um2, macro area [format %.0f $macro_area] um2"
puts $handle "utilization [format %.1f $utilization]%"
puts $handle "instances [llength [$block getInsts]]"
dict for {name box} $macro_box {
  puts $handle "$name [lindex [dict get $macro_plan $name] 2] $box"
}
close $handle
puts [exec cat $reports/2_floorplan.txt]

write_db $out/2_floorplan.odb
