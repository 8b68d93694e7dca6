# Timing of the paths that the REPORT_STALL change touches, on a routed database with a
# sign-off run's parasitics, in mode func at one corner
source scripts/checks/common.tcl

set corner [required CHECK_CORNER]
load_session [required CHECK_ODB] [required CHECK_SPEF_DIR] func $corner
set kind [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$kind eq "max" ? "setup" : "hold"}]
set period [format %.3f [get_property [get_clocks clk] period]]

proc worst {label args} {
  set paths [find_timing_paths -path_delay $::kind {*}$args -group_path_count 1]
  if {![llength $paths]} {
    return [list $label none - -]
  }
  set path [lindex $paths 0]
  set from [string map {\\ {}} [get_full_name [get_property $path startpoint]]]
  set to [string map {\\ {}} [get_full_name [get_property $path endpoint]]]
  return [list $label [format %.3f [get_property $path slack]] $from $to]
}

set rows {}
lappend rows [worst "from m_axis_tready" -from [get_ports m_axis_tready]]
lappend rows [worst "to the stall flop's D" -to [get_pins spare_g00_dff/D]]
lappend rows [worst "through the read term" -through [get_pins spare_g41_inv_1/Y]]
lappend rows [worst "to read data bit 4" -to [get_pins {u_regs.rdata_q\[4\]$_DFFE_PN0P_/D}]]
lappend rows [worst "from the stall flop to read data bit 4" -from [get_cells spare_g00_dff] \
  -to [get_pins {u_regs.rdata_q\[4\]$_DFFE_PN0P_/D}]]
lappend rows [worst "from the stall flop" -from [get_cells spare_g00_dff]]

set out [required CHECK_OUT]
set handle [open $out w]
puts $handle "# eco/paths.tcl: $check slack (ns), mode func, corner [corner_name $corner], clk period $period ns"
foreach row $rows {
  puts $handle [join $row \t]
}
close $handle
puts [exec cat $out]
