# Flow timing of the final block against sign-off's, by mode and corner
source flow/common.tcl

set signoff_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set method $::env(METHOD)
if {$method ni {flow revised}} {
  error "METHOD must be flow or revised"
}
set table $reports/correlation_$method.txt

# Port budget reference
# The revised method, the flow's own from run r10 on, takes the register nearest the slow
# corner's mean (::flow_at_mean_arrival of flow/common.tcl, which the SDC uses where it
# exists). The flow's method of runs up to r09 lets at_mean_arrival take the register
# nearest the mean at both corners together, so it drops that procedure.

# Each mode in a session of its own, with both corners loaded, parasitics from the
# flow's extraction and the mode's SDC with scan_en held. The flow's method of runs up
# to r09 reads the SDC before the parasitics. The revised method reads it again after
# them, as sign-off does and the flow does from r10 on, so that the budgets count from
# the extracted arrivals.
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
  set flow_sdc constraints/$mode.sdc
  set ::scan_pins_held 1
  set ::clock_tree_built 1
  if {$::env(METHOD) ne "revised"} {
    rename ::flow_at_mean_arrival {}
  }
  read_kit {slow fast}
  read_db $::env(DATABASE)
  read_constraints
  foreach corner $::flow_corners {
    read_spef -corner $corner $::env(SPEF_DIR)/$corner.spef
  }
  if {$::env(METHOD) eq "revised"} {
    read_constraints
    foreach corner $::flow_corners {
      read_spef -corner $corner $::env(SPEF_DIR)/$corner.spef
    }
  }
  set handle [open $::env(MODE_TABLE) w]
  foreach corner $::flow_corners {
    puts $handle [list corner $corner [sta::worst_slack_scene $corner max] \
      [sta::total_negative_slack_scene_cmd $corner max] [sta::worst_slack_scene $corner min]]
  }
  foreach pin [split $::env(ENDPOINTS) \n] {
    if {$pin eq ""} continue
    puts $handle [list endpoint $pin [get_property [get_pins $pin] slack_max]]
  }
  close $handle
  exit
}

# Sign-off's figures from its per-corner tables
proc signoff_figures {mode corner} {
  set file $::env(SIGNOFF_OUT)/timing/$mode/$corner/sta.tsv
  set figures [dict create tns 0.0 endpoints {}]
  foreach line [split [exec cat $file] \n] {
    set fields [split $line \t]
    switch [lindex $fields 0] {
      worst {
        dict set figures [lindex $fields 1] [lindex $fields 2]
      }
      slack {
        lassign $fields - side check - slack endpoint
        if {$side ne "max" || $check ne "setup"} continue
        dict lappend figures endpoints [list $slack $endpoint]
        if {$slack < 0} {
          dict set figures tns [expr {[dict get $figures tns] + $slack}]
        }
      }
    }
  }
  foreach key {max min} {
    if {![dict exists $figures $key]} {
      error "$file: no worst $key slack"
    }
  }
  if {![llength [dict get $figures endpoints]]} {
    error "$file: no setup endpoints"
  }
  return $figures
}

set handle [open $table w]
puts $handle "Flow timing of [file tail [file dirname $::env(DATABASE)]] against sign-off ($::env(SIGNOFF_OUT)), in ns"
puts $handle "Flow ($method method): both corners in one session, parasitics from flow/extract.tcl. Sign-off: one corner a session."
puts $handle ""
puts $handle [format "%-6s %-6s %10s %10s %10s %10s %10s %10s %10s %10s %10s" Mode Corner \
  "WNS flow" "WNS s/o" Diff "TNS flow" "TNS s/o" Diff "Hold flow" "Hold s/o" Diff]
set worst_endpoints {}
foreach mode {func shift} {
  set signoff {}
  foreach {corner name} $signoff_corner {
    dict set signoff $corner [signoff_figures $mode $name]
  }
  set endpoints {}
  if {$mode eq "func"} {
    set ranked [lsort -real -index 0 [dict get $signoff slow endpoints]]
    set worst_endpoints [lrange $ranked 0 9]
    set endpoints [join [lmap item $worst_endpoints {lindex $item 1}] \n]
  }
  set mode_table $reports/correlation_${method}_$mode.txt
  exec env MODE=$mode MODE_TABLE=$mode_table ENDPOINTS=$endpoints openroad -no_init -no_splash -exit [info script] \
    >& $::env(BUILD_DIR)/logs/correlation_${method}_$mode.log
  set flow {}
  foreach line [split [string trim [exec cat $mode_table]] \n] {
    switch [lindex $line 0] {
      corner { dict set flow [lindex $line 1] [lrange $line 2 end] }
      endpoint { dict set flow_endpoint [lindex $line 1] [lindex $line 2] }
      default { error "$mode_table: unparsed line: $line" }
    }
  }
  foreach {corner name} $signoff_corner {
    set figures [dict get $signoff $corner]
    set so [list [dict get $figures max] [dict get $figures tns] [dict get $figures min]]
    if {[dict exists $flow $corner]} {
      lassign [dict get $flow $corner] wns tns hold
      set row {}
      foreach value [list $wns $tns $hold] reference $so {
        set value [expr {$value * 1e9}]
        lappend row [format %.3f $value] [format %.3f $reference] [format %+.3f [expr {$value - $reference}]]
      }
    } else {
      set row {}
      foreach reference $so {
        lappend row - [format %.3f $reference] -
      }
    }
    puts $handle [format "%-6s %-6s %10s %10s %10s %10s %10s %10s %10s %10s %10s" $mode $corner {*}$row]
  }
}

puts $handle ""
puts $handle "Ten worst setup endpoints of func at the slow corner"
puts $handle [format "%-60s %10s %10s %10s" Endpoint "Flow" "Sign-off" Diff]
foreach item $worst_endpoints {
  lassign $item reference endpoint
  set value [dict get $flow_endpoint $endpoint]
  puts $handle [format "%-60s %10.3f %10.3f %+10.3f" $endpoint $value $reference [expr {$value - $reference}]]
}
close $handle
puts [exec cat $table]
