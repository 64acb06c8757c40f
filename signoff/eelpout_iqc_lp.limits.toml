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
# held from RTL freeze: 2,500 x 1,667 um, 1.5 to 1 at 53% utilization
[[goal]]
figure = "die_area_um2"
min = 4160000
max = 4170000

# POWER RECOVERY
# 10% below release 1.1's 50.05 mW on the same workload, typical corner
[[goal]]
figure = "power_mw"
max = 45.0

# guard band kept after downsizing, func mode, slow corner
[[goal]]
figure = "setup_slack_ns"
min = 0.10

# release 1.1's routed cell area
[[goal]]
figure = "cell_area_um2"
max = 901323
