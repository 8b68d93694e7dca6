# Pagosa-ACQ sign-off limits of the 135 MHz speed grade (configuration pagosa_acq-135), from the specification

kind = "block"
kit = "ihp-sg13g2"

# ceiling: twice the planned 32,000 cells
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Functional clocks of the speed grade: 135 MHz and its divide-by-two
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.407
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["s_axil_aclk"]
modes = ["func"]
period_ns = 14.815
uncertainty_ns = [0.05, 0.25]

# Scan shift, both clocks from the tester at 50 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

# Snapshot stream, adjacent channelizer
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

# Report stream, tracking processor across the die
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
load_ff = 20.0

# Register interface
[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]

# Every other port in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Tester in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Throughput, from the workload run's FIGURE lines
[[goal]]
figure = "bench_user_cycles"
max = 4608

[[goal]]
figure = "bench_batch_cycles"
max = 19000

# Outline fixed at RTL freeze: die 1,860.00 x 1,239.84 um, 1.5:1 at 56% starting utilization
[[goal]]
figure = "die_area_um2"
max = 2306103

# Power budget of the speed grade, on the workload run at 135 MHz at the typical corner:
# the energy per user of the 120 MHz budget of 48 mW
[[goal]]
figure = "power_mw"
max = 54.0
