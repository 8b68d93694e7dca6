# STATUS[4] REPORT_STALL from spares on release 3.1's routed database: connections only
source flow/common.tcl
source eco/settings.tcl

set start $::env(ECO_START)
read_db $start
set block [ord::get_db_block]

proc instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin has no net"
  }
  return $net
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

# Nets of release 3.1 that the change reads
set tvalid [instance {u_report.tvalid_q$_DFFE_PN0P_}]
set tvalid_net [pin_net $tvalid Q]
set tready_input [lindex [[[$block findBTerm m_axis_tready] getNet] getITerms] 0]
set tready_net [pin_net [$tready_input getInst] X]

# The handshake nand2 reads tvalid_q and the tready input buffer.
set handshake {}
foreach iterm [$tvalid_net getITerms] {
  set inst [$iterm getInst]
  if {![string match sg13g2_nand2_* [master_of $inst]]} continue
  set inputs [list [pin_net $inst A] [pin_net $inst B]]
  if {$tvalid_net in $inputs && $tready_net in $inputs} {
    lappend handshake $inst
  }
}
if {[llength $handshake] != 1} {
  error "[llength $handshake] nand2 cells read both tvalid_q and m_axis_tready"
}
set not_accept_net [pin_net [lindex $handshake 0] Y]

# STATUS[3] is done_q or tvalid_q, gated by the decode of the STATUS address. done_q
# reaches its o21ai through a hold delay cell.
set done_net [pin_net [instance {u_report.done_q$_DFF_PN0_}] Q]
proc driven_through_delays {net source} {
  while {$net ne $source} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    if {![string match sg13g2_dlygate* [master_of $inst]] && ![string match sg13g2_buf_* [master_of $inst]]} { return 0 }
    set net [pin_net $inst A]
  }
  return 1
}
set status_term {}
foreach iterm [$tvalid_net getITerms] {
  set inst [$iterm getInst]
  if {![string match sg13g2_o21ai_* [master_of $inst]]} continue
  foreach pin {A1 A2} {
    if {[driven_through_delays [pin_net $inst $pin] $done_net]} {
      lappend status_term $inst
    }
  }
}
if {[llength $status_term] != 1} {
  error "[llength $status_term] o21ai cells read done_q and tvalid_q"
}
set status_select_net [pin_net [lindex $status_term 0] B1]

# Bit 4 of the register value, ahead of the hold delay cells of the read path
set value [instance _64774_]
set value_net [pin_net $value Y]
set value_loads [$value_net getITerms]
set value_load {}
foreach iterm $value_loads {
  if {[$iterm isInputSignal]} {
    lappend value_load $iterm
  }
}
if {![string match sg13g2_nand2_* [master_of $value]] || [llength $value_load] != 1} {
  error "_64774_ is no nand2 with one load"
}
set value_load [lindex $value_load 0]
set first_delay [$value_load getInst]
if {![string match sg13g2_dlygate* [master_of $first_delay]]} {
  error "the bit-4 register value does not feed a delay cell"
}

# The chain of delay cells must lead to u_regs.rdata_q[4].
set inst $first_delay
set delays 0
while {[string match sg13g2_dlygate* [master_of $inst]] || [string match sg13g2_*and* [master_of $inst]] || [string match sg13g2_o21ai* [master_of $inst]]} {
  if {[string match sg13g2_dlygate* [master_of $inst]]} {
    incr delays
  }
  set output {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
  }
  set next {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} { lappend next [$iterm getInst] }
  }
  if {[llength $next] != 1} {
    error "the read path of bit 4 forks at [$inst getName]"
  }
  set inst [lindex $next 0]
}
if {[string map {\\ {}} [$inst getName]] ne {u_regs.rdata_q[4]$_DFFE_PN0P_}} {
  error "the read path of bit 4 ends at [$inst getName]"
}
puts "7_1_connect: bit-4 read path has $delays delay cells up to [$inst getName]"

# Spares
set flop [instance spare_g00_dff]
set set_and [instance spare_g00_and2]
set hold_or [instance spare_g00_or2]
set read_aoi [instance spare_g41_a21oi]
set read_inv [instance spare_g41_inv_1]
set stall_net [pin_net $flop Q]
foreach inst [list $flop $set_and $hold_or $read_aoi $read_inv] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK RESET_B SCD SCE}} continue
    if {![string match spare_g*_tie*_net [[pin_net $inst [[$iterm getMTerm] getName]] getName]]} {
      error "[$inst getName] is not free"
    }
  }
}

# Every pin that changes, and the nets that they leave and join
set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] $net
}
set added_pins [dict create]
set lost_pins [dict create]
proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $old setDoNotTouch 0
    $iterm disconnect
    dict lappend ::lost_pins [$old getName] $iterm
  }
  $iterm connect $net
  touch $net
  dict lappend ::added_pins [$net getName] $iterm
}
proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

foreach inst [list $flop $set_and $hold_or $read_aoi $read_inv] {
  $inst setDoNotTouch 0
}

# Set: tvalid_q and not accepted, held by the flop's own output
set set_net [new_net report_stall_set]
set next_net [new_net report_stall_next]
move_pin $set_and A $tvalid_net
move_pin $set_and B $not_accept_net
move_pin $set_and X $set_net
move_pin $hold_or A $set_net
move_pin $hold_or B $stall_net
move_pin $hold_or X $next_net
move_pin $flop D $next_net

# Read: bit 4 of the value ORed with the flop when the address is STATUS
set read_n_net [new_net report_stall_read_n]
set read_net [new_net report_stall_read]
move_pin $read_aoi A1 $stall_net
move_pin $read_aoi A2 $status_select_net
move_pin $read_aoi B1 $value_net
move_pin $read_aoi Y $read_n_net
move_pin $read_inv A $read_n_net
move_pin $read_inv Y $read_net
$value_load disconnect
dict lappend lost_pins [$value_net getName] $value_load
$value_load connect $read_net
dict lappend added_pins [$read_net getName] $value_load

foreach inst [list $set_and $hold_or $read_aoi $read_inv] {
  $inst setDoNotTouch 1
}

# Nets whose pins changed, by kind
# A net that gains pins names the old pin nearest to its new ones, where a branch can
# join its wire, with that pin's box.
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set handle [open $out/7_1_connect.nets w]
set counts [dict create]
dict for {name net} $touched {
  if {[$net getWire] eq "NULL"} {
    puts $handle "new $name"
    dict incr counts new
    continue
  }
  if {[dict exists $lost_pins $name]} {
    puts $handle "moved $name"
    dict incr counts moved
    continue
  }
  set new_pins [dict get $added_pins $name]
  set best {}
  foreach iterm [$net getITerms] {
    if {$iterm in $new_pins} continue
    set distance 0
    lassign [centre [$iterm getBBox]] x y
    foreach pin $new_pins {
      lassign [centre [$pin getBBox]] px py
      set distance [expr {$distance + abs($x - $px) + abs($y - $py)}]
    }
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $iterm]
    }
  }
  set anchor [lindex $best 1]
  set box [$anchor getBBox]
  set pins {}
  foreach pin $new_pins {
    lappend pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  }
  puts $handle "gain $name [[$anchor getInst] getName] [[$anchor getMTerm] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $pins"
  dict incr counts gain
}
close $handle
puts "7_1_connect: [dict size $touched] nets touched: $counts"

write_db $out/7_1_connect.odb
write_def $out/7_1_connect.def
