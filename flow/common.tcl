# Shared by the OpenROAD stages
source flow/settings.tcl
set out $::env(BUILD_DIR)
set reports $::env(BUILD_DIR)/reports
set_thread_count $thread_count

proc read_kit {corners} {
  global tech_lef stdcell_lef sram_dir sram_masters stdcell_lib sram_corner
  read_lef $tech_lef
  read_lef $stdcell_lef
  foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
  }
  define_corners {*}$corners
  set ::flow_corners $corners
  foreach corner $corners {
    read_liberty -corner $corner $stdcell_lib($corner)
    foreach master $sram_masters {
      read_liberty -corner $corner $sram_dir/lib/${master}_$sram_corner($corner).lib
    }
  }
}

# The flow leaves scan_en free, so shift paths are timed and repaired along with the
# functional ones. test_mode stays at 0, because the reset bypass starts no path that
# a sign-off mode times. A query in the SDC that matches nothing stops the
# stage, because the constraint it carries would silently vanish.
proc read_constraints {} {
  global flow_sdc platform_dir
  set ::scan_pins_free [expr {![info exists ::scan_pins_held]}]
  foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$command ::sdc_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set options [lrange $args 0 end-1]
      if {[llength $args] && "-quiet" ni $args && [lindex $options end] ni {-of_objects -filter}} {
        foreach pattern [lindex $args end] {
          if {![llength [sdc_COMMAND {*}$options $pattern]]} {
            error "COMMAND $pattern matches nothing"
          }
        }
      }
      return [sdc_COMMAND {*}$args]
    }]
  }
  set code [catch {read_sdc $flow_sdc} message]
  foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$command {}
    rename ::sdc_$command ::$command
  }
  if {$code} {
    error "$flow_sdc: $message"
  }
  source $platform_dir/setRC.tcl
  corner_parasitics
}

# Wire capacitance by corner
# Sign-off extracts the slow corner with 1.12 times the rules' nominal capacitance and
# the fast corner with 0.88 times. The platform's layer values are scaled the same way,
# so that hold is repaired against nearly the parasitics that it is signed off with.
proc corner_parasitics {} {
  global platform_dir corner_cap_scale
  set handle [open $platform_dir/setRC.tcl]
  set lines [split [read $handle] "\n"]
  close $handle
  foreach corner $::flow_corners {
    set scale [dict get $corner_cap_scale $corner]
    foreach line $lines {
      if {![regexp {^(set_layer_rc|set_wire_rc) (.*)$} $line -> command options]} continue
      set index [lsearch -exact $options -capacitance]
      if {$index >= 0} {
        incr index
        lset options $index [expr {[lindex $options $index] * $scale}]
      }
      $command {*}$options -corner $corner
    }
  }
}

proc read_stage {db_file corners} {
  global dont_use_cells
  read_kit $corners
  read_db $db_file
  read_constraints
  set_dont_use $dont_use_cells
}

# Each macro of the plan, found by its master and by the plan name in its path.
proc plan_macro {name master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {$name ni [split [$inst getName] "./"]} continue
    lappend found $inst
  }
  if {[llength $found] != 1} {
    error "macro $name: [llength $found] instances of $master have it in their path"
  }
  return [lindex $found 0]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Worst paths, totals and design rules of a stage
proc stage_timing {stage} {
  global reports
  set file $reports/$stage.timing.txt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $file
  report_tns >> $file
  report_wns >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  puts "$stage: wns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns, tns [format %.2f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ns"
}

# Every supply pin on a net, as after global_connect
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        if {[incr open] <= 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open} {
    error "$open supply pins are not connected"
  }
}

# Unconstrained endpoints, unclocked registers, missing port delays and loops
proc check_constraints {stage} {
  global reports
  set file $reports/$stage.check_setup.txt
  check_setup -verbose > $file
  set lines [split [string trim [exec cat $file]] "\n"]
  if {[llength $lines] && [lindex $lines 0] ne ""} {
    puts [join [lrange $lines 0 20] "\n"]
    error "check_setup found [llength $lines] lines of problems, see $file"
  }
}
