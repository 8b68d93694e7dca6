# Spare cell groups within reach of every register and of the channels beside the macros
source scripts/checks/common.tcl
source scripts/spares/common.tcl

set odb [required CHECK_ODB]
set block [read_database [existing $odb]]
set unit [expr {double([$block getDbUnitsPerMicron])}]
open_report spare_reach
set misses 0

proc location {x y} {
  return [format "%.2f %.2f" [expr {$x / $::unit}] [expr {$y / $::unit}]]
}

proc nearest_group {x y centres} {
  set best ""
  dict for {group centre} $centres {
    lassign $centre centre_x centre_y
    set distance [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $group]
    }
  }
  return $best
}

# Groups
set spares [spare_cells $block]
set centres [group_centres $spares]
if {![dict size $centres]} {
  error "no spare cell groups in $odb"
}
foreach spare $spares {
  lassign $spare group kind
  dict lappend kinds $group $kind
}
set flop_centres [dict create]
set aclk_groups 0
set incomplete_rows {}
dict for {group present} $kinds {
  if {"dff" in $present} {
    dict set flop_centres $group [dict get $centres $group]
  }
  incr aclk_groups [expr {"dff_aclk" in $present}]
  set missing [lmap kind [dict keys $spare_group] { if {$kind ni $present} { set kind } else continue }]
  if {[llength $missing]} {
    lappend incomplete_rows [list $group [location {*}[dict get $centres $group]] [join $missing {, }]]
    incr misses
  }
}
if {![dict size $flop_centres]} {
  error "no spare group with a flop on clk in $odb"
}

# Registers
# A register on clk also needs a group with a flop on clk within spare_flop_reach, which
# is longer than spare_reach since only half the groups carry one. A register whose
# clock is not traced to s_axil_aclk is held to it as well.
set reach [expr {$spare_reach * $unit}]
set flop_reach [expr {$spare_flop_reach * $unit}]
set worst_rows {}
# The nearest group of a point, its row, the worst so far and the misses
proc judge {label x y centres limit worst_name rows_name} {
  upvar 1 $worst_name worst $rows_name rows
  global unit misses
  lassign [nearest_group $x $y $centres] distance group
  set row [list $label [location $x $y] $group [format %.2f [expr {$distance / $unit}]]]
  if {$worst eq "" || $distance > [lindex $worst 0]} {
    set worst [list $distance $row]
  }
  if {$distance > $limit} {
    lappend rows $row
    incr misses
  }
}

set miss_rows {}
set flop_miss_rows {}
set register_count 0
set register_clocks [dict create]
set worst ""
set worst_flop ""
foreach inst [registers $block] {
  lassign [centre $inst] x y
  judge "register [$inst getName]" $x $y $centres $reach worst miss_rows
  incr register_count

  set clock [clock_source $inst]
  dict incr register_clocks $clock
  if {$clock eq "s_axil_aclk"} continue
  judge "register [$inst getName]" $x $y $flop_centres $flop_reach worst_flop flop_miss_rows
}
if {$worst eq ""} {
  error "no registers in $odb"
}
lappend worst_rows [lindex $worst 1]

# Channel points
# Points every 10 um on a ring 45 um outside each macro, just beyond its 40 um halo.
# Points outside the core or inside a macro or a hard blockage lie in no channel.
# Placement turns the scan pin pocket's blockage into an exclusive region, which keeps
# other cells out just the same, so such a region counts as a blockage too.
set obstacles {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
  if {[$region getRegionType] ne "EXCLUSIVE"} continue
  foreach box [$region getBoundaries] {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend macros $inst
}
set core [$block getCoreArea]
set margin [expr {round(45 * $unit)}]
set step [expr {round(10 * $unit)}]
set point_count 0
set worst ""
foreach inst $macros {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $margin}]
  set y1 [expr {[$box yMin] - $margin}]
  set x2 [expr {[$box xMax] + $margin}]
  set y2 [expr {[$box yMax] + $margin}]
  set points [list [list $x2 $y2]]
  for {set x $x1} {$x < $x2} {incr x $step} {
    lappend points [list $x $y1] [list $x $y2]
  }
  for {set y $y1} {$y < $y2} {incr y $step} {
    lappend points [list $x1 $y] [list $x2 $y]
  }
  foreach point $points {
    lassign $point x y
    if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} continue
    set blocked 0
    foreach obstacle $obstacles {
      lassign $obstacle ox1 oy1 ox2 oy2
      if {$x > $ox1 && $x < $ox2 && $y > $oy1 && $y < $oy2} {
        set blocked 1
        break
      }
    }
    if {$blocked} continue
    judge "channel point beside [$inst getName]" $x $y $centres $reach worst miss_rows
    incr point_count
  }
}
if {$worst ne ""} {
  lappend worst_rows [lindex $worst 1]
}

# Report
say "Spare cell reach: Manhattan distance (um) to the nearest group's centre, limit [format %.1f $spare_reach] um,"
say "and from a register on clk to the nearest group with a flop on clk, limit [format %.1f [expr {$flop_reach / $unit}]] um"
say
say "Groups: [dict size $centres], [dict size $flop_centres] with a flop on clk, $aclk_groups with one on s_axil_aclk"
set clock_counts {}
dict for {clock count} $register_clocks {
  lappend clock_counts "$count on $clock"
}
say "Registers: $register_count ([join $clock_counts {, }])"
say "Channel points: $point_count, beside [llength $macros] macros"
say
say "Farthest from a group"
say
table {Object Location Group Distance} $worst_rows
if {$worst_flop ne ""} {
  say
  say "Farthest from a flop on clk"
  say
  table {Object Location Group Distance} [list [lindex $worst_flop 1]]
}
if {[llength $miss_rows]} {
  say
  say "Beyond a group's reach"
  say
  table {Object Location Group Distance} $miss_rows
}
if {[llength $flop_miss_rows]} {
  say
  say "Beyond a flop's reach"
  say
  table {Object Location Group Distance} $flop_miss_rows
}
if {[llength $incomplete_rows]} {
  say
  say "Groups without every kind of spare_group"
  say
  table {Group Location Missing} $incomplete_rows
}
verdict $misses
