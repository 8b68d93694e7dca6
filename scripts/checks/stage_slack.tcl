# Worst setup slack by pipeline stage, and the registers with more than 32 loads
source scripts/checks/common.tcl

set mode func
set corner slow
load_session [required CHECK_ODB] [required CHECK_SPEF_DIR] $mode $corner
open_report stage_slack
set misses 0

# Speed grade
# The clk period comes from CLK_PERIOD_NS, and must be the one that the sign-off run
# timed, whose parasitics are read here. Otherwise one grade's run would be judged at the
# other grade's period.
set period [format %.3f [get_property [get_clocks clk] period]]
set signoff_report [existing [required CHECK_SIGNOFF_REPORT]]
set handle [open $signoff_report]
set found [regexp {"period_clk_ns": ([0-9.eE+-]+)} [read $handle] -> signoff_period]
close $handle
if {!$found} {
  error "$signoff_report gives no clk period"
}
set signoff_period [format %.3f $signoff_period]

# Stage of a register: its instance path, and the _sN suffix of its name if it has one.
# Synthesis appends the bit and the flop type to the name (re_s1[3]$_DFF_PN0_).
proc stage_of {cell_name} {
  regsub {\$_.*$} [string map {\\ {}} $cell_name] {} name
  regsub {(\[[0-9]+\])+$} $name {} name
  set dot [string last . $name]
  set path [expr {$dot < 0 ? "(top)" : [string range $name 0 [expr {$dot - 1}]]}]
  set register [string range $name [expr {$dot + 1}] end]
  if {[regexp {_s([0-9]+)$} $register -> number]} {
    return [list $path s$number]
  }
  return [list $path -]
}

# A net that nothing reads: none at all, or no cell input or output port on it
proc unread {net} {
  if {$net eq "NULL"} {
    return 1
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] ne "INPUT"} {
      return 0
    }
  }
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      return 0
    }
  }
  return 1
}

# Class of an endpoint with no constrained path. The known classes are cells that the
# layout adds beside the logic and SRAM read bits that no logic takes. Any other one
# lacks a constraint.
proc unconstrained_class {pin} {
  if {[get_property $pin is_port]} {
    return other
  }
  set cell [get_cells -of_objects $pin]
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_ANTENNACELL"} {
    return "antenna diodes"
  }
  set term [$inst findITerm [get_property $pin lib_pin_name]]
  if {[get_property $pin direction] ne "output" || ![unread [$term getNet]]} {
    return other
  }
  if {[$master isBlock]} {
    return "unread SRAM outputs"
  }
  set library_cell [get_property $cell liberty_cell]
  if {![get_property $library_cell is_buffer] && ![get_property $library_cell is_inverter]} {
    return other
  }
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    if {![llength [get_property $input clocks]]} {
      return other
    }
  }
  return "clock-tree dummy loads"
}

proc count_of {counts class} {
  return [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]
}

# Total, with a count for each class
proc by_class {counts classes} {
  set total [tcl::mathop::+ 0 {*}[dict values $counts]]
  return "$total ([join [lmap class $classes {concat [count_of $counts $class] $class}] {, }])"
}

# Endpoints by stage
# Recovery at the reset pins is left to sign-off, since the table is of setup slack, and
# so are the scan pins, whose paths count in the shift mode.
foreach pin [all_registers -async_pins] {
  set skipped([get_full_name $pin]) reset
}
foreach pin [get_pins -hierarchical -filter "lib_pin_name == SCD || lib_pin_name == SCE"] {
  set skipped([get_full_name $pin]) scan
}
set left_out {}
set unconstrained {}
set strays {}
set endpoints {}
set worst {}
foreach pin [sta::endpoints] {
  set name [get_full_name $pin]
  if {[info exists skipped($name)]} {
    dict incr left_out $skipped($name)
    continue
  }
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || $slack > 1e6} {
    set class [unconstrained_class $pin]
    dict incr unconstrained $class
    if {$class eq "other"} {
      lappend strays [list [string map {\\ {}} $name] endpoint]
    }
    continue
  }
  if {[get_property $pin is_port]} {
    regexp {^([a-z]+_[a-z]+|[a-z]+)} $name -> interface
    set key [list "$interface outputs" -]
  } else {
    set cell [get_cells -of_objects $pin]
    set master [[sta::sta_to_db_inst $cell] getMaster]
    if {[$master isBlock]} {
      set key [list [string map {\\ {}} [get_full_name $cell]] "SRAM inputs"]
    } else {
      set key [stage_of [get_full_name $cell]]
    }
  }
  dict incr endpoints $key
  if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
    dict set worst $key [list $slack $pin]
  }
}

