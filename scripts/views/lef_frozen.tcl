# Abstract LEF against the frozen one that the chip's floorplan holds
source scripts/views/common.tcl

open_report view_lef_frozen
set lef_file [required CHECK_LEF]
set frozen_file [required CHECK_FROZEN_LEF]
if {![file isfile $frozen_file]} {
  puts "no frozen LEF $frozen_file, so the check cannot run"
  exit 1
}
set misses 0

# Line by line, white space aside
proc statements {path} {
  set lines {}
  foreach line [split [read_file $path] \n] {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words]} {
      lappend lines [join $words " "]
    }
  }
  return $lines
}
set lines [statements $lef_file]
set frozen [statements $frozen_file]

set count [expr {max([llength $lines], [llength $frozen])}]
for {set index 0} {$index < $count} {incr index} {
  set line [lindex $lines $index]
  set expected [lindex $frozen $index]
  if {$line eq $expected} continue
  if {[incr misses] <= 20} {
    say "statement [expr {$index + 1}]: '$line', release has '$expected'"
  }
}
if {$misses > 20} {
  say "and [expr {$misses - 20}] more"
}
say "$lef_file: [llength $lines] statements, $frozen_file: [llength $frozen]"
verdict $misses
