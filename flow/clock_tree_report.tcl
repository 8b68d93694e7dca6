# Clock tree figures of a stage: clock-pin slew at each corner and leaf-net spans
source flow/common.tcl

set stage $::env(STAGE)
set corners {slow typ fast}

# Each corner in a session of its own
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
  set ::clock_tree_built 1
  read_kit $corner
  read_db $::env(DATABASE)
  read_constraints
  if {[info exists ::env(SPEF_DIR)]} {
    read_spef $::env(SPEF_DIR)/$corner.spef
  } else {
    set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
    estimate_parasitics -placement
  }
  set handle [open $::env(SLEW_TABLE) w]
  foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_memory]} continue
    puts $handle "register [get_full_name $pin] [get_property $pin slew_max]"
  }
  foreach cell [get_cells -filter is_memory] {
    foreach pin [get_pins [get_full_name $cell]/*_CLK] {
      puts $handle "SRAM [get_full_name $pin] [get_property $pin slew_max]"
    }
  }
  close $handle
  exit
}

read_lef $tech_lef
read_lef $stdcell_lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set source [expr {[info exists ::env(SPEF_DIR)] ? "extracted parasitics" : "placement estimates"}]
set handle [open $reports/$stage.clock_tree.txt w]
puts $handle "Clock tree of $stage, with $source, one corner a session"
puts $handle ""

# Worst clock pin of registers and of SRAMs at each corner
puts $handle [format "%-8s %-9s %-10s %s" Corner Sinks "Slew (ps)" "Worst pin"]
foreach corner $corners {
  set table $reports/$stage.clock_slew_$corner.txt
  exec env CORNER=$corner SLEW_TABLE=$table openroad -no_init -no_splash -exit [info script] \
    >& $::env(BUILD_DIR)/logs/${stage}_clock_tree_$corner.log
  set worst [dict create register {0.0 ""} SRAM {0.0 ""}]
  set count 0
  foreach line [split [string trim [exec cat $table]] \n] {
    lassign $line kind pin slew
    if {![string is double -strict $slew]} {
      error "$table: unparsed line: $line"
    }
    incr count
    if {$slew > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $slew $pin]
    }
  }
  if {$count == 0} {
    error "$table: no clock pins"
  }
  dict for {kind pair} $worst {
    lassign $pair slew pin
    puts $handle [format "%-8s %-9s %-10.1f %s" $corner $kind [expr {$slew * 1000}] $pin]
    puts "$stage: worst $kind clock-pin slew at $corner [format %.1f [expr {$slew * 1000}]] ps ($pin)"
  }
}

# Leaf nets: the longest Manhattan distance from driver to a register or SRAM clock pin
set rows {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [$driver getAvgXY] - driver_x driver_y
  set longest 0
  set far ""
  foreach iterm [$net getITerms] {
    if {![string match {*CLK} [[$iterm getMTerm] getName]]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match *lgcp* [$master getName]]} continue
    lassign [$iterm getAvgXY] - x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > $longest} {
      set longest $distance
      set far [[$iterm getInst] getName]
    }
  }
  if {$far eq ""} continue
  lappend rows [list [microns $longest] [$net getName] $far]
}
set rows [lsort -real -decreasing -index 0 $rows]
puts $handle ""
puts $handle "Leaf nets: [llength $rows], the ten longest from driver to clock pin"
puts $handle [format "%-14s %-60s %s" "Distance (um)" Net "Farthest sink"]
foreach row [lrange $rows 0 9] {
  puts $handle [format "%-14.1f %-60s %s" {*}$row]
}
close $handle
puts "$stage: longest leaf net [format %.1f [lindex $rows 0 0]] um ([lindex $rows 0 1])"
