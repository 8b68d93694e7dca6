# Scan stitching by location
source flow/common.tcl

read_stage $out/4_1_gplace.odb slow
set block [ord::get_db_block]

# Flops by clock
# The last chain is the s_axil_aclk chain, and its ports carry that clock in the SDC.
set core_chains [expr {$scan_chains - $scan_chains_axil}]
foreach clock {clk s_axil_aclk} {
  set domain($clock) {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SCD] eq "NULL"} continue
    lappend domain($clock) $inst
  }
}
foreach inst $domain(clk) {
  set on_clk([$inst getName]) 1
}
set both {}
foreach inst $domain(s_axil_aclk) {
  if {[info exists on_clk([$inst getName])]} {
    lappend both [$inst getName]
  }
}
set unchained [expr {-[llength $domain(clk)] - [llength $domain(s_axil_aclk)]}]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr unchained
  }
}
if {[llength $both] || $unchained} {
  error "scan flops on both clocks: [llength $both], on neither: $unchained"
}

# Synchronizer first stages, which no chain may end on
proc first_stage {inst} {
  global synchronizer_pattern
  if {![string match $synchronizer_pattern [$inst getName]]} { return 0 }
  set output [$inst findITerm Q]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} { return 0 }
  set net [$output getNet]
  foreach load [$net getITerms] {
    if {[[$load getMTerm] getName] ne "D"} continue
    if {[string match $synchronizer_pattern [[$load getInst] getName]]} { return 1 }
  }
  return 0
}

# Order along a path that runs north up the west half of a region and back south down
# its east half, in bands snaking east and west, so a chain starts and ends on the
# south side near the scan pins.
proc route_order {insts} {
  global scan_band
  set band [dbu $scan_band]
  set xs {}
  foreach inst $insts {
    lappend xs [lindex [$inst getLocation] 0]
  }
  set middle [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
  set up {}
  set down {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    if {$x < $middle} {
      lappend up [list $row $along $inst]
    } else {
      lappend down [list $row [expr {-$along}] $inst]
    }
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $up]] {
    lappend order [lindex $item 2]
  }
  foreach item [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $down]] {
    lappend order [lindex $item 2]
  }
  return $order
}

# Split the core domain into vertical strips of equal count, one chain each.
set by_x {}
foreach inst $domain(clk) {
  lappend by_x [list [lindex [$inst getLocation] 0] $inst]
}
set by_x [lsort -integer -index 0 $by_x]
set total [llength $by_x]
set chains {}
for {set index 0} {$index < $core_chains} {incr index} {
  set first [expr {$index * $total / $core_chains}]
  set last [expr {($index + 1) * $total / $core_chains - 1}]
  set strip {}
  foreach item [lrange $by_x $first $last] {
    lappend strip [lindex $item 1]
  }
  lappend chains [list clk [route_order $strip]]
}
lappend chains [list s_axil_aclk [route_order $domain(s_axil_aclk)]]

# A chain that would end on a first stage ends on the flop before it instead.
set stitched {}
foreach chain $chains {
  lassign $chain clock flops
  set last [lindex $flops end]
  if {[first_stage $last]} {
    set position [llength $flops]
    while {$position > 0 && [first_stage [lindex $flops [incr position -1]]]} {}
    set flops [concat [lreplace $flops $position $position] [list [lindex $flops $position]]]
  }
  lappend stitched [list $clock $flops]
}

# Stitching
proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

set handle [open $reports/4_2_scan.txt w]
set chain_file [open $reports/4_2_scan.chains.txt w]
set index 0
foreach chain $stitched {
  lassign $chain clock flops
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "chain $index has no scan_in or scan_out port"
  }

  set driver [$scan_in getNet]
  if {$driver eq "NULL"} {
    set driver [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $driver
  }
  foreach inst $flops {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $driver
    set driver [output_net $inst]
  }

  # The RTL drives scan_out from a tie cell until now.
  set placeholder [$scan_out getNet]
  $scan_out disconnect
  if {$placeholder ne "NULL" && [llength [$placeholder getBTerms]] == 0 && [llength [$placeholder getITerms]] == 1} {
    set tie [[lindex [$placeholder getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $placeholder
  }
  $scan_out connect $driver

  set last [lindex $flops end]
  puts $handle [format "chain %2d  %-12s %4d flops  last %s" $index $clock [llength $flops] [$last getName]]
  puts $chain_file "$index $clock [llength $flops]"
  foreach inst $flops {
    puts $chain_file "  [$inst getName]"
  }
  incr index
}
close $chain_file
close $handle
puts [exec cat $reports/4_2_scan.txt]

# Checks for continuous integration, which runs the flow to here
check_constraints 4_2_scan
check_supplies

write_db $out/4_2_scan.odb
