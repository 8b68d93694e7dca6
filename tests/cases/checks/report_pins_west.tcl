# Placed copy with every report stream pin moved from the east edge to the west edge
source flow/settings.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die_left [[$block getDieArea] xMin]

proc first_box {bterm} {
  return [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
}

proc report_pin {bterm} {
  foreach pattern $::report_pins {
    if {[string match $pattern [$bterm getName]]} {
      return 1
    }
  }
  return 0
}

# Pins already on the west edge, by layer
set occupied [dict create]
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} continue
  set box [first_box $bterm]
  if {[$box xMin] == $die_left && ![report_pin $bterm]} {
    dict lappend occupied [[$box getTechLayer] getName] [list [$box yMin] [$box yMax]]
  }
}

# Each pin keeps its layer and size and takes the first free track at or above its
# height, at the layer's spacing from every other pin on the edge.
set moved 0
set report_terms {}
foreach bterm [$block getBTerms] {
  if {[report_pin $bterm]} {
    lappend report_terms [list [[first_box $bterm] yMin] $bterm]
  }
}
foreach entry [lsort -integer -index 0 $report_terms] {
  set bterm [lindex $entry 1]
  set box [first_box $bterm]
  set layer [$box getTechLayer]
  set layer_name [$layer getName]
  set half [expr {[$box getDY] / 2}]
  set spacing [$layer getSpacing]
  set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  set taken [expr {[dict exists $occupied $layer_name] ? [dict get $occupied $layer_name] : {}}]
  set chosen ""
  foreach track [[$block findTrackGrid $layer] getGridY] {
    if {$track < $centre} continue
    set free 1
    foreach span $taken {
      if {$track - $half < [lindex $span 1] + $spacing && $track + $half + $spacing > [lindex $span 0]} {
        set free 0
        break
      }
    }
    if {$free} {
      set chosen $track
      break
    }
  }
  if {$chosen eq ""} {
    error "no free track on the west edge for [$bterm getName]"
  }
  place_pin -pin_name [$bterm getName] -layer $layer_name -location [list 0 [expr {double($chosen) / $unit}]] \
    -pin_size [list [expr {double([$box getDX]) / $unit}] [expr {double([$box getDY]) / $unit}]] -force_to_die_boundary
  set box [first_box $bterm]
  dict lappend occupied $layer_name [list [$box yMin] [$box yMax]]
  incr moved
}
if {!$moved} {
  error "no port matches $report_pins"
}
puts "moved $moved pins to the west edge"
write_db $::env(CHECK_DAMAGED)
