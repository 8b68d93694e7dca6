# Hand-off views of the signed-off block, one kind (and grade, corner or mode) a session
source flow/settings.tcl
set views $::env(VIEWS)
set work $views/work
set database $::env(VIEWS_DB)/6_final.odb
set parasitics $::env(VIEWS_PARASITICS)
array set spef_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}
file mkdir $work

proc kit_libs {corner} {
  global stdcell_lib sram_dir sram_masters sram_corner
  set libs [list $stdcell_lib($corner)]
  foreach master $sram_masters {
    lappend libs $sram_dir/lib/${master}_$sram_corner($corner).lib
  }
  return $libs
}

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc write_text {path text} {
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

# Pin groups of a model: {name {direction clock lines}}
proc model_pins {text} {
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> name]} {
      set block [list $line]
    } elseif {[info exists block]} {
      lappend block $line
      if {$line eq "    \}"} {
        regexp {direction : (\w+);} [join $block \n] -> direction
        set clock [string match "*clock : true;*" [join $block \n]]
        dict set pins $name [list $direction $clock $block]
        unset block
      }
    }
  }
  return $pins
}

# The hand-off SDC of func without the port environment and derates, with the input
# slews of the corner
proc model_sdc {corner} {
  global views work design
  set lines [split [read_text $views/${design}_func.sdc] \n]
  set kept [lsearch -all -inline -regexp -not $lines {^(set_driving_cell|set_load|set_clock_latency -source|set_timing_derate) }]
  set path $work/${design}_${corner}_func_model.sdc
  write_text $path [join $kept \n]\n[read_text $work/${design}_${corner}_slews.sdc]
  return $path
}

switch $::env(VIEW) {
  lef {
    read_db $database
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
  }

  sdc {
    # Both corners with their parasitics, so that at_mean_arrival picks the register
    # nearest the mean clock arrival at each of them, as one SDC must serve both.
    define_corners slow fast
    foreach corner {slow fast} {
      foreach lib [kit_libs $corner] {
        read_liberty -corner $corner $lib
      }
    }
    read_db $database
    foreach corner {slow fast} {
      read_spef -corner $corner $parasitics/$spef_corner($corner).spef
    }
    set ::clock_tree_built 1
    read_sdc constraints/$::env(MODE).sdc
    write_sdc -no_timestamp -digits 4 $views/$::env(GRADE)_$::env(MODE).sdc

    # Reference registers against the mean
    sta::worst_slack_cmd max
    foreach key [lsort [array names ::clock_arrival::chosen]] {
      lassign [split $key ,] clock label
      set arrivals [::clock_arrival::at_vertex [lindex [$::clock_arrival::chosen($key) vertices] 0] rise 1]
      foreach corner {slow fast} {
        set offset [expr {[sta::time_sta_ui [dict get $arrivals $clock $corner]] - [mean_clock_arrival $clock $corner]}]
        puts "reference $clock $corner $label [format %+.3f $offset] ns from the mean"
      }
    }
  }

  slews {
    # Liberty models
    # Each corner's model comes from three sessions with that corner alone. The chip's
    # own timing adds its drivers, loads, clock window and early and late derates at the
    # pins and on the model's delay arcs, so those arcs are written without them. Only
    # the slew that the SDC's driving cell gives each input pin is kept. The setup and
    # hold arcs hold paths on both sides of the pin, which the chip's derates never
    # reach, so they carry the block's derates.
    set corner $::env(CORNER)
    define_corners $corner
    foreach lib [kit_libs $corner] {
      read_liberty -corner $corner $lib
    }
    read_db $database
    read_spef $views/${design}_$corner.spef
    read_sdc $views/${design}_func.sdc
    set lines {}
    foreach port [all_inputs] {
      foreach edge {rise fall} {
        set slew [get_property $port slew_max_$edge]
        lappend lines "set_input_transition -$edge $slew \[get_ports {[get_full_name $port]}\]"
      }
    }
    write_text $work/${design}_${corner}_slews.sdc [join $lines \n]\n
  }

  delays {
    set corner $::env(CORNER)
    define_corners $corner
    foreach lib [kit_libs $corner] {
      read_liberty -corner $corner $lib
    }
    read_db $database
    read_spef $views/${design}_$corner.spef
    read_sdc [model_sdc $corner]
    write_timing_model -library_name ${design}_$corner -cell_name $design $work/${design}_${corner}_delays.lib
  }

  liberty {
    # write_timing_model ignores set_timing_derate. The derates go into the delay
    # calculation instead: a process factor of 1 per unit in run-time copies of the
    # Liberty, with the process set to the derate by set_pvt, and the wire resistance
    # scaled in copies of the SPEF.
    set corner $::env(CORNER)
    set derates {}
    foreach line [split [read_text $views/${design}_func.sdc] \n] {
      if {![string match "set_timing_derate *" $line]} continue
      if {![regexp {^set_timing_derate -(early|late) ([0-9.]+)$} $line -> side value]} {
        error "derate not carried into the model: $line"
      }
      dict set derates $side $value
    }
    if {[dict size $derates] != 2} {
      error "the SDC sets [dict size $derates] of the early and late derates"
    }

    set copies $work/$corner
    file mkdir $copies
    define_corners $corner
    foreach lib [kit_libs $corner] {
      set text [read_text $lib]
      if {![regsub {\n(\s*)(nom_process\s*:\s*1\s*;)} $text "\n\\1k_process_cell_rise : 1.0;\n\\1k_process_cell_fall : 1.0;\n\\1\\2" text]} {
        error "$lib has no nominal process of 1"
      }
      write_text $copies/[file tail $lib] $text
      read_liberty -corner $corner $copies/[file tail $lib]
    }
    read_db $database
    set spef [read_text $views/${design}_$corner.spef]
    foreach side {early late} min_max {-min -max} {
      if {![regsub {\n\*R_UNIT 1 OHM\n} $spef "\n*R_UNIT [dict get $derates $side] OHM\n" scaled]} {
        error "the SPEF has no R_UNIT of 1 OHM"
      }
      write_text $copies/$side.spef $scaled
      read_spef $min_max $copies/$side.spef
    }
    unset spef scaled
    sta::set_analysis_type_cmd on_chip_variation
    set nominal [read_text $stdcell_lib($corner)]
    regexp {nom_temperature\s*:\s*([-0-9.]+)} $nominal -> temperature
    regexp {nom_voltage\s*:\s*([-0-9.]+)} $nominal -> voltage
    foreach side {early late} min_max {-min -max} {
      set_pvt [get_cells *] $min_max -process [dict get $derates $side] -voltage $voltage -temperature $temperature
    }
    read_sdc [model_sdc $corner]
    write_timing_model -library_name ${design}_$corner -cell_name $design $work/${design}_${corner}_checks.lib
    file delete -force $copies

    # The delays model, with the data pins' setup and hold arcs from the derated one
    set delays [read_text $work/${design}_${corner}_delays.lib]
    set checks [model_pins [read_text $work/${design}_${corner}_checks.lib]]
    set delay_pins [model_pins $delays]
    if {[lsort [dict keys $checks]] ne [lsort [dict keys $delay_pins]]} {
      error "the two models of the $corner corner have different pins"
    }
    dict for {name pin} $checks {
      lassign $pin direction clock block
      if {$direction ne "input" || $clock} continue
      set old [join [lindex [dict get $delay_pins $name] 2] \n]
      set at [string first $old $delays]
      set delays [string replace $delays $at [expr {$at + [string length $old] - 1}] [join $block \n]]
    }
    write_text $views/${design}_$corner.lib $delays
  }
}
