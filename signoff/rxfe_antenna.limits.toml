# Antenna partition sign-off limits, from the specification

kind = "block"
kit = "ihp-sg13g2"

# Ceiling of twice the planned 18,000 cells
cells = 36000

# 2% per rail at 1.25 times peak power is 1.6% at the workload's power, since
# static drop is linear in current. The partition takes 0.6% and the top 1.0%.
[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.5

# Core clock, 117.5 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.255]

# Scan shift, 20 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.255]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.255]

# Throughput with all carriers active
[[goal]]
figure = "bench_iq_cycles_per_sample"
max = 7.65

[[goal]]
figure = "bench_grid_cycles_per_sample"
max = 14.0

# Outline at RTL freeze: a 3:2 die of 1,730 x 1,160 um, sized from the first
# synthesis for 56% utilization
[[goal]]
figure = "die_area_um2"
max = 2006800
