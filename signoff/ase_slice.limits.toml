# Ullmannite-ASE slice: the specification's limits
kind = "block"
kit = "asap7"
cells = 46000                  # twice the estimate of 23,000

[[corner]]
name = "SS"

[[corner]]
name = "TT"

[[corner]]
name = "FF"

[limits]
# 3% at 1.25 times the peak workload is 2.4% at the measured workload;
# the slice keeps 0.4% of it and the top 2.0%
ir_drop_pct = 0.4

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power for IR analysis is the specification's estimate per macro
[power]
corner = "SS"
macro_mw.fakeram_256x128 = 1.8
macro_mw.fakeram_256x64 = 1.1

# Outline at RTL freeze: the rectangle that 54% utilization gives the
# frozen slice (165.0 x 135.6 um die)
[[goal]]
figure = "die_area_um2"
min = 22200
max = 22500
