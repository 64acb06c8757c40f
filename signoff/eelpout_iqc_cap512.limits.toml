kind = "block"
kit = "ihp-sg13g2"

# about 32,000 instances planned; ceiling at twice that
cells = 64000

[limits]
# 2% at 1.25 times full-load power is 1.6% at the measured full-load power
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 16.666
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = "scan_clk*"
modes = ["shift", "capture"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

# PORTS
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 9.2]
output_ns = [0.0, 9.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# BENCH FIGURES
[[goal]]
figure = "bench_max_latency_cycles"
max = 9

[[goal]]
figure = "bench_max_snapshot_cycles"
max = 9600

[[goal]]
figure = "bench_input_stall_cycles"
max = 0

# OUTLINE
# the derivative with 512-word capture buffers: 1.5 to 1 at 53% utilization
# with its own routed cells, 3.9 to 5.9% smaller than the block's die
[[goal]]
figure = "die_area_um2"
min = 3920000
max = 4005000
