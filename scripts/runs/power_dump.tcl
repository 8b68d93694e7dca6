# Instance power, connectivity, register clock-pin power and SRAM enable activity of a
# database with a workload's activity, for scripts/runs/power_breakdown.py
# POWER_ODB is the database, POWER_ACTIVITY the sign-off activity script of the workload
# on its netlist, POWER_SPEF the typical-corner parasitics; without POWER_SPEF the wires
# are estimated from placement. POWER_PORTS may name the sign-off run's port loads.
# POWER_DUMP is the output folder.

set out $::env(POWER_DUMP)
file mkdir $out
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
source scripts/checks/database.tcl

read_typical_kit
read_db $::env(POWER_ODB)
set_cmd_units -time ns -capacitance pF -resistance kOhm
set period [expr {[info exists ::env(POWER_PERIOD_NS)] ? $::env(POWER_PERIOD_NS) : 8.333}]
create_clock -name clk -period $period [get_ports clk]
create_clock -name s_axil_aclk -period [expr {2 * $period}] [get_ports s_axil_aclk]
set_propagated_clock [all_clocks]

# Parasitics
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(POWER_SPEF)] 1]
  read_spef $::env(POWER_SPEF)
  sta::set_path_divider /
  set parasitics extracted
} else {
  source $kit/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
if {[info exists ::env(POWER_PORTS)] && $::env(POWER_PORTS) ne ""} {
  source $::env(POWER_PORTS)
}
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

proc plain {object} {
  string map {\\ {}} [get_full_name $object]
}

# Instances and groups
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  puts $table [join [list [plain $inst] [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
set groups [open $out/groups.txt w]
puts $groups "PARASITICS $parasitics"
foreach inst [all_registers -cells] {
  puts $groups "GROUP sequential [plain $inst]"
}
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {[llength [get_property $pin clocks]]} {
    puts $groups "GROUP clock [plain [$pin instance]]"
  }
}
close $groups

# Nets: driver and loads, signal nets only
set block [ord::get_db_block]
write_net_pins $out/nets.tsv

# SRAM enables: toggle density and fraction of time high
set table [open $out/sram_pins.tsv w]
puts $table "pin\tdensity\tduty"
foreach pin [get_pins -of_objects [get_cells *u_mem]] {
  if {![regexp {/(A|B)_(MEN|WEN|REN|CLK)$} [get_full_name $pin]]} continue
  lassign [get_property $pin activity] density duty origin
  puts $table "[plain $pin]\t$density\t$duty"
}
close $table

# Register power with every pin but the clock held still, which leaves the clock pin's own
# internal power
set clock_pin_names {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pin_names [plain $pin] 1
}
set registers [all_registers -cells]
foreach inst $registers {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd]} continue
    if {[dict exists $clock_pin_names [plain $pin]]} continue
    sta::set_power_pin_activity $pin 0 0
  }
}
set table [open $out/register_clock_pins.tsv w]
puts $table "instance\tclock_pin_w"
foreach inst $registers {
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
  puts $table "[plain $inst]\t$internal"
}
close $table
puts "dump written to $out, parasitics $parasitics"
