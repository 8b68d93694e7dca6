# Final netlist of the routed database, without fill and decap cells
source scripts/checks/database.tcl
read_db $::env(CHECK_ODB)

write_verilog -remove_cells [physical_masters] $::env(CHECK_NETLIST)
