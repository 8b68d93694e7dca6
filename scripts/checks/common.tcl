# Shared by the layout checks: one corner and one mode of the routed layout
source flow/settings.tcl

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc existing {path} {
  if {![file isfile $path]} {
    error "missing file $path"
  }
  return $path
}

# Sign-off's corners, which name its parasitics, and the kit's views of each
array set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set kit_lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib

proc corner_name {corner} {
  return $::corner_names($corner)
}

# Liberty of the corner, the database, sign-off's parasitics and the mode's SDC, read in
# the order that sign-off reads them, so that at_mean_arrival sees the built tree.
proc load_session {odb spef_dir mode corner} {
  global kit_lib_dir sram_dir sram_masters sram_corners
  read_liberty [existing $kit_lib_dir/sg13g2_stdcell_[corner_name $corner].lib]
  foreach master $sram_masters {
    read_liberty [existing $sram_dir/lib/${master}_$sram_corners($corner).lib]
  }
  read_db [existing $odb]

  # A flat layout may write a slash inside names, and sign-off then writes the SPEF with
  # another divider.
  set spef [existing $spef_dir/[corner_name $corner].spef]
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /

  set ::clock_tree_built 1
  read_sdc [existing [file join $::env(CHECK_CONSTRAINTS) $mode.sdc]]
  set_propagated_clock [all_clocks]
  sta::set_analysis_type_cmd on_chip_variation

  # Properties are read from the timing graph, which this builds.
  report_worst_slack -max
}

# Each mode and corner is timed in a session of its own, as sign-off does. The session
# writes its rows to a file, which the caller reads back.
proc run_sessions {script sessions work} {
  file mkdir $work
  set rows {}
  foreach session $sessions {
    lassign $session mode corner
    set log $work/$mode.$corner.log
    set table $work/$mode.$corner.tsv
    file delete $table
    set command [list env CHECK_MODE=$mode CHECK_CORNER=$corner CHECK_TABLE=$table \
      timeout $::env(CHECK_TIMEOUT) openroad -no_init -no_splash -threads 4 -exit $script]
    if {[catch {exec {*}$command > $log 2>@1}]} {
      error "session $mode $corner failed, see $log:\n[exec tail -5 $log]"
    }
    set handle [open [existing $table]]
    foreach line [split [string trimright [read $handle] \n] \n] {
      lappend rows [list $mode $corner {*}[split $line \t]]
    }
    close $handle
  }
  return $rows
}

# Report lines go to the terminal and to the report file.
proc open_report {name} {
  set ::report_name $name
  set ::report [open [required CHECK_OUT]/$name.rpt w]
}

proc say {{line ""}} {
  puts $line
  puts $::report $line
}

proc table {header rows} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set column 0
    foreach cell $row {
      lset widths $column [expr {max([lindex $widths $column], [string length $cell])}]
      incr column
    }
  }
  set rule {}
  foreach width $widths {
    lappend rule [string repeat - $width]
  }
  foreach row [list $header $rule {*}$rows] {
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format "%-*s" $width $cell]
    }
    say [string trimright [join $cells "  "]]
  }
}

proc verdict {misses} {
  say
  if {$misses} {
    say "$::report_name: FAIL ($misses [expr {$misses == 1 ? "miss" : "misses"}])"
  } else {
    say "$::report_name: PASS"
  }
  close $::report
  exit [expr {$misses ? 1 : 0}]
}
