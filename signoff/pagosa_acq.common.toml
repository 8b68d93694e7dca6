# Release 3.1's design and database, shared by pagosa_acq.toml (120 MHz) and
# pagosa_acq-135.toml (135 MHz)
design = "design.json"

[vars]
# build folder of the run under judgement
run = "pagosa_acq"

[files]
synth = "build/$run/1_synth.v"
odb = "build/$run/6_final.odb"
gds = "build/$run/6_final.gds"
