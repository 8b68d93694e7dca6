# Timing cause table of a routed block at one mode and corner, from a sign-off run's
# layout and parasitics: every setup endpoint below CAUSE_MARGIN ns (default 0) by unit,
# stage and path class, and for the worst path of each unit and stage the split of its
# slack into launch and capture clock, clock-to-output, cells, wires, setup time,
# uncertainty, pessimism removal and the derates (slack with the derates set to 1.0,
# less slack as timed).
#
# Environment: CHECK_ODB, CHECK_SPEF_DIR (sign-off's parasitics), CHECK_CONSTRAINTS,
# CAUSE_TABLE (output), optional CAUSE_MODE (func), CAUSE_CORNER (slow), CAUSE_MARGIN,
# and CLK_PERIOD_NS for the grade. With CHECK_SPEF_DIR set to "placement", a flow
# database after the clock tree is timed as the flow times it, with wires estimated
# from placement and the flow's own reading of the SDC.
set mode [expr {[info exists ::env(CAUSE_MODE)] ? $::env(CAUSE_MODE) : "func"}]
set corner [expr {[info exists ::env(CAUSE_CORNER)] ? $::env(CAUSE_CORNER) : "slow"}]
set margin [expr {[info exists ::env(CAUSE_MARGIN)] ? $::env(CAUSE_MARGIN) : 0.0}]
set table_path $::env(CAUSE_TABLE)
if {$::env(CHECK_SPEF_DIR) eq "placement"} {
  set ::env(BUILD_DIR) [file dirname $::env(CHECK_ODB)]
  source flow/common.tcl
  set ::scan_pins_held 1
  read_kit $corner
  read_db $::env(CHECK_ODB)
  read_timing {estimate_parasitics -placement}
  proc corner_name {corner} { return $corner }
} else {
  source scripts/checks/common.tcl
  load_session [required CHECK_ODB] [required CHECK_SPEF_DIR] $mode $corner
}

proc ns {value} { return [expr {double($value)}] }
proc fmt {value} { return [format %.3f $value] }

# Unit of a pin: the instance path of its register or macro, without the leaf.
proc unit_of {pin_name} {
  if {[string first / $pin_name] < 0} { return "(port)" }
  set inst [file dirname $pin_name]
  set parts [split $inst .]
  if {[llength $parts] == 1} { return "(top)" }
  set unit [join [lrange $parts 0 end-1] .]
  regsub {\.g_ring$|\.g_shift$} $unit {} unit
  return $unit
}

proc stage_of {pin_name} {
  if {[regexp {_(s[0-9]+)(\[[0-9]+\])?\$} $pin_name -> stage]} { return $stage }
  return "-"
}

set control_pattern {(state|valid|frame|copy|count|ptr|pointer|phase|sel|bank|user|last|ren|wen|rd_en|wr_en|enable|index|odd|rank|busy|ack|req|sync_q|read_s|write_s|head|tail|insert|flag)}

