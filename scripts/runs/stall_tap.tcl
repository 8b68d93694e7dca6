# Timing of the set logic of a REPORT_STALL fix made from the spare group at m_axis_tready
# (spare_g00): its and2 takes the tready nand's output _24588_ and tvalid_q, its or2
# holds the sticky bit, and its flop takes D. New wires get the capacitance of their
# Manhattan length, 1.2 times for detours, so the slacks after the change are estimates.
# DATABASE is the routed block, SPEF_DIR a sign-off run's parasitics, CORNER slow or fast.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
array set cname {slow slow_1p08V_125C fast fast_1p32V_m40C}
array set sname {slow slow_1p08V_125C fast fast_1p32V_m55C}
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_lef $sram_dir/lef/$master.lef
}
read_liberty $platform_dir/lib/sg13g2_stdcell_$cname($corner).lib
foreach master {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $sram_dir/lib/${master}_$sname($corner).lib
}
read_db $::env(DATABASE)
set spef $::env(SPEF_DIR)/$cname($corner).spef
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::CLK_PERIOD_NS 7.407
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
set block [ord::get_db_block]
set kind [expr {$corner eq "slow" ? "max" : "min"}]
set scale [expr {$corner eq "slow" ? 1.12 : 0.88}]
set c_um [expr {1.73072e-4 * $scale * 1.2}]
proc wire_cap {net} {
  sta::redirect_string_begin
  report_net -digits 5 $net
  set s [sta::redirect_string_end]
  if {[regexp {Wire capacitance: ([0-9.]+(?:e-?[0-9]+)?)} $s -> c]} { return $c }
  return 0.0
}
proc grow {net length} {
  set old [wire_cap $net]
  set_load [expr {$old + $length * $::c_um}] [get_nets [list $net]]
}
proc worst {label args} {
  set paths [find_timing_paths -path_delay $::kind {*}$args -group_path_count 1]
  if {![llength $paths]} { return [format "%-32s no path" $label] }
  set p [lindex $paths 0]
  return [format "%-32s %7.3f  %s -> %s" $label [get_property $p slack] [get_full_name [get_property $p startpoint]] [get_full_name [get_property $p endpoint]]]
}

# Before
set tvalid [$block findInst {u_report.tvalid_q$_DFFE_PN0P_}]
set tvalid_net [[$tvalid findITerm Q] getNet]
set before [list [worst "from m_axis_tready" -from [get_ports m_axis_tready]] [worst "from u_report.tvalid_q" -from [get_cells {u_report.tvalid_q$_DFFE_PN0P_}]]]
proc spare {name} { return [$::block findInst $name] }

# The fix
proc rehook {inst pin net} { set it [$inst findITerm $pin]; if {[$it getNet] ne "NULL"} { [$it getNet] setDoNotTouch 0; $it disconnect }; $it connect $net }
foreach n {spare_g00_tielo_0_net spare_g00_tielo_1_net spare_g00_tiehi_0_net spare_g00_tiehi_1_net} { [$block findNet $n] setDoNotTouch 0 }
foreach i {spare_g00_and2 spare_g00_or2 spare_g00_dff} { [spare $i] setDoNotTouch 0 }
set and2 [spare spare_g00_and2]
set or2 [spare spare_g00_or2]
set dff [spare spare_g00_dff]
rehook $and2 A $tvalid_net
rehook $and2 B [$block findNet _24588_]
set event [odb::dbNet_create $block stall_event]
rehook $and2 X $event
rehook $or2 A $event
set d [odb::dbNet_create $block stall_d]
rehook $or2 X $d
rehook $dff D $d
rehook $or2 B [[$dff findITerm Q] getNet]
proc dist {a b} { set ba [$a getBBox]; set bb [$b getBBox]; expr {(abs(([$ba xMin]+[$ba xMax])/2.0-([$bb xMin]+[$bb xMax])/2.0)+abs(([$ba yMin]+[$ba yMax])/2.0-([$bb yMin]+[$bb yMax])/2.0))/1000.0} }
set nand [$block findInst _61273_]
puts "and2 to _61273_ [format %.1f [dist $and2 $nand]] um, to tvalid_q [format %.1f [dist $and2 $tvalid]] um"
grow _24588_ [dist $and2 $nand]
grow [$tvalid_net getName] [dist $and2 $tvalid]
set after [list [worst "from m_axis_tready" -from [get_ports m_axis_tready]] [worst "from u_report.tvalid_q" -from [get_cells {u_report.tvalid_q$_DFFE_PN0P_}]] [worst "to the stall flop D" -to [get_pins spare_g00_dff/D]]]
puts "$corner ($kind) before:"; foreach r $before { puts "  $r" }
puts "$corner ($kind) after:"; foreach r $after { puts "  $r" }
