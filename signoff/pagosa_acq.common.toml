# Release 4.0's design, database and benches, shared by pagosa_acq.toml (120 MHz) and
# pagosa_acq-135.toml (135 MHz)
design = "design.json"

[vars]
# build folder of the run under judgement
run = "pagosa_acq"

[files]
synth = "build/$run/1_synth.v"
odb = "build/$run/6_final.odb"
gds = "build/$run/6_final.gds"

# STATUS[4] REPORT_STALL. Sign-off counts this bench for coverage and mutants only, so make
# runs it on the RTL against its own mutants and on the final netlist as well.
[[extra_bench]]
top = "report_stall_tb"
files = ["tb/report_stall_tb.sv"]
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