# Inputs with no constrained path
# An input can lose its delay while every endpoint keeps a constrained path, because each
# register that takes an input has register fan-in as well. So the inputs are searched too.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set clock_port([get_full_name $source]) 1
  }
}
set block [ord::get_db_block]
set untimed_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[info exists clock_port($name)]} continue
  if {[llength [find_timing_paths -from $port -path_delay max -group_path_count 1]]} continue
  if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
    set class "held by case analysis"
  } elseif {[unread [[$block findBTerm $name] getNet]]} {
    set class unread
  } else {
    set class other
    lappend strays [list $name input]
  }
  dict incr untimed_inputs $class
}
if {![dict size $worst]} {
  error "no constrained endpoint in mode $mode"
}

# Stage table
set rows {}
foreach key [lsort -dictionary [dict keys $worst]] {
  lassign [dict get $worst $key] slack pin
  set path [find_timing_paths -to $pin -path_delay max]
  set from [string map {\\ {}} [get_full_name [get_property $path startpoint]]]
  set status ok
  if {$slack <= 0} {
    set status MISS
    incr misses
  }
  lappend rows [list {*}$key [dict get $endpoints $key] [format %.3f $slack] $status \
    [string map {\\ {}} [get_full_name $pin]] $from]
}
say "Worst setup slack by pipeline stage, mode $mode, corner [corner_name $corner], clk period $period ns,"
say "with the extracted parasitics of the sign-off run in [file dirname $signoff_report]"
if {$period != $signoff_period} {
  say "MISS: that run timed clk at $signoff_period ns"
  incr misses
}
say "Endpoints with no constrained path: [by_class $unconstrained \
  {"clock-tree dummy loads" "unread SRAM outputs" "antenna diodes" other}]"
say "Inputs with no constrained path: [by_class $untimed_inputs {"held by case analysis" unread other}]"
say "Left to sign-off: [count_of $left_out reset] reset pins and [count_of $left_out scan] scan pins"
say
if {[llength $strays]} {
  say "Pins with no constrained path and no known class"
  say
  table {Pin Kind Status} [lmap stray $strays {list {*}$stray MISS}]
  say
  incr misses [llength $strays]
}
table {Instance Stage Endpoints "Slack (ns)" Status "Worst endpoint" "Its startpoint"} $rows

# Loads of each register output, counted through buffers, since repair splits a net
# of many loads into a buffer tree.
foreach cell [get_lib_cells */*] {
  if {[get_property $cell is_buffer]} {
    set buffer([get_name $cell]) 1
  }
}
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {![info exists ::buffer([[$inst getMaster] getName])]} {
      incr count
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        incr count [loads [$output getNet]]
      }
    }
  }
  return $count
}

set reasons {}
set reasons_file [required CHECK_REASONS]
set handle [open [existing $reasons_file]]
foreach line [lrange [split [string trimright [read $handle] \n] \n] 1 end] {
  set fields [split $line \t]
  if {[llength $fields] != 2 || [lindex $fields 1] eq ""} {
    error "$reasons_file: cannot read the line '$line'"
  }
  lappend reasons $fields
}
close $handle

set rows {}
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
    set count [loads [$term getNet]]
    if {$count <= 32} continue
    set reason ""
    foreach entry $reasons {
      if {[string match [lindex $entry 0] $name]} {
        set reason [lindex $entry 1]
        break
      }
    }
    if {$reason eq ""} {
      set reason "MISS: no reason in $reasons_file"
      incr misses
    }
    lappend rows [list $name [[$term getMTerm] getName] $count $reason]
  }
}
say
say "Registers driving more than 32 loads, counted through buffers"
say
table {Register Pin Loads Reason} [lsort -dictionary -index 0 $rows]

verdict $misses
