# Tillite-MVR sign-off limits, from the specification's targets

kind = "block"
kit = "ihp-sg13g2"

# planned size, about 32,000 cells (sign-off allows 1.5 times it)
cells = 32000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 8.5

# core clock, 117.5 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.25]

# AXI4-Lite control clock, 58.75 MHz
[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 17.02
uncertainty_ns = [0.05, 0.5]

# scan shift, 25 MHz on both clock pins
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# west streams
[[timing.port]]
name = "luma_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "bvec_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 15

# east stream
[[timing.port]]
name = "pvec_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 15

# north control port
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 8.5]
output_ns = [0.0, 8.5]
driver = "sg13g2_buf_4"
load_ff = 15

# signals on Metal1 to Metal5, grid on Metal5 and TopMetal1
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# cycles between blocks, sustained workload
[[goal]]
figure = "bench_block_cycles"
max = 128

# last needed west beat to first east beat, no backpressure
[[goal]]
figure = "bench_latency_cycles"
max = 150

# outline fixed at RTL freeze: 2:1, 52% utilization, die 2523.84 x 1273.86 um
[[goal]]
figure = "die_area_um2"
min = 3214900
max = 3215100
