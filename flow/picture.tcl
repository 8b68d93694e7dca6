# Layout picture: macros, and the cells of each unit in its own colour
source scripts/spares/common.tcl
set database $::env(DATABASE)
set drawing $::env(DRAWING)
set width 1000

read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set scale [expr {double($width) / [$die dx]}]
set height [expr {round([$die dy] * $scale)}]
set legend_height 92

proc pixel_x {x} {
  return [format %.1f [expr {$x * $::scale}]]
}

proc pixel_y {y} {
  return [format %.1f [expr {$::height - $y * $::scale}]]
}

# Units, by the first name in an instance's path
set colours {
  u_stream #911eb4
  u_sequencer #bfef45
  u_frame_input #9a6324
  u_fft #e6194b
  u_frame_output #469990
  u_code_mult #3cb44b
  u_fold #ffe119
  u_sorter #4363d8
  u_report #f58231
  u_regs #42d4f4
  u_code_banks #f032e6
}
set other #808080
set spare #ffffff
# Spares that a metal-only fix uses, drawn at least 6 pixels wide to stay visible
set used_spare #ff2020

# Attributed cells are drawn halfway between their unit's colour and white.
proc lighter {colour} {
  scan $colour #%2x%2x%2x red green blue
  return [format #%02x%02x%02x {*}[lmap value [list $red $green $blue] {expr {(255 + $value) / 2}}]]
}

proc has_pin {inst name} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq $name} {
      return 1
    }
  }
  return 0
}

# Clock tree
# Every cell reached from a clock port before a register or macro is a clock cell,
# clock gates and their head buffers included, and the nets on the way are left out
# of the search below.
set clock_cells [dict create]
set clock_nets [dict create]
set queue {}
foreach port {clk s_axil_aclk} {
  lappend queue [[$block findBTerm $port] getNet]
}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $clock_nets [$net getId]]} continue
  dict set clock_nets [$net getId] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [dict exists $clock_cells [$inst getId]]} continue
    if {[[$inst getMaster] isBlock] || [has_pin $inst Q]} continue
    dict set clock_cells [$inst getId] 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}

# Named cells
set unit_of [dict create]
set frontier {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller] || [dict exists $clock_cells [$inst getId]]} continue
  set unit [lindex [split [$inst getName] "."] 0]
  if {[dict exists $colours $unit]} {
    dict set unit_of [$inst getId] $unit
    lappend frontier $inst
  }
}

# Attribution
# Breadth-first over signal nets from the named cells, so an unnamed cell takes the
# unit of its nearest named cell. Between units at the same distance, the one with
# the most net connections to the previous ring wins, and an equal count goes to the
# unit listed first.
set unit_order [dict keys $colours]
while {[llength $frontier]} {
  set votes [dict create]
  set found [dict create]
  foreach inst $frontier {
    set unit [dict get $unit_of [$inst getId]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [dict exists $clock_nets [$net getId]]} continue
      foreach neighbour [$net getITerms] {
        set other_inst [$neighbour getInst]
        set id [$other_inst getId]
        if {[dict exists $unit_of $id] || [dict exists $clock_cells $id]} continue
        if {[[$other_inst getMaster] isFiller]} continue
        dict incr votes "$id $unit"
        dict set found $id $other_inst
      }
    }
  }
  set best [dict create]
  dict for {key connections} $votes {
    lassign $key id unit
    if {[dict exists $best $id]} {
      lassign [dict get $best $id] best_unit best_connections
      if {$connections < $best_connections} continue
      if {$connections == $best_connections && [lsearch $unit_order $unit] > [lsearch $unit_order $best_unit]} continue
    }
    dict set best $id [list $unit $connections]
  }
  set frontier {}
  dict for {id choice} $best {
    dict set unit_of $id [lindex $choice 0]
    lappend frontier [dict get $found $id]
  }
}

# Drawing
set handle [open $drawing w]
# Without antialiasing the picture keeps to its own few colours, which the 32-colour
# PNG then holds exactly.
puts $handle "stroke-antialias 0"
puts $handle "text-antialias 0"
puts $handle "viewbox 0 0 $width [expr {$height + $legend_height}]"
puts $handle "fill black rectangle 0 0 $width [expr {$height + $legend_height}]"
puts $handle "fill #202020 rectangle 0 0 $width $height"

