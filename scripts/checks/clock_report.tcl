# Utilization, and clock skew and insertion delay at the registers and SRAMs
source scripts/checks/common.tcl

# Area of every cell with a signal pin, so fill and decap are left out
proc utilization {block} {
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signals 0
    foreach term [$master getMTerms] {
      incr signals [expr {[$term getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / [$block getDbUnitsPerMicron] ** 2}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set core [[$block getCoreArea] area]
  return [expr {100.0 * ($cells + $macros) / ($core / double([$block getDbUnitsPerMicron]) ** 2)}]
}

# One session: the final utilization and the clock arrival at every register and SRAM
if {[info exists ::env(CHECK_TABLE)]} {
  load_session [required CHECK_ODB] [required CHECK_SPEF_DIR] $::env(CHECK_MODE) $::env(CHECK_CORNER)
  set table [open $::env(CHECK_TABLE) w]
  puts $table "utilization\t[utilization [ord::get_db_block]]"

  # Source latency is part of the arrival, so it is taken off again at the clock's port.
  foreach clock [all_clocks] {
    set source [get_property $clock sources]
    set root([get_name $clock]) [list [get_property $source arrival_max_rise] [get_property $source arrival_min_rise]]
  }
  foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      error "[get_full_name $pin] is clocked by [llength $clocks] clocks"
    }
    set clock [get_name [lindex $clocks 0]]
    set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
    set kind [expr {[$master isBlock] ? "SRAM" : "registers"}]
    lassign $root($clock) late_root early_root
    set late [expr {[get_property $pin arrival_max_rise] - $late_root}]
    set early [expr {[get_property $pin arrival_min_rise] - $early_root}]
    puts $table "$clock\t$kind\t$late\t$early\t[get_full_name $pin]"
  }
  close $table
  exit
}

open_report clock_report
set misses 0

# Starting utilization: the floorplan checkpoint holds the scanned netlist with its ties
# and without repair, and the flow sized the core on it. The core is rounded up to whole
# sites and rows, so the figure lies a little under the target, and the band allows for it.
# Once the outline is frozen, a later netlist starts at whatever it fills of the frozen
# core, so the core must then be the frozen one and the utilization is only reported.
read_db [existing [required CHECK_FLOORPLAN_ODB]]
set block [ord::get_db_block]
set start [utilization $block]
if {[llength $frozen_core]} {
  set core [$block getCoreArea]
  set microns [expr {double([$block getDbUnitsPerMicron])}]
  set width [expr {[$core dx] / $microns}]
  set height [expr {[$core dy] / $microns}]
  lassign $frozen_core frozen_width frozen_height
  set rows [list [list "core, 2_floorplan" [format "%.2f x %.2f um" $width $height] \
    [format "frozen %.2f x %.2f um" $frozen_width $frozen_height]]]
  if {abs($width - $frozen_width) > 0.005 || abs($height - $frozen_height) > 0.005} {
    lset rows end end "[lindex $rows end end] MISS"
    incr misses
  }
  lappend rows [list "starting, 2_floorplan" [format %.1f%% $start] "none, core frozen"]
} else {
  set low [expr {100 * $core_utilization - 2.0}]
  set high [expr {100 * $core_utilization + 0.1}]
  set rows [list [list "starting, 2_floorplan" [format %.1f%% $start] [format "%.1f%% to %.1f%%" $low $high]]]
  if {$start < $low || $start > $high} {
    lset rows end end "[lindex $rows end end] MISS"
    incr misses
  }
}

set work [required CHECK_OUT]/clock_report
set sessions {{func slow} {func fast}}
set measured [run_sessions [info script] $sessions $work]
foreach row $measured {
  lassign $row mode corner first
  if {$first eq "utilization"} {
    set final [lindex $row 3]
  }
}
lappend rows [list "final, 6_final" [format %.1f%% $final] "none"]
say "Utilization: cells and macros over the core, fill and decap left out"
say
table {Checkpoint Utilization Target} $rows

# Skew and insertion delay, from the late arrival of the rising edge at each clock pin.
# The spread of early arrivals is shown too, because hold sees it.
set groups {}
foreach row $measured {
  lassign $row mode corner clock kind late early pin
  if {$clock eq "utilization"} continue
  dict lappend groups [list $clock $corner $kind] [list $late $early $pin]
}
if {![dict size $groups]} {
  error "no register or SRAM clock pin has an arrival"
}
set clocks [lsort -unique [lmap key [dict keys $groups] {lindex $key 0}]]
set rows {}
set offsets {}
foreach clock $clocks {
  foreach session $sessions {
    set corner [lindex $session 1]
    foreach kind {registers SRAM} {
      if {![dict exists $groups [list $clock $corner $kind]]} continue
      set sinks [dict get $groups [list $clock $corner $kind]]
      set lates [lsort -real [lmap sink $sinks {lindex $sink 0}]]
      set earlies [lsort -real [lmap sink $sinks {lindex $sink 1}]]
      set mean($kind) [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]
      set latest [lindex [lsort -real -index 0 $sinks] end 2]
      lappend rows [list $clock [corner_name $corner] $kind [llength $sinks] \
        [format %.3f [lindex $lates 0]] [format %.3f $mean($kind)] [format %.3f [lindex $lates end]] \
        [format %.3f [expr {[lindex $lates end] - [lindex $lates 0]}]] \
        [format %.3f [expr {[lindex $earlies end] - [lindex $earlies 0]}]] $latest]
    }
    if {[info exists mean(SRAM)] && [info exists mean(registers)]} {
      lappend offsets [list $clock [corner_name $corner] [format %+.3f [expr {$mean(SRAM) - $mean(registers)}]]]
    }
    array unset mean
  }
}
say
say "Clock insertion delay and skew (ns), measured from each clock's port"
say
table {Clock Corner Sinks Count Min Mean Max "Skew late" "Skew early" "Latest sink"} $rows

say
say "Mean SRAM clock arrival against the mean register arrival (ns)"
say
table {Clock Corner Offset} $offsets

verdict $misses
