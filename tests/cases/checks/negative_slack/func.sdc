# Functional constraints with 6 ns more setup uncertainty on clk, so every core stage fails
source constraints/func.sdc
set_clock_uncertainty -setup 6.0 [get_clocks clk]
