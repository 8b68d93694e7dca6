# Spare cells of a layout, one row each, and a count by group
source scripts/spares/common.tcl

set database $::env(DATABASE)
set block [read_database $database]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set spares [spare_cells $block]
if {![llength $spares]} {
  error "no spare cells in $database"
}

set handle [open $::env(INVENTORY) w]
puts $handle "# Written by scripts/spares/inventory.tcl from $database"
puts $handle [join {name group kind cell x y clock state} \t]
foreach spare $spares {
  lassign $spare group kind inst
  lassign [centre $inst] x y
  set clock [expr {[$inst findITerm CLK] eq "NULL" ? "-" : [clock_source $inst]}]
  set state [spare_state $group $kind $inst]
  puts $handle [join [list [$inst getName] $group $kind [[$inst getMaster] getName] \
    [format %.2f [expr {$x / $unit}]] [format %.2f [expr {$y / $unit}]] $clock $state] \t]
  dict incr cells $group
  dict incr free $group [expr {$state eq "free"}]
}

# Group summary
puts $handle "# group\tcells\tfree"
dict for {group count} $cells {
  puts $handle "# $group\t$count\t[dict get $free $group]"
}
close $handle

set total_free [tcl::mathop::+ {*}[dict values $free]]
puts "spares: [dict size $cells] groups, [llength $spares] cells, $total_free free, written to $::env(INVENTORY)"
