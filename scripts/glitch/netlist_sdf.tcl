# Netlist and SDF of a routed database at the typical corner, for the timed workload run
source scripts/checks/database.tcl
read_typical_kit
read_db $::env(GLITCH_ODB)

# Parasitics
set spef $::env(GLITCH_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
report_parasitic_annotation

# Clocks, port drivers and loads, without the derates of on-chip variation
set period $::env(GLITCH_PERIOD_NS)
create_clock -name clk -period $period [get_ports clk]
create_clock -name s_axil_aclk -period [expr {2 * $period}] [get_ports s_axil_aclk]
set_propagated_clock [all_clocks]
source constraints/environment.tcl
unset_timing_derate
report_checks -path_delay max -format end
report_checks -path_delay min -format end

# Icarus splits SDF instance paths at every dot, escaped or not, so instances whose names
# hold anything but letters, digits and underscores are renamed after the parasitics are
# read. Nets keep their names, which the activity is matched by.
set names [open $::env(GLITCH_NAMES) w]
set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![regexp {[^A-Za-z0-9_]} $name]} continue
  set new_name "glitch_inst_[$inst getId]"
  $inst rename $new_name
  puts $names "$new_name\t$name"
  incr renamed
}
close $names
puts "renamed $renamed instances"

# Netlist without fill, tap and decap cells
write_verilog -remove_cells [physical_masters] $::env(GLITCH_NETLIST)
write_sdf -include_typ -digits 4 -no_timestamp $::env(GLITCH_SDF)
puts "netlist $::env(GLITCH_NETLIST), SDF $::env(GLITCH_SDF)"
