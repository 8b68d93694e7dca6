# Setup slack through every delay and hold cell of a routed block, worst first, from a
# sign-off run's layout and parasitics (CHECK_ODB, CHECK_SPEF_DIR, CHECK_CONSTRAINTS, CLK_PERIOD_NS)
source scripts/checks/common.tcl
load_session $::env(CHECK_ODB) $::env(CHECK_SPEF_DIR) func slow
set rows {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![string match hold* $name] && ![string match *dlygate* [[$inst getMaster] getName]]} continue
  set pin [sta::find_pin $name/X]
  if {$pin eq ""} continue
  set slack [get_property $pin slack_max]
  lappend rows [list $slack $name [[$inst getMaster] getName]]
}
set rows [lsort -real -index 0 $rows]
puts "delay and hold cells: [llength $rows]"
foreach row [lrange $rows 0 9] { puts "  [format %.3f [lindex $row 0]] [lindex $row 1] [lindex $row 2]" }
set below 0
foreach row $rows { if {[lindex $row 0] < 0.1} { incr below } }
puts "cells on paths below 0.1 ns of setup: $below"