proc path_class {start end} {
  global control_pattern
  if {[string first / $start] < 0 || [string first / $end] < 0} { return "port" }
  if {[string match */u_icg/GATE $end]} { return "clock-gate enable" }
  if {[string match *u_mem/* $start] || [string match *u_mem/* $end]} { return "SRAM access" }
  if {[string match *g_ring.entry_q* $start] || [string match *g_ring.out_q* $end]} { return "ring read" }
  if {[string match *g_ring.entry_q* $end]} { return "ring write" }
  set start_register [lindex [split [file dirname $start] .] end]
  if {[regexp $control_pattern $start_register]} { return "control and enable fanout" }
  return "arithmetic"
}

# Endpoints below the margin, worst path each
set ends [sta::find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $margin -sort_by_slack]
set rows {}
foreach path_end $ends {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set slack [ns [get_property $path_end slack]]
  lappend rows [list $end $start $slack [unit_of $end] [stage_of $end] [path_class $start $end]]
}

# Split of one path, from its expanded report
proc path_split {end} {
  sta::redirect_string_begin
  report_checks -path_delay max -to [get_pins $end] -format full_clock_expanded -fields {input_pins} -digits 4
  set text [sta::redirect_string_end]
  set section launch
  set split [dict create launch 0.0 clock_to_q 0.0 cells 0.0 wires 0.0 capture 0.0 uncertainty 0.0 \
    crpr 0.0 setup 0.0 period 0.0 levels 0]
  set previous 0.0
  set capture_start 0.0
  set seen_start 0
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock \S+ \(rise edge\)} $line -> delay time]} {
      if {$section eq "launch"} { set previous $time } else {
        set section capture; dict set split period $time; set previous $time; set capture_start $time
      }
      continue
    }
    if {[regexp {data arrival time} $line]} { set section required; continue }
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock uncertainty} $line -> delay]} {
      dict set split uncertainty $delay; continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism} $line -> delay]} {
      dict set split crpr $delay; continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+library setup time} $line -> delay]} {
      dict set split setup $delay; continue
    }
    # A point: fanout, cap, slew columns may come first; the last three fields are delay,
    # time, edge and pin (cell).
    if {![regexp {(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)(\s+\((\S+)\))?\s*$} $line -> delay time pin_name - cell]} {
      continue
    }
    if {$section eq "required"} { set section capture }
    switch $section {
      launch {
        dict set split launch $time
        if {$pin_name eq $::current_clock_pin} { set section data; set previous $time }
      }
      data {
        set object [sta::find_pin $pin_name]
        if {$object ne "" && [sta::pin_direction $object] eq "input"} {
          dict set split wires [expr {[dict get $split wires] + $delay}]
        } elseif {!$seen_start} {
          dict set split clock_to_q $delay
          set seen_start 1
        } else {
          dict set split cells [expr {[dict get $split cells] + $delay}]
          dict incr split levels
        }
      }
      capture { dict set split capture [expr {$time - $capture_start}] }
    }
  }
  return $split
}

# Worst endpoint of each unit and stage
array set worst {}
array set count {}
array set total {}
array set class_worst {}
array set class_count {}
foreach row $rows {
  lassign $row end start slack unit stage class
  set key [list $unit $stage]
  if {![info exists worst($key)] || $slack < [lindex $worst($key) 2]} { set worst($key) $row }
  incr count($key)
  set total($key) [expr {([info exists total($key)] ? $total($key) : 0.0) + $slack}]
  if {![info exists class_worst($class)] || $slack < [lindex $class_worst($class) 2]} { set class_worst($class) $row }
  incr class_count($class)
}

# Splits as timed
array set split {}
foreach key [array names worst] {
  lassign $worst($key) end start
  set start_pin [sta::find_pin $start]
  if {$start_pin ne "" && [sta::pin_direction $start_pin] eq "output" && [string first / $start] >= 0} {
    # The startpoint's clock pin on the launch side: the register's clock input
    if {[regexp {/([AB])_DOUT} $start -> port]} {
      set ::current_clock_pin [file dirname $start]/${port}_CLK
    } else {
      set ::current_clock_pin [file dirname $start]/CLK
    }
  } else {
    set ::current_clock_pin $start
  }
  set split($key) [path_split $end]
}
# Slack with the derates set to 1.0
set_timing_derate -early -cell_delay 1.0
set_timing_derate -late -cell_delay 1.0
set_timing_derate -early -net_delay 1.0
set_timing_derate -late -net_delay 1.0
array set underated {}
foreach key [array names worst] {
  lassign $worst($key) end
  set path_end [lindex [sta::find_timing_paths -path_delay max -to [get_pins $end] -endpoint_path_count 1] 0]
  set underated($key) [ns [get_property $path_end slack]]
}

set out [open $table_path w]
puts $out "Setup endpoints with slack below $margin ns, mode $mode, corner [corner_name $corner], clk at [get_property [get_clocks clk] period] ns"
puts $out "[llength $rows] endpoints in all"
puts $out ""
puts $out "By unit and stage: failing endpoints, worst slack and its path class, total negative slack; then the worst path's split (ns):"
puts $out "launch and capture clock arrival, skew (capture + pessimism removal - launch), clock-to-output, cells (levels), wires, setup time, derates"
puts $out ""
puts $out [format "%-34s %-5s %5s %8s %-26s %8s | %6s %6s %6s %6s %12s %6s %6s %6s" \
  Unit Stage Ends Worst Class Total Launch Capt Skew ClkQ "Cells (lv)" Wires Setup Derate]
set keys [lsort -command {apply {{a b} {
  expr {[lindex $::worst($a) 2] < [lindex $::worst($b) 2] ? -1 : 1}
}}} [array names worst]]
foreach key $keys {
  lassign $worst($key) end start slack unit stage class
  set s $split($key)
  set skew [expr {[dict get $s capture] + [dict get $s crpr] - [dict get $s launch]}]
  puts $out [format "%-34s %-5s %5d %8s %-26s %8s | %6s %6s %6s %6s %8s (%2d) %6s %6s %6s" \
    $unit $stage $count($key) [fmt $slack] $class [fmt $total($key)] \
    [fmt [dict get $s launch]] [fmt [dict get $s capture]] [fmt $skew] [fmt [dict get $s clock_to_q]] \
    [fmt [dict get $s cells]] [dict get $s levels] [fmt [dict get $s wires]] [fmt [dict get $s setup]] \
    [fmt [expr {$underated($key) - $slack}]]]
}
puts $out ""
puts $out "By path class: failing endpoints and the worst"
foreach class [lsort [array names class_worst]] {
  lassign $class_worst($class) end start slack
  puts $out [format "  %-26s %5d  %8s  %s <- %s" $class $class_count($class) [fmt $slack] $end $start]
}
puts $out ""
puts $out "Worst endpoint of each unit and stage, with its startpoint"
foreach key $keys {
  lassign $worst($key) end start slack
  puts $out [format "  %8s  %s <- %s" [fmt $slack] $end $start]
}
puts $out "end"
close $out
puts "timing_cause: [llength $rows] endpoints below $margin ns, table in $table_path"
