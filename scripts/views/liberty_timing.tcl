# Port timing of each Liberty model against flat timing of the block at its corner, under
# the functional SDC of each speed grade
source flow/settings.tcl
source scripts/views/common.tcl

# One session, flat or on the model: the worst setup and hold slack at every port
if {[info exists ::env(CHECK_SESSION)]} {
  set corner [required CHECK_CORNER]
  read_liberty [existing $stdcell_lib($corner)]
  if {$::env(CHECK_SESSION) eq "flat"} {
    foreach master $sram_masters {
      read_liberty [existing $sram_dir/lib/${master}_$sram_corner($corner).lib]
    }
    read_verilog [existing [required CHECK_NETLIST]]
    link_design $design
    read_spef [existing [required CHECK_SPEF]]
  } else {
    read_liberty [existing [required CHECK_MODEL]]
    read_verilog [existing [required CHECK_WRAPPER]]
    link_design ${design}_chip
  }
  read_sdc [existing [required CHECK_PROBE]]

  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports {*}[get_full_name [get_property $clock sources]]
  }
  set handle [open [required CHECK_TABLE] w]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set direction [get_property $port direction]
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    set slacks {}
    foreach side {max min} {
      set worst none
      foreach path [find_timing_paths $option $port -path_delay $side -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "none" || $slack < $worst} {
          set worst $slack
        }
      }
      lappend slacks $worst
    }
    puts $handle [join [list $name $direction {*}$slacks] \t]
  }
  close $handle
  puts "session finished"
  exit
}

open_report view_liberty
set views [required CHECK_VIEWS]
set models [required CHECK_MODELS]
set work [required CHECK_OUT]/view_liberty
file mkdir $work
set misses 0

# Tolerance
# An optimistic model hides misses at the chip, while a pessimistic one only costs it
# margin, so the two sides get different limits: a fifth of the 50 ps hold uncertainty
# and a tenth of the 250 ps setup uncertainty.
set optimistic_limit 0.010
set pessimistic_limit 0.025
say "Liberty models in $models against flat timing of $views/$design.v with its SPEF"
say "Slack with every port delay zero, the SDC's clocks, derates, drivers and loads in both sessions."
say "Limits at every port: the model may be 10 ps optimistic (a fifth of the hold uncertainty), since"
say "that hides misses at the chip, and 25 ps pessimistic (a tenth of the setup uncertainty). The model"
say "holds one arc a pin, taken at the slew that the SDC's driver gives, with the pin's net lumped and"
say "the derates put into the delay calculation. On run r07, the SDC's driving buffer counted twice"
say "made the models up to 50 ps optimistic at the slow corner and 18 ps at the fast one."

# Probe constraints
# The hand-off SDC's clocks, case analysis, derates and port environment, with every
# port delay zero against its clock at the pin. Both sessions read them, so the chip's
# driving cells, loads and derates act on the model as they act on the block.
set resets {}
set unparsed 0
set grades [required CHECK_GRADES]
foreach grade $grades {
  set text [string map [list "\\\n" ""] [read_file $views/${grade}_func.sdc]]
  set probe_lines {}
  foreach line [split $text \n] {
    set line [regsub -all {\s+} [string trim $line] " "]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    switch [lindex [split $line] 0] {
      create_clock - set_clock_uncertainty - set_propagated_clock - set_clock_latency -
      set_case_analysis - set_driving_cell - set_load - set_timing_derate {
        lappend probe_lines $line
      }
      set_input_delay - set_output_delay {
        set pattern {^(set_\w+_delay) \S+ (-clock \[get_clocks \{\S+\}\]( -(min|max|rise|fall|add_delay))*)}
        append pattern {( -reference_pin \[get_pins \{[^\}]*\}\])? (\[get_ports \{[^\}]*\}\])$}
        if {![regexp $pattern $line -> command options - - - ports]} {
          say "$grade: unparsed line: $line"
          incr unparsed
          continue
        }
        lappend probe_lines "$command 0.0 $options $ports"
      }
      set_max_delay - set_false_path {
        foreach {- name} [regexp -all -inline {get_ports \{([^\}]*)\}} $line] {
          lappend resets $name
        }
      }
      current_design - set_max_transition - set_max_fanout {
      }
      default {
        say "$grade: unparsed line: $line"
        incr unparsed
      }
    }
  }
  write_file $work/$grade.probe.sdc [join $probe_lines \n]\n
}
set resets [lsort -unique $resets]

# Wrapper with the block's ports, for the model
set netlist $views/$design.v
set declarations [lsearch -all -inline -regexp [split [read_file $netlist] \n] {^\s*(input|output|inout)\s}]
set names [lmap declaration $declarations {string trimright [lindex $declaration end] ";"}]
set connections [lmap name $names {format ".%s(%s)" $name $name}]
write_file $work/wrapper.v "module ${design}_chip ([join $names {, }]);\n[join $declarations \n]\n $design u_block ([join $connections {, }]);\nendmodule\n"

