# Slew at every pin of the clock trees, against the SDC's clock-path limit
source scripts/checks/common.tcl

# One session: the slew and limit of each clock pin
if {[info exists ::env(CHECK_TABLE)]} {
  load_session [required CHECK_ODB] [required CHECK_SPEF_DIR] $::env(CHECK_MODE) $::env(CHECK_CORNER)

  # The limits as the timer read them, whatever file and loop set them
  set written $::env(CHECK_TABLE).sdc
  write_sdc -no_timestamp $written
  set handle [open $written]
  foreach line [split [read $handle] \n] {
    if {[regexp {^set_max_transition ((?:-\S+ )*)([0-9.eE+-]+) \[get_clocks \{(.*)\}\]$} $line -> options value names]} {
      if {![string match *-clock_path* $options]} continue
      foreach name $names {
        set limit($name) [expr {[info exists limit($name)] ? min($limit($name), $value) : $value}]
      }
    } elseif {[regexp {^set_max_transition ([0-9.eE+-]+) \[current_design\]$} $line -> value]} {
      set design_limit $value
    }
  }
  close $handle

  set table [open $::env(CHECK_TABLE) w]
  set pins [get_pins -hierarchical *]
  foreach clock [all_clocks] {
    lappend pins {*}[get_property $clock sources]
  }
  foreach pin $pins {
    if {![get_property $pin is_port] && ![sta::is_clock $pin]} continue
    set bound ""
    set source ""
    foreach clock [get_property $pin clocks] {
      set name [get_name $clock]
      if {[info exists limit($name)]} {
        set bound [expr {$bound eq "" ? $limit($name) : min($bound, $limit($name))}]
        set source clock_path
      }
    }
    if {$source eq "" && [info exists design_limit]} {
      set bound $design_limit
      set source design
    }
    if {$source eq ""} {
      error "mode $::env(CHECK_MODE) sets no set_max_transition"
    }
    puts $table [join [list [get_full_name $pin] [get_property $pin slew_max] $bound $source] \t]
  }
  close $table
  exit
}

open_report clock_slew
set misses 0
set sessions {}
foreach mode [required CHECK_MODES] {
  foreach corner {slow typ fast} {
    lappend sessions [list $mode $corner]
  }
}
set measured [run_sessions [info script] $sessions [required CHECK_OUT]/clock_slew]

set rows {}
set over {}
foreach session $sessions {
  lassign $session mode corner
  set count 0
  set worst 0.0
  set worst_pin ""
  set failing 0
  set sources {}
  foreach row $measured {
    lassign $row row_mode row_corner pin slew bound source
    if {$row_mode ne $mode || $row_corner ne $corner} continue
    incr count
    dict set sources $source 1
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $pin
    }
    if {$slew > $bound} {
      incr failing
      lappend over [list $mode [corner_name $corner] $pin [format %.3f $slew] [format %.3f $bound]]
    }
  }
  if {!$count} {
    error "mode $mode, corner $corner: no clock pin found"
  }
  set status [expr {$failing ? "MISS" : "ok"}]
  incr misses $failing
  lappend rows [list $mode [corner_name $corner] $count [format %.3f $worst] [format %.3f $bound] \
    [join [dict keys $sources] ,] $failing $status $worst_pin]
}

say "Slew at the pins of the clock trees (ns): ports, buffers, gates and clock pins"
say "A limit marked design is the design-wide set_max_transition, used where the mode sets no -clock_path limit."
say
table {Mode Corner Pins "Worst slew" Limit "Limit from" Over Status "Worst pin"} $rows
if {[llength $over]} {
  say
  say "Pins over the limit (first 40 of [llength $over])"
  say
  table {Mode Corner Pin Slew Limit} [lrange [lsort -real -decreasing -index 3 $over] 0 39]
}

verdict $misses
