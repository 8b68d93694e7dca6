# Functional constraints with a clock-path slew limit that no tree can meet
source constraints/func.sdc
set_max_transition -clock_path 0.02 [all_clocks]
