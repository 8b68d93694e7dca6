# Power of a routed database at the typical corner with one run's activity
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
source scripts/checks/database.tcl
read_liberty $kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# The SRAM views are copies whose read arcs are combinational, as in the sign-off power
# check, since OpenSTA keeps no activity on the outputs of the kit's rising-edge arcs.
foreach lib [glob $::env(POWER_SRAM_LIBS)/*.lib] {
  read_liberty $lib
}
read_db $::env(POWER_ODB)
set_cmd_units -time ns -capacitance pF -resistance kOhm

# Parasitics and port loads
set spef $::env(POWER_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
if {[info exists ::env(POWER_PORTS)] && $::env(POWER_PORTS) ne ""} {
  source $::env(POWER_PORTS)
}
source $::env(POWER_ACTIVITY)

# No clock is defined yet, as in the sign-off power check, so every pin's power follows
# its activity alone. A defined clock adds about 1.6 mW to the clock network.
report_activity_annotation
report_power -digits 5

# Instance power, groups and nets in the format of scripts/runs/power_dump.tcl
set out $::env(POWER_DUMP)
file mkdir $out
proc plain {object} {
  string map {\\ {}} [get_full_name $object]
}
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  puts $table [join [list [plain $inst] [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table

# The clocks are defined only now, to find the clock network, which ends at the SRAMs'
# clock pins, since their read arcs are combinational here.
set_disable_timing [get_cells -filter {ref_name =~ RM_*}]
set period $::env(POWER_PERIOD_NS)
create_clock -name clk -period $period [get_ports clk]
create_clock -name s_axil_aclk -period [expr {2 * $period}] [get_ports s_axil_aclk]
set_propagated_clock [all_clocks]
set groups [open $out/groups.txt w]
puts $groups "PARASITICS extracted"
foreach inst [all_registers -cells] {
  puts $groups "GROUP sequential [plain $inst]"
}
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {[llength [get_property $pin clocks]]} {
    puts $groups "GROUP clock [plain [$pin instance]]"
  }
}
close $groups

write_net_pins $out/nets.tsv
puts "dump written to $out"
