# Hand-off SDC of each grade and mode: self-contained, read against the final netlist
# without a warning, and with the grade's clk period in func
source flow/settings.tcl
source scripts/views/common.tcl

# One session: the kit's and SRAMs' Liberty, the netlist, then the SDC
if {[info exists ::env(CHECK_SESSION)]} {
  read_liberty [existing $stdcell_lib(slow)]
  foreach master $sram_masters {
    read_liberty [existing $sram_dir/lib/${master}_$sram_corner(slow).lib]
  }
  read_verilog [existing [required CHECK_NETLIST]]
  link_design $design
  puts "netlist read"
  if {[catch {read_sdc [existing [required CHECK_SDC]]} message]} {
    puts "Error: read_sdc stopped: $message"
  }
  puts "clocks [llength [all_clocks]]"
  foreach clock [all_clocks] {
    puts "period [get_name $clock] [format %.3f [get_property $clock period]]"
  }
  puts "session finished"
  exit
}

open_report view_sdc
set views [required CHECK_VIEWS]
set sdc_dir [required CHECK_SDC_DIR]
set work [required CHECK_OUT]/view_sdc
file mkdir $work
set misses 0
set commands {current_design create_clock create_generated_clock set_clock_uncertainty set_propagated_clock
  set_clock_latency set_clock_transition set_clock_groups set_input_delay set_output_delay set_max_delay
  set_min_delay set_false_path set_multicycle_path set_load set_driving_cell set_input_transition
  set_case_analysis set_timing_derate set_max_transition set_max_fanout set_max_capacitance set_disable_timing}
set queries {get_ports get_pins get_cells get_nets get_clocks list current_design all_inputs all_outputs all_clocks}

# Paths that a self-contained SDC must not name
set places [list [pwd] $::env(FLOW_HOME) $::env(PDK_ROOT) /opt/ constraints/ environment.tcl sdc.tcl]

# The first 20 findings of each SDC are listed.
proc finding {text} {
  if {[incr ::listed] <= 20} {
    say $text
  }
  incr ::mode_misses
}

say "Hand-off SDC in $sdc_dir against $views/$design.v, with the kit's and SRAMs' Liberty (slow)"
set files {}
foreach grade [required CHECK_GRADES] {
  lassign [split $grade :] name period
  foreach mode [required CHECK_MODES] {
    lappend files [list $name $mode $period]
  }
}
set rows {}
foreach file $files {
  lassign $file name mode period
  set sdc $sdc_dir/${name}_$mode.sdc
  set mode_misses 0
  set listed 0

  # Statements
  set statements 0
  set creates 0
  set text [string map [list "\\\n" ""] [read_file $sdc]]
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    incr statements
    set command [lindex [regexp -inline {^\S+} $line] 0]
    if {$command ni $commands} {
      finding "$name $mode: not an SDC command: $line"
    }
    if {$command eq "create_clock"} {
      incr creates
    }
    regsub -all {\{[^\}]*\}} $line {} unbraced
    foreach {- query} [regexp -all -inline {\[([^\s\]]+)} $unbraced] {
      if {$query ni $queries} {
        finding "$name $mode: command \[$query\] inside a statement: $line"
      }
    }
    foreach place $places {
      if {[string first $place $line] >= 0} {
        finding "$name $mode: names $place: $line"
      }
    }
  }

  # Read against the netlist
  set log [run_session sta [info script] $work/$name.$mode.log [list CHECK_SESSION=1 CHECK_SDC=$sdc \
    CHECK_NETLIST=$views/$design.v]]
  set warnings 0
  set clocks -1
  set clk_period none
  foreach line [split [string trim $log] \n] {
    if {[regexp {^clocks (\d+)$} $line -> clocks]} continue
    if {[regexp {^period clk (\S+)$} $line -> clk_period]} continue
    if {[regexp {^period \S+ \S+$} $line]} continue
    if {$line in {"netlist read" "session finished"}} continue
    if {[regexp {^(\[?(WARNING|ERROR)|Warning|Error)} $line]} {
      incr warnings
      finding "$name $mode: $line"
    } else {
      finding "$name $mode: unexpected line from the session: $line"
    }
  }
  if {$clocks != $creates} {
    finding "$name $mode: $creates clocks created, $clocks read"
  }
  if {$mode eq "func" && !([string is double -strict $clk_period] && abs($clk_period - $period) < 0.0005)} {
    finding "$name $mode: clk period $clk_period ns, the grade's is $period ns"
  }
  if {$listed > 20} {
    say "$name $mode: and [expr {$listed - 20}] more"
  }
  lappend rows [list $name $mode $statements $clocks $clk_period $warnings \
    [expr {$mode_misses ? "$mode_misses misses" : "ok"}]]
  incr misses $mode_misses
}
say
table {grade mode statements clocks "clk period" warnings result} $rows
verdict $misses
