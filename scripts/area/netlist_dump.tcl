# Instances with master and area, and every signal net's pins, of a database
# AREA_ODB is the database, AREA_DUMP the output folder.

set out $::env(AREA_DUMP)
file mkdir $out
read_db $::env(AREA_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set table [open $out/instances.tsv w]
puts $table "instance\tcell\tarea_um2\tsource\tx_um\ty_um"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  puts $table [join [list [$inst getName] [$master getName] [format %.4f $area] [$inst getSourceType] [format %.2f $x] [format %.2f $y]] \t]
}
close $table

set nets [open $out/nets.tsv w]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set pins {}
  foreach iterm [$net getITerms] {
    set direction [expr {[$iterm isOutputSignal] ? "out" : "in"}]
    lappend pins "[[$iterm getInst] getName]:[[$iterm getMTerm] getName]:$direction"
  }
  puts $nets "[$net getName]\t[$net getSigType]\t[join $pins { }]"
}
close $nets

lassign [list [$block getDieArea] [$block getCoreArea]] die core
set handle [open $out/outline.txt w]
puts $handle "die [expr {double([$die dx]) / $units}] [expr {double([$die dy]) / $units}]"
puts $handle "core [expr {double([$core dx]) / $units}] [expr {double([$core dy]) / $units}]"
close $handle
