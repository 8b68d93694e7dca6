# Abstract LEF against the routed database: size, pins, edges, layers, supplies and obstructions
source flow/settings.tcl
source scripts/views/common.tcl

open_report view_lef
set lef_file [required CHECK_LEF]
set misses 0
set listed 0

proc miss {text} {
  if {[incr ::listed] <= 40} {
    say $text
  }
  incr ::misses
}

# LEF, line by line
# Every line must be one of the statements that an abstract of a block holds.
set macro ""
set size {}
set pins {}
set obstructions {}
set context {}
set number 0
foreach line [split [read_file $lef_file] \n] {
  incr number
  set words [regexp -all -inline {\S+} $line]
  if {![llength $words]} continue
  set scope [lindex $context end]
  switch -regexp -matchvar match -- [join $words " "] {
    {^(VERSION \S+|BUSBITCHARS "\[\]"|DIVIDERCHAR "/") ;$} {}
    {^UNITS$} { lappend context units }
    {^DATABASE MICRONS \d+ ;$} {}
    {^MACRO (\S+)$} { set macro [lindex $match 1]; lappend context macro }
    {^FOREIGN (\S+) 0 0 ;$} {}
    {^CLASS (\S+) ;$} { set class [lindex $match 1] }
    {^SIZE (\S+) BY (\S+) ;$} { set size [lrange $match 1 2] }
    {^PIN (\S+)$} {
      set pin [lindex $match 1]
      dict set pins $pin {direction {} use {} shapes {}}
      lappend context pin
    }
    {^DIRECTION (\S+) ;$} { dict set pins $pin direction [lindex $match 1] }
    {^USE (\S+) ;$} { dict set pins $pin use [lindex $match 1] }
    {^PORT$} { lappend context port }
    {^OBS$} { lappend context obs }
    {^LAYER (\S+) ;$} { set layer [lindex $match 1] }
    {^RECT (\S+) (\S+) (\S+) (\S+) ;$} {
      set shape [list $layer {*}[lmap value [lrange $match 1 4] {format %.3f $value}]]
      if {$scope eq "port"} {
        dict set pins $pin shapes [linsert [dict get $pins $pin shapes] end $shape]
      } elseif {$scope eq "obs"} {
        lappend obstructions $shape
      } else {
        miss "line $number: a shape outside a pin or obstruction"
      }
    }
    {^END( \S+)?$} { set context [lrange $context 0 end-1] }
    default { miss "line $number: unparsed: [string trim $line]" }
  }
}
if {$context ne "" && $context ne "{}"} {
  miss "the LEF ends inside [join $context { and }]"
}

# Routed database
read_db [existing [required CHECK_ODB]]
set block [ord::get_db_block]
set die [$block getDieArea]
set x0 [$die xMin]
set y0 [$die yMin]
set units [$block getDbUnitsPerMicron]
proc microns {value origin} {
  return [format %.3f [expr {double($value - $origin) / $::units}]]
}
set die_size [list [microns [$die xMax] $x0] [microns [$die yMax] $y0]]

say "LEF $lef_file against [file tail [required CHECK_ODB]] of [$block getName]"
say "die [join $die_size { x }] um, LEF size [join [lmap value $size {format %.3f $value}] { x }] um"
if {$macro ne [$block getName]} {
  miss "macro '$macro', block '[$block getName]'"
}
if {![info exists class] || $class ne "BLOCK"} {
  miss "macro class is not BLOCK"
}
if {[llength $size] != 2 || [lmap value $size {format %.3f $value}] ne $die_size} {
  miss "size $size is not the die's $die_size"
}

# Planned edge of each port, in the order that flow/floorplan.tcl places the groups
set plan {clock_reset_pins south scan_pins south stream_pins west report_pins east register_pins north}
set planned_layer [dict create north $pin_layer_vertical south $pin_layer_vertical \
  east $pin_layer_horizontal west $pin_layer_horizontal]
