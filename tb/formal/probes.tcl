# Ring state onto the probe wires of acq_fft_delay_equiv
set depth [lindex $argv 0]
yosys "cd acq_fft_delay_equiv"
yosys "connect -set g_ring.probe_pointer dut.g_ring.pointer_q"
for {set i 0} {$i < $depth - 1} {incr i} {
  yosys "connect -set g_ring.probe_entries\[[expr {$i * 24 + 23}]:[expr {$i * 24}]\] dut.g_ring.entry_q\[$i\]"
}
yosys "cd .."
