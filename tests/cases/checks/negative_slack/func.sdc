# Functional constraints with 6 ns more setup uncertainty on clk, so every core stage fails,
# and with no delay on s_axis_tdata[0] or s_axis_tready, so neither has a constrained path

# A delay with a reference pin can't be unset, so the two ports are dropped while func.sdc
# sets its delays.
proc drop_ports {command args} {
  set ports [lmap port [lindex $args end] {
    if {[get_full_name $port] in {s_axis_tdata[0] s_axis_tready}} continue
    set port
  }]
  if {[llength $ports]} {
    functional_$command {*}[lrange $args 0 end-1] $ports
  }
}
foreach command {set_input_delay set_output_delay} {
  rename $command functional_$command
  interp alias {} $command {} drop_ports $command
}
source constraints/func.sdc
foreach command {set_input_delay set_output_delay} {
  interp alias {} $command {}
  rename functional_$command $command
}

set_clock_uncertainty -setup 6.0 [get_clocks clk]
