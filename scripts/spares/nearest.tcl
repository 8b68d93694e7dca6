# Nearest free spares of one kind to an instance or a point
source scripts/spares/common.tcl

set block [read_database $::env(DATABASE)]
set unit [expr {double([$block getDbUnitsPerMicron])}]

set family [expr {[info exists ::env(KIND)] ? $::env(KIND) : ""}]
set families [lsort -unique [lmap kind [spare_kinds] {kind_family $kind}]]
if {$family ni $families} {
  error "unknown spare kind '$family', expected one of: [join $families {, }]"
}

set count [expr {[info exists ::env(COUNT)] && $::env(COUNT) ne "" ? $::env(COUNT) : 5}]
if {![string is integer -strict $count] || $count < 1} {
  error "COUNT must be a positive whole number, not '$count'"
}

# Origin
# Names in the database keep the escapes of the netlist (buffer_q\[3\]), so a name
# given without them is tried with them too.
if {[info exists ::env(INSTANCE)] && $::env(INSTANCE) ne ""} {
  set name $::env(INSTANCE)
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $name in $::env(DATABASE)"
  }
  lassign [centre $inst] x y
  set origin "[$inst getName] at [format {%.2f %.2f} [expr {$x / $unit}] [expr {$y / $unit}]]"
} elseif {[info exists ::env(POINT)] && $::env(POINT) ne ""} {
  set point $::env(POINT)
  if {[llength $point] != 2 || ![string is double -strict [lindex $point 0]] || ![string is double -strict [lindex $point 1]]} {
    error "POINT must be \"x y\" in um, not '$point'"
  }
  set x [expr {[lindex $point 0] * $unit}]
  set y [expr {[lindex $point 1] * $unit}]
  set origin "point [format {%.2f %.2f} {*}$point]"
} else {
  error "give INSTANCE or POINT"
}

set candidates {}
foreach spare [spare_cells $block] {
  lassign $spare group kind spare_inst
  if {[kind_family $kind] ne $family || [spare_state $group $kind $spare_inst] ne "free"} continue
  lassign [centre $spare_inst] spare_x spare_y
  set distance [expr {(abs($spare_x - $x) + abs($spare_y - $y)) / $unit}]
  lappend candidates [list [$spare_inst getName] $distance [expr {$spare_x / $unit}] [expr {$spare_y / $unit}]]
}
if {![llength $candidates]} {
  error "no free $family spare in $::env(DATABASE)"
}

puts "Nearest free $family spares to $origin (um, Manhattan)"
puts [format "%-24s %9s %9s %9s" name distance x y]
foreach candidate [lrange [lsort -real -index 1 $candidates] 0 [expr {$count - 1}]] {
  lassign $candidate name distance spare_x spare_y
  puts [format "%-24s %9.2f %9.2f %9.2f" $name $distance $spare_x $spare_y]
}
