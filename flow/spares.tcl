# Spare cell groups, added after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set group_height [expr {2 * $row_height}]

# Group layout
# Cells take the shorter of two rows in turn, in the order of spare_group.
proc spare_layout {kinds} {
  global db
  set cells {}
  set ends {0 0}
  foreach {kind master_name} $kinds {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare kind $kind: no master $master_name"
    }
    set row [expr {[lindex $ends 0] <= [lindex $ends 1] ? 0 : 1}]
    lappend cells [list $kind $master $row [lindex $ends $row]]
    lset ends $row [expr {[lindex $ends $row] + [$master getWidth]}]
  }
  return [list $cells [tcl::mathfunc::max {*}$ends]]
}

# Flops
# Groups on alternate tiles of the grid, like the black squares of a chessboard, carry a
# flop on clk, and so does the group beside the logic at each port in
# spare_anchors. A group within spare_reach of spare_aclk_registers or more registers on
# s_axil_aclk also carries a flop on that clock.
foreach flops {{} dff dff_aclk {dff dff_aclk}} {
  set kinds {}
  foreach kind $flops {
    lappend kinds $kind $spare_flop
  }
  set layouts($flops) [spare_layout [concat $kinds $spare_group]]
}
set aclk_registers {}
foreach cell [all_registers -clock s_axil_aclk -cells] {
  lappend aclk_registers [[sta::sta_to_db_inst $cell] getLocation]
}

proc spare_flops {x y clk} {
  global aclk_registers spare_reach spare_aclk_registers
  set flops [expr {$clk ? "dff" : ""}]
  set count 0
  foreach location $aclk_registers {
    lassign $location register_x register_y
    if {abs($register_x - $x) + abs($register_y - $y) <= [dbu $spare_reach]} {
      incr count
    }
  }
  if {$count >= $spare_aclk_registers} {
    lappend flops dff_aclk
  }
  return $flops
}

# Free space
# A group lies wholly on two rows that span it, clear of every blockage, macro and
# other group by spare_keepout.
set keepout [dbu $spare_keepout]
set obstacles {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set rows_at [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

proc spare_row_orient {y x1 x2} {
  global rows_at
  if {![dict exists $rows_at $y]} {
    return ""
  }
  foreach span [dict get $rows_at $y] {
    lassign $span start end orient
    if {$start <= $x1 && $end >= $x2} {
      return $orient
    }
  }
  return ""
}

proc spare_fits {x y width} {
  global obstacles keepout group_height row_height sites
  set x2 [expr {$x + $width}]
  set y2 [expr {$y + $group_height}]
  if {[spare_row_orient $y $x $x2] eq "" || [spare_row_orient [expr {$y + $row_height}] $x $x2] eq ""} {
    return 0
  }
  foreach box [concat $obstacles [lmap site $sites {lrange $site 1 4}]] {
    lassign $box bx1 by1 bx2 by2
    if {$x < $bx2 + $keepout && $x2 > $bx1 - $keepout && $y < $by2 + $keepout && $y2 > $by1 - $keepout} {
      return 0
    }
  }
  return 1
}

# Sites
# A group is placed as near its centre as the free space allows within spare_shift.
# Anchor groups come first, at the middle of the cells on their ports' nets, and of the
# loads behind a port buffer. Then each tile of the grid gets a group at its centre, and a
# tile whose centre lies deeper than spare_shift inside a macro gets none.
proc spare_site {centre_x centre_y flops} {
  global core row_height site_width group_height rows_at spare_shift layouts sites
  set shift [dbu $spare_shift]
  set width [lindex $layouts($flops) 1]
  set row_0 [expr {round(($centre_y - $group_height / 2.0 - [$core yMin]) / $row_height)}]
  set site_0 [expr {round(($centre_x - $width / 2.0 - [$core xMin]) / $site_width)}]
  set rows_reach [expr {$shift / $row_height + 1}]
  set sites_reach [expr {$shift / $site_width + 1}]
  set best ""
  for {set dy -$rows_reach} {$dy <= $rows_reach} {incr dy} {
    set y [expr {[$core yMin] + ($row_0 + $dy) * $row_height}]
    if {![dict exists $rows_at $y]} continue
    for {set dx -$sites_reach} {$dx <= $sites_reach} {incr dx 2} {
      set x [expr {[$core xMin] + ($site_0 + $dx) * $site_width}]
      set distance [expr {abs($x + $width / 2.0 - $centre_x) + abs($y + $group_height / 2.0 - $centre_y)}]
      if {$distance > $shift || ($best ne "" && $distance >= [lindex $best 0])} continue
      if {[spare_fits $x $y $width]} {
        set best [list $distance $x $y]
      }
    }
  }
  if {$best ne ""} {
    lassign $best distance x y
    lappend sites [list $flops $x $y [expr {$x + $width}] [expr {$y + $group_height}]]
  }
  return $best
}

set sites {}
foreach pattern $spare_anchors {
  set cells {}
  foreach port [$block getBTerms] {
    if {![string match $pattern [$port getName]] || [$port getNet] eq "NULL"} continue
    foreach iterm [[$port getNet] getITerms] {
      set inst [$iterm getInst]
      set near [list $inst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        foreach pin {A X} {
          set net [[$inst findITerm $pin] getNet]
          if {$net eq "NULL"} continue
          foreach other [$net getITerms] {
            lappend near [$other getInst]
          }
        }
      }
      foreach other $near {
        dict set cells [$other getName] [$other getLocation]
      }
    }
  }
  if {![dict size $cells]} {
    error "spare anchor $pattern: no cells at its ports"
  }
  set sum_x 0
  set sum_y 0
  dict for {name location} $cells {
    incr sum_x [lindex $location 0]
    incr sum_y [lindex $location 1]
  }
  set centre_x [expr {$sum_x / [dict size $cells]}]
  set centre_y [expr {$sum_y / [dict size $cells]}]
  if {[spare_site $centre_x $centre_y [spare_flops $centre_x $centre_y 1]] eq ""} {
    error "spare anchor $pattern: no free site within $spare_shift um of [microns $centre_x] [microns $centre_y]"
  }
}

set columns [expr {int(round([microns [$core dx]] / [lindex $spare_pitch 0]))}]
set lines [expr {int(round([microns [$core dy]] / [lindex $spare_pitch 1]))}]
set tile_x [expr {double([$core dx]) / $columns}]
set tile_y [expr {double([$core dy]) / $lines}]
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set centre_x [expr {[$core xMin] + ($column + 0.5) * $tile_x}]
    set centre_y [expr {[$core yMin] + ($line + 0.5) * $tile_y}]
    spare_site $centre_x $centre_y [spare_flops $centre_x $centre_y [expr {($column + $line) % 2 == 0}]]
  }
}