set area [dict create named 0.0 attributed 0.0 clock 0.0 other 0.0 spare 0.0]
set count [dict create named 0 attributed 0 clock 0 other 0 spare 0]
set named_lines {}
set spare_lines {}
set used_lines {}
set used_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set id [$inst getId]
  set box [$inst getBBox]
  set rectangle "rectangle [pixel_x [$box xMin]] [pixel_y [$box yMax]] [pixel_x [$box xMax]] [pixel_y [$box yMin]]"
  set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[regexp {^spare_(g[0-9]+)_(.*)$} [$inst getName] -> group kind]} {
    dict set area spare [expr {[dict get $area spare] + $cell_area}]
    dict incr count spare
    if {[spare_state $group $kind $inst] eq "used"} {
      set x [expr {([pixel_x [$box xMin]] + [pixel_x [$box xMax]]) / 2}]
      set y [expr {([pixel_y [$box yMin]] + [pixel_y [$box yMax]]) / 2}]
      lappend used_lines "fill $used_spare rectangle [expr {$x - 3}] [expr {$y - 3}] [expr {$x + 3}] [expr {$y + 3}]"
      incr used_count
    } else {
      lappend spare_lines "fill $spare $rectangle"
    }
    continue
  }
  if {[dict exists $clock_cells $id] || ![dict exists $unit_of $id]} {
    set kind [expr {[dict exists $clock_cells $id] ? "clock" : "other"}]
    dict set area $kind [expr {[dict get $area $kind] + $cell_area}]
    dict incr count $kind
    puts $handle "fill $other $rectangle"
    continue
  }
  set colour [dict get $colours [dict get $unit_of $id]]
  if {[string match "[dict get $unit_of $id].*" [$inst getName]]} {
    dict set area named [expr {[dict get $area named] + $cell_area}]
    dict incr count named
    lappend named_lines "fill $colour $rectangle"
  } else {
    dict set area attributed [expr {[dict get $area attributed] + $cell_area}]
    dict incr count attributed
    puts $handle "fill [lighter $colour] $rectangle"
  }
}
# Named cells go on top, so that registers stay visible among their logic, and spare
# cells above them.
puts $handle [join $named_lines "\n"]
puts $handle [join $spare_lines "\n"]
puts $handle [join $used_lines "\n"]

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x1 [pixel_x [$box xMin]]
  set y1 [pixel_y [$box yMax]]
  set x2 [pixel_x [$box xMax]]
  set y2 [pixel_y [$box yMin]]
  puts $handle "fill #c0c0c0 stroke white rectangle $x1 $y1 $x2 $y2"
  set name [lindex [split [$inst getName] "."] end-1]
  puts $handle "stroke none fill black font-size 14 text [expr {($x1 + $x2) / 2 - 4 * [string length $name]}] [expr {($y1 + $y2) / 2 + 5}] '$name'"
}

# Legend
# Each unit shows its named colour and its lighter attributed colour, six units a line.
set x 8
set y [expr {$height + 8}]
set column 0
dict for {unit colour} $colours {
  puts $handle "stroke none fill $colour rectangle $x $y [expr {$x + 10}] [expr {$y + 12}]"
  puts $handle "fill [lighter $colour] rectangle [expr {$x + 10}] $y [expr {$x + 20}] [expr {$y + 12}]"
  puts $handle "fill white font-size 13 text [expr {$x + 25}] [expr {$y + 11}] '$unit'"
  incr x [expr {34 + 8 * [string length $unit]}]
  if {[incr column] == 6} {
    set x 8
    incr y 20
    set column 0
  }
}
incr y 20
puts $handle "stroke none fill $other rectangle 8 $y 28 [expr {$y + 12}]"
puts $handle "fill white font-size 13 text 33 [expr {$y + 11}] 'clock tree, or no unit. Dark: registers and ties named by their unit. Light: cells given the unit of the nearest named cell over nets.'"
incr y 20
puts $handle "stroke none fill $spare rectangle 8 $y 28 [expr {$y + 12}]"
puts $handle "fill white font-size 13 text 33 [expr {$y + 11}] 'spare cells'"
if {$used_count} {
  puts $handle "stroke none fill $used_spare rectangle 140 $y 160 [expr {$y + 12}]"
  puts $handle "fill white font-size 13 text 165 [expr {$y + 11}] 'spare cells in use ($used_count)'"
}
close $handle

# Share of the cell area, fill left out
set total [tcl::mathop::+ {*}[dict values $area]]
foreach kind {named attributed clock other spare} {
  puts [format "%-10s %6d cells %5.1f%% of cell area" $kind [dict get $count $kind] [expr {100.0 * [dict get $area $kind] / $total}]]
}
