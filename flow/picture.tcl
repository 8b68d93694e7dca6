# Layout picture: macros, and the cells of each unit in its own colour
set database $::env(DATABASE)
set drawing $::env(DRAWING)
set width 1000

read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set scale [expr {double($width) / [$die dx]}]
set height [expr {round([$die dy] * $scale)}]
set legend_height 40

proc pixel_x {x} {
  return [format %.1f [expr {$x * $::scale}]]
}

proc pixel_y {y} {
  return [format %.1f [expr {$::height - $y * $::scale}]]
}

# Units, by the first name in an instance's path
set colours {
  u_fft #e6194b
  u_code_mult #3cb44b
  u_fold #ffe119
  u_sorter #4363d8
  u_report #f58231
  u_stream #911eb4
  u_regs #42d4f4
  u_code_banks #f032e6
  u_sequencer #bfef45
}
set other #808080

set handle [open $drawing w]
puts $handle "viewbox 0 0 $width [expr {$height + $legend_height}]"
puts $handle "fill black rectangle 0 0 $width [expr {$height + $legend_height}]"
puts $handle "fill #202020 rectangle 0 0 $width $height"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set unit [lindex [split [$inst getName] "."] 0]
  set colour [expr {[dict exists $colours $unit] ? [dict get $colours $unit] : $other}]
  set box [$inst getBBox]
  puts $handle "fill $colour rectangle [pixel_x [$box xMin]] [pixel_y [$box yMax]] [pixel_x [$box xMax]] [pixel_y [$box yMin]]"
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x1 [pixel_x [$box xMin]]
  set y1 [pixel_y [$box yMax]]
  set x2 [pixel_x [$box xMax]]
  set y2 [pixel_y [$box yMin]]
  puts $handle "fill #c0c0c0 stroke white rectangle $x1 $y1 $x2 $y2"
  set name [lindex [split [$inst getName] "."] end-1]
  puts $handle "stroke none fill black font-size 14 text [expr {($x1 + $x2) / 2 - 20}] [expr {($y1 + $y2) / 2 + 5}] '$name'"
}

set x 8
dict for {unit colour} $colours {
  puts $handle "stroke none fill $colour rectangle $x [expr {$height + 14}] [expr {$x + 12}] [expr {$height + 26}]"
  puts $handle "fill white font-size 13 text [expr {$x + 16}] [expr {$height + 25}] '$unit'"
  incr x [expr {28 + 8 * [string length $unit]}]
}
close $handle
