# Worst setup slack by pipeline stage, and the registers with more than 32 loads
source scripts/checks/common.tcl

set mode func
set corner slow
load_session [required CHECK_ODB] [required CHECK_SPEF_DIR] $mode $corner
open_report stage_slack
set misses 0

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

# Endpoints by stage
# Recovery at the reset pins is left to sign-off, since the table is of setup slack, and
# so are the scan pins, whose paths count in the shift mode.
foreach pin [all_registers -async_pins] {
  set skipped([get_full_name $pin]) 1
}
foreach pin [get_pins -hierarchical -filter "lib_pin_name == SCD || lib_pin_name == SCE"] {
  set skipped([get_full_name $pin]) 1
}
set unconstrained 0
set endpoints {}
set worst {}
foreach pin [sta::endpoints] {
  set name [get_full_name $pin]
  if {[info exists skipped($name)]} continue
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || $slack > 1e6} {
    incr unconstrained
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
say "Worst setup slack by pipeline stage, mode $mode, corner [corner_name $corner], with extracted parasitics"
say "Endpoints with no constrained path: $unconstrained"
say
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
