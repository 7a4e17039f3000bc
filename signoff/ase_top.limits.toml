# Ullmannite-ASE top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 28000                  # twice the estimate of 14,000 own cells

[[corner]]
name = "SS"

[[corner]]
name = "TT"

[[corner]]
name = "FF"

[limits]
# 3% at 1.25 times the peak workload is 2.4% at the measured workload;
# the top keeps 2.0% of it and each slice 0.4%
ir_drop_pct = 2.0

[timing]
max_delay_ns = 1.0

# Functional clocks, slices on or off
[[timing.clock]]
name = "clk_core"
modes = ["func", "sleep"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "clk_dma"
modes = ["func", "sleep"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Scan shift at 100 MHz on both clocks
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "clk_dma"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# North edge, facing the ingest block
[[timing.port]]
name = "op_*"
modes = ["func", "sleep"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rsp_*"
modes = ["func", "sleep"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# DMA bus, in on the west edge and out on the east
[[timing.port]]
name = "dma_*"
modes = ["func", "sleep"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"

# Sustained throughput and hit latency from the testbench
[[goal]]
figure = "bench_ops_per_cycle"
min = 2.0

[[goal]]
figure = "bench_hit_latency_cycles"
max = 11

[[goal]]
figure = "bench_dma_latency_cycles"
min = 3
max = 3

# Outline at RTL freeze: four slices across and two high at their 54%
# outline, channels within 12 um and the spine (about 710 x 360 um)
[[goal]]
figure = "die_area_um2"
max = 255600
