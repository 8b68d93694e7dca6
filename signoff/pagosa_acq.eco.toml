# Release 3.2: STATUS[4] REPORT_STALL from spares on release 3.1's routed database,
# shared by pagosa_acq-eco.toml (120 MHz) and pagosa_acq-135-eco.toml (135 MHz)
design = "build/$eco/design.json"

[vars]
# build folders of release 3.1, the ECO's start, and of the ECO
run = "pagosa_acq"
eco = "pagosa_acq_eco"

# Release 3.1's synthesized netlist with the five cells of the change added at the same
# points (eco/netlist.py), and the database and layout after the ECO
[files]
synth = "build/$eco/1_synth.v"
odb = "build/$eco/6_final.odb"
gds = "build/$eco/6_final.gds"

[[extra_bench]]
top = "report_stall_tb"
files = ["build/$eco/src/tb/report_stall_tb.sv"]
plusargs = [
  "+test=quiet",
  "+test=first",
  "+test=middle",
  "+test=last",
  "+test=middle +aclk_offset_ps=1000",
  "+test=last +aclk_offset_ps=500",
  "+test=first +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
  "+test=quiet +seed=5 +aclk_offset_ps=1000",
  "+test=random +seed=2",
  "+test=random +seed=3 +aclk_offset_ps=500",
  "+test=random +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
  "+test=random +seed=6 +aclk_offset_ps=1000",
]

# What the change keeps: every cell and base layer, the tree, the pins and outline, and the
# masks from Via3 up. Spares are reconnected, and only the nets that they join are routed,
# on Metal2 and Metal3 with pin access on Metal1.
[frozen]
start = "build/$run/6_final.odb"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1"]
reason = "a metal-only change of release 3.1 that may change only the masks of Metal1 to Metal3, Via1 and Via2"

# Bounds set from the count made before the first ECO run (specification, section
# Release 3.2: 14 nets)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 20
