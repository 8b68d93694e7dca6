# Route the nets that the change touched in a scratch session, with every other wire held
source flow/common.tcl
source eco/settings.tcl

# The scratch DEF has every other net as a special net, which the router neither routes
# nor rips up.
read_lef $tech_lef
read_lef $stdcell_lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_def $out/7_2_scratch.def

set_routing_layers -signal $eco_bottom_layer-$eco_top_layer -clock $eco_bottom_layer-$eco_top_layer
pin_access
global_route -verbose -allow_congestion -congestion_report_file $reports/7_2_route.congestion.rpt
detailed_route -output_drc $reports/7_2_route.drc.rpt -droute_end_iter $droute_iterations -verbose 1

# A branch that lands on its old pin overlaps the held copy of its own wire, which the
# router reports as a short between two nets. Any other violation stops the stage.
set handle [open $reports/7_2_route.drc.rpt]
set report [read $handle]
close $handle
set own 0
set other {}
foreach {- sources} [regexp -all -inline -line {^\s*srcs: (.*)$} $report] {
  set nets [regexp -all -inline {net:\S+} $sources]
  if {[llength $nets] == 2 && ([lindex $nets 0] eq "[lindex $nets 1]__held" || [lindex $nets 1] eq "[lindex $nets 0]__held")} {
    incr own
  } else {
    lappend other $sources
  }
}
if {[regexp -all {violation type} $report] != $own + [llength $other]} {
  error "7_2_route: a violation without sources in $reports/7_2_route.drc.rpt"
}
puts "7_2_route: $own overlaps of a branch with its own held wire"
if {[llength $other]} {
  error "7_2_route: [llength $other] violations: [join $other {; }]"
}

write_def $out/7_2_routed.def
