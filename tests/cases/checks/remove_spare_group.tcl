# Layout copy without the spare group that alone reaches the most registers
source scripts/spares/common.tcl

set block [read_database $::env(CHECK_ODB)]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set reach [expr {$spare_reach * $unit}]
set spares [spare_cells $block]
set centres [group_centres $spares]

# Registers that one group alone reaches
set sole [dict create]
foreach inst [registers $block] {
  lassign [centre $inst] x y
  set within {}
  dict for {group centre} $centres {
    lassign $centre centre_x centre_y
    if {abs($centre_x - $x) + abs($centre_y - $y) <= $reach} {
      lappend within $group
    }
  }
  if {[llength $within] == 1} {
    dict incr sole [lindex $within 0]
  }
}
if {![dict size $sole]} {
  error "every register is within reach of two groups, so removing one group leaves none out of reach"
}
set chosen [lindex [lsort -stride 2 -index 1 -integer -decreasing $sole] 0]

# The group's tie nets and cells
# Both are dont_touch, which odb will neither disconnect nor destroy.
set cells {}
foreach spare $spares {
  lassign $spare group kind inst
  if {$group ne $chosen} continue
  $inst setDoNotTouch 0
  lappend cells $inst
}
set tie_nets [lmap net [$block getNets] {
  if {[string match spare_${chosen}_tie*_net [$net getName]]} { set net } else continue
}]
foreach net $tie_nets {
  $net setDoNotTouch 0
  odb::dbNet_destroy $net
}
foreach inst $cells {
  odb::dbInst_destroy $inst
}

lassign [dict get $centres $chosen] x y
puts [format "removed spare group %s at %.2f %.2f um, the only group in reach of %d registers" \
  $chosen [expr {$x / $unit}] [expr {$y / $unit}] [dict get $sole $chosen]]
write_db $::env(CHECK_DAMAGED)
