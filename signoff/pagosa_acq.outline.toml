# Die area of release 4.0, a goal of the project's own and not a limit of the specification.
# The outline was sized again at 56% starting utilization on the netlist with the recovered
# cell area, which gives 96% of the die frozen at RTL freeze (2,306,102 um2).
[[goal]]
figure = "die_area_um2"
max = 2213859
