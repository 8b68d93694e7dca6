# Shared by the OpenROAD stages
source flow/settings.tcl
set out $::env(BUILD_DIR)
set reports $::env(BUILD_DIR)/reports
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : $thread_count}]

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
  global flow_sdc platform_dir flow_clk_period_ns
  # The flow closes the block at the faster grade's period, which the SDC takes from
  # CLK_PERIOD_NS. An environment setting wins, for an experiment at another period.
  if {[info exists ::env(CLK_PERIOD_NS)]} {
    set ::CLK_PERIOD_NS $::env(CLK_PERIOD_NS)
  } else {
    set ::CLK_PERIOD_NS $flow_clk_period_ns
  }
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

  # With scan_en free, the paths that start at scan_en itself are timed in func at 40%
  # of the core period, which at 7.407 ns its tree cannot meet, and repair upsized it in
  # vain. Sign-off never times them, since both modes hold scan_en constant, so the
  # flow gives them the shift mode's 15 ns instead. Dropping them left the scan enable
  # pins unconstrained, which the flow's own constraint check stops on.
  # The tester changes scan_en only while both clocks are stopped, a shift period or more
  # from any edge, so those paths need no hold repair. Repair put about 35 delay cells on
  # them into s_axil_aclk, whose window makes that clock late against the port.
  if {$::scan_pins_free} {
    set_max_delay 15.0 -from [get_ports scan_en]
    set_false_path -hold -from [get_ports scan_en]
  }
  source $platform_dir/setRC.tcl
  corner_parasitics
}

# Port budget reference
# With both corners loaded, at_mean_arrival takes the register nearest the mean at both
# corners together, which on run r06 stood 45 ps from sign-off's choice at the slow
# corner. The flow takes the register nearest the slow corner's mean, as sign-off does
# with that corner alone, and among those within 1 ps of it the nearest at the fast one.
proc ::flow_at_mean_arrival {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    return [list -clock $name]
  }
  set setup_corner [lindex $::flow_corners 0]
  set ranked {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} continue
    set offsets [dict map {corner time} [dict get $rising $name] {expr {abs($time - [dict get $means $corner])}}]
    lappend ranked [list [dict get $offsets $setup_corner] [tcl::mathfunc::max {*}[dict values $offsets]] \
      [sta::get_full_name $pin] $pin $offsets]
  }
  set ranked [lsort -real -index 0 [lsort -index 2 $ranked]]
  set best [lindex $ranked 0]
  foreach item $ranked {
    if {[lindex $item 0] > [lindex $ranked 0 0] + 1e-12} break
    if {[lindex $item 1] < [lindex $best 1]} {
      set best $item
    }
  }
  set offsets [dict map {corner offset} [lindex $best 4] {format %.1f [expr {$offset * 1e12}]}]
  puts "port budget reference for $name: [lindex $best 2], ps from the mean: $offsets"
  return [list -clock $name -reference_pin [lindex $best 3]]
}

# Constraints read again once the parasitics are in, so that the port budgets count from
# the mean arrival that these parasitics give, as sign-off reads its SPEF before the SDC.
# Loads that the SDC sets reach the timer only when the parasitics are read once more.
proc read_timing {parasitics} {
  uplevel #0 $parasitics
  set ::clock_tree_built 1
  read_constraints
  uplevel #0 $parasitics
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

# Cells that repair puts in the scan pin pocket, on the scan port paths, join its fence.
# Left out, they were moved out of it by up to 400 um.
proc keep_pocket_cells {} {
  set block [ord::get_db_block]
  set group [$block findGroup scan_pocket]
  if {$group eq "NULL"} {
    error "no scan pin pocket in the database"
  }
  set box [lindex [[$group getRegion] getBoundaries] 0]
  set added 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
    $group addInst $inst
    incr added
  }
  puts "$added cells join the scan pin pocket"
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

# Rebuffer chains
# Setup repair can string dozens of single-load rebuffer cells in series, which then
# lie on a critical path themselves (24 of them cost a twiddle product 2.9 ns on the
# first run at 7.407 ns). Every rebuffer that drives only another rebuffer goes, and
# the chain's last cell stays to drive the loads. Where timing is loaded, the caller
# repairs again after this.
proc remove_rebuffer_chains {} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] == 1 && [llength [$net getBTerms]] == 0
        && [string match rebuffer* [[[lindex $loads 0] getInst] getName]]} {
      lappend chained [$inst getName]
    }
  }
  puts "[llength $chained] rebuffer cells in chains removed"
  if {[llength $chained]} {
    remove_buffers {*}$chained
  }
}