# Reset and scan-enable taps
# A spare flop takes its reset and scan enable from the net of the nearest flop of its
# clock that is fed by the same buffer tree as most of that clock's flops, where the net
# has room under the fanout limit. For clk that tree is the core reset.
proc spare_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc spare_taps {clock pin} {
  set taps {}
  set count [dict create]
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [string match spare_* [$inst getName]]} continue
    set net [$iterm getNet]
    if {![info exists ::spare_roots($net)]} {
      set ::spare_roots($net) [spare_root $net]
    }
    dict incr count $::spare_roots($net)
    lappend taps [list {*}[$inst getLocation] $net]
  }
  set main [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]
  if {$main eq ""} {
    error "no $pin tap on $clock for the spare flops"
  }
  puts "spares: $pin on $clock from the tree of [$main getName], [dict get $count $main] of [llength $taps] flops"
  return [lmap tap $taps { if {$::spare_roots([lindex $tap 2]) eq $main} { set tap } else continue }]
}

proc spare_nearest {taps x y} {
  global eco_fanout_limit
  set best ""
  foreach tap $taps {
    lassign $tap tap_x tap_y net
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {[llength [$net getITerms]] > $eco_fanout_limit} {
      set distance [expr {$distance + 1e9}]
    }
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  return [lindex $best 1]
}

foreach clock {clk s_axil_aclk} {
  set clock_net($clock) [[$block findBTerm $clock] getNet]
  set reset_taps($clock) [spare_taps $clock RESET_B]
  set enable_taps($clock) [spare_taps $clock SCE]
}

# Groups
# Every input is held by a tie cell of the group, each tie taking at most
# spare_tie_loads. Gates and ties are dont_touch and fixed in place. Flops stay free
# for the tree builder and for repair, which may size them up, and the scan stage puts
# them on a chain.
set index 0
set created 0
foreach site $sites {
  lassign $site flops origin_x origin_y
  set prefix [format spare_g%02d $index]
  set ties {}
  set gates {}
  foreach cell [lindex $layouts($flops) 0] {
    lassign $cell kind master row x
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    set y [expr {$origin_y + $row * $row_height}]
    set x [expr {$origin_x + $x}]
    $inst setOrient [spare_row_orient $y $x [expr {$x + [$master getWidth]}]]
    $inst setLocation $x $y
    $inst setPlacementStatus [expr {[$master findMTerm CLK] eq "NULL" ? "FIRM" : "PLACED"}]
    incr created
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK RESET_B SCD SCE}} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs]} {
      lappend gates [list $inst $kind $inputs]
    } else {
      set net [odb::dbNet_create $block ${prefix}_${kind}_net]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      lappend ties [list $net 0]
    }
  }

  # A group with flops on both clocks has 29 inputs for four ties of seven, and takes
  # up to the fanout limit on a tie where it must.
  foreach gate $gates {
    lassign $gate inst kind inputs
    set tie_index 0
    set limit $spare_tie_loads
    while {[lindex $ties $tie_index 1] + [llength $inputs] > $limit} {
      if {[incr tie_index] >= [llength $ties]} {
        if {$limit >= $eco_fanout_limit} {
          error "$prefix: the tie cells cannot hold every input"
        }
        set tie_index 0
        set limit $eco_fanout_limit
      }
    }
    foreach iterm $inputs {
      $iterm connect [lindex $ties $tie_index 0]
    }
    lset ties $tie_index 1 [expr {[lindex $ties $tie_index 1] + [llength $inputs]}]
    if {[$inst findITerm CLK] eq "NULL"} continue
    set flop_clock [expr {$kind eq "dff_aclk" ? "s_axil_aclk" : "clk"}]
    set centre [$inst getLocation]
    [$inst findITerm CLK] connect $clock_net($flop_clock)
    [$inst findITerm RESET_B] connect [spare_nearest $reset_taps($flop_clock) {*}$centre]
    [$inst findITerm SCE] connect [spare_nearest $enable_taps($flop_clock) {*}$centre]
  }
  incr index
}

# Supplies first, since global_connect skips dont_touch cells
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst findITerm CLK] eq "NULL"} {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}
puts "spares: $index groups, $created cells"