proc planned_edge {name} {
  foreach {group edge} $::plan {
    foreach pattern [set ::$group] {
      if {[string match $pattern $name]} {
        return $edge
      }
    }
  }
  return none
}

proc edge_of {shape} {
  lassign $shape layer x1 y1 x2 y2
  lassign $::die_size width height
  set edges {}
  if {$x1 == 0} { lappend edges west }
  if {$x2 == $width} { lappend edges east }
  if {$y1 == 0} { lappend edges south }
  if {$y2 == $height} { lappend edges north }
  return [expr {[llength $edges] == 1 ? $edges : "none"}]
}

# Pins, one by one
set counts {}
set seen {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  lappend seen $name
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [microns [$box xMin] $x0] [microns [$box yMin] $y0] \
        [microns [$box xMax] $x0] [microns [$box yMax] $y0]]
    }
  }
  if {![dict exists $pins $name]} {
    miss "$name: in the database, not in the LEF"
    continue
  }
  set entry [dict get $pins $name]
  if {[dict get $entry direction] ne [$bterm getIoType]} {
    miss "$name: direction [dict get $entry direction], [$bterm getIoType] in the database"
  }
  if {[dict get $entry use] ne [$bterm getSigType]} {
    miss "$name: use [dict get $entry use], [$bterm getSigType] in the database"
  }
  if {[lsort [dict get $entry shapes]] ne [lsort $shapes]} {
    miss "$name: shapes [lsort [dict get $entry shapes]], database [lsort $shapes]"
  }

  if {[$bterm getSigType] in {POWER GROUND}} {
    set layers [lsort -unique [lmap shape [dict get $entry shapes] {lindex $shape 0}]]
    if {$layers ne "TopMetal1"} {
      miss "$name: supply shapes on $layers, not TopMetal1 alone"
    }
    dict incr counts [list supply TopMetal1 [$bterm getSigType]]
    continue
  }

  set edge [planned_edge $name]
  if {$edge eq "none"} {
    miss "$name: in no pin group of the floorplan"
    continue
  }
  set layer [dict get $planned_layer $edge]
  foreach shape [dict get $entry shapes] {
    if {[edge_of $shape] ne $edge || [lindex $shape 0] ne $layer} {
      miss "$name: [lindex $shape 0] on the [edge_of $shape] edge, planned $layer on the $edge edge"
    }
  }
  if {![llength [dict get $entry shapes]]} {
    miss "$name: no shape"
  }
  dict incr counts [list $edge $layer signal]
}
foreach name [dict keys $pins] {
  if {$name ni $seen} {
    miss "$name: in the LEF, not in the database"
  }
}
foreach supply {VDD VSS} {
  if {$supply ni $seen} {
    miss "$supply: no supply pin in the database"
  }
}

# Obstructions: every routing layer below TopMetal2 over the whole die, TopMetal2 free
set tech [ord::get_db_tech]
foreach tech_layer [$tech getLayers] {
  if {[$tech_layer getType] ne "ROUTING"} continue
  set name [$tech_layer getName]
  if {$name eq "TopMetal2"} break
  if {[list $name 0.000 0.000 {*}$die_size] ni $obstructions} {
    miss "$name: not obstructed over the whole die"
  }
}
foreach shape $obstructions {
  if {[lindex $shape 0] in {TopMetal2 TopVia2}} {
    miss "obstruction on [lindex $shape 0], which the chip owns"
  }
}
dict for {name entry} $pins {
  foreach shape [dict get $entry shapes] {
    if {[lindex $shape 0] in {TopMetal2 TopVia2}} {
      miss "$name: a shape on [lindex $shape 0], which the chip owns"
    }
  }
}

set rows {}
foreach key [lsort [dict keys $counts]] {
  lappend rows [list {*}$key [dict get $counts $key]]
}
say
table {edge layer use pins} $rows
say "obstructed: [join [lsort -unique [lmap shape $obstructions {lindex $shape 0}]] {, }]"
if {$listed > 40} {
  say "and [expr {$listed - 40}] more"
}
verdict $misses
