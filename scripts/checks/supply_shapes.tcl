# VDD and VSS wires, vias and macro supply pins of the routed layout, in microns
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(CHECK_SHAPES) w]

proc microns {values} {
  return [lmap value $values { expr {$value / $::scale} }]
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name"
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        puts $out [join [list wire $net_name [[$box getTechLayer] getName] \
          {*}[microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]] \t]
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      lassign [$box getViaXY] x y
      set cuts 0
      set cut_layer ""
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {[$layer getType] ne "CUT"} continue
        set cut_layer [$layer getName]
        incr cuts
      }
      puts $out [join [list via $net_name $cut_layer $cuts \
        {*}[microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]] \t]
    }
  }

  # Macro supply stripes carry the grid's current as wires do. The analysis also runs
  # the current through the supply pins of the cells, which are told apart as pins.
  foreach term [$net getITerms] {
    set kind [expr {[[[$term getInst] getMaster] isBlock] ? "wire" : "pin"}]
    foreach geometry [$term getGeometries] {
      lassign $geometry layer rect
      puts $out [join [list $kind $net_name [$layer getName] \
        {*}[microns [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]] \t]
    }
  }
}
close $out