# Sessions
set cases {}
foreach grade $grades {
  foreach corner [required CHECK_CORNERS] {
    lappend cases [list $grade $corner]
  }
}
foreach case $cases {
  lassign $case grade corner
  foreach session {flat model} {
    set table $work/$grade.$corner.$session.tsv
    file delete $table
    set variables [list CHECK_SESSION=$session CHECK_CORNER=$corner CHECK_TABLE=$table \
      CHECK_PROBE=$work/$grade.probe.sdc CHECK_NETLIST=$netlist CHECK_SPEF=$views/${design}_$corner.spef \
      CHECK_MODEL=$models/${design}_$corner.lib CHECK_WRAPPER=$work/wrapper.v]
    set log [run_session sta [info script] $work/$grade.$corner.$session.log $variables]
    set complaints($grade,$corner,$session) [complaints $log]
    foreach line [split [string trim [read_file $table]] \n] {
      lassign [split $line \t] port direction setup hold
      set timing($grade,$corner,$session,$port) [list $direction $setup $hold]
    }
  }
}

proc group_of {port} {
  foreach {pattern group} {s_axis_* s_axis m_axis_* m_axis s_axil_* s_axil scan_in* scan scan_out* scan} {
    if {[string match $pattern $port]} {
      return $group
    }
  }
  return other
}

say
say "Not compared: [join $resets {, }]. Each reset is bounded by set_max_delay -ignore_clock_latency,"
say "which no Liberty arc carries, so the chip bounds it itself."

foreach case $cases {
  lassign $case grade corner
  say
  say "== ${grade}_func.sdc, $corner corner, [file tail $models/${design}_$corner.lib]"
  foreach session {flat model} {
    foreach line $complaints($grade,$corner,$session) {
      say "$session session: $line"
      incr misses
    }
  }

  # Each port, then each group's worst
  set groups {}
  foreach key [lsort -dictionary [array names timing $grade,$corner,flat,*]] {
    set port [lindex [split $key ,] 3]
    if {$port in $resets} continue
    lassign $timing($key) direction flat_setup flat_hold
    if {![info exists timing($grade,$corner,model,$port)]} {
      say "$port: not in the model"
      incr misses
      continue
    }
    lassign $timing($grade,$corner,model,$port) model_direction model_setup model_hold
    if {$direction ne $model_direction} {
      say "$port: $direction in the netlist, $model_direction in the model"
      incr misses
      continue
    }
    set checks [expr {$direction eq "input" ? {setup hold} : {"clock to output max" "clock to output min"}}]
    foreach check $checks flat [list $flat_setup $flat_hold] model [list $model_setup $model_hold] {
      set group [list [group_of $port] $direction $check]
      if {![dict exists $groups $group]} {
        dict set groups $group {ports 0 flat {} model {} optimistic {0 -} pessimistic {0 -} over 0}
      }
      dict update groups $group entry {
        dict incr entry ports
        if {$flat eq "none" || $model eq "none"} {
          if {$flat ne $model} {
            say "$port $check: [expr {$flat eq "none" ? "untimed" : "timed"}] flat,\
              [expr {$model eq "none" ? "untimed" : "timed"}] on the model"
            dict incr entry over
          }
        } else {
          dict lappend entry flat $flat
          dict lappend entry model $model
          set difference [expr {$model - $flat}]
          foreach side {optimistic pessimistic} amount [list $difference [expr {-$difference}]] {
            if {$amount > [lindex [dict get $entry $side] 0]} {
              dict set entry $side [list $amount $port]
            }
          }
          if {$difference > $optimistic_limit || -$difference > $pessimistic_limit} {
            dict incr entry over
          }
        }
      }
    }
  }

  set rows {}
  foreach group [lsort [dict keys $groups]] {
    set entry [dict get $groups $group]
    lassign $group name direction check
    set flat [dict get $entry flat]
    set over [dict get $entry over]
    if {![llength $flat]} {
      if {$name ne "other"} {
        say "$name $direction $check: no port timed"
        incr over
      }
      incr misses $over
      continue
    }
    set cells [list $name $direction $check "[llength $flat]/[dict get $entry ports]"]
    lappend cells [format %.3f [tcl::mathfunc::min {*}$flat]] [format %.3f [tcl::mathfunc::min {*}[dict get $entry model]]]
    foreach side {optimistic pessimistic} {
      lassign [dict get $entry $side] amount port
      lappend cells [format "%.1f %s" [expr {$amount * 1000}] $port]
    }
    lappend cells [expr {$over ? "$over over" : "ok"}]
    lappend rows $cells
    incr misses $over
  }
  say "Worst slack (ns) of each group, flat and on the model, and the model's largest error at one port (ps)"
  table {group direction check timed flat model optimistic pessimistic result} $rows
}

incr misses $unparsed
verdict $misses
