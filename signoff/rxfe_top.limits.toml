# Top sign-off limits, from the specification

kind = "block"
kit = "ihp-sg13g2"

# Ceiling of twice the planned 12,000 cells of the top's own logic
cells = 24000

# 2% per rail at 1.25 times peak power is 1.6% at the workload's power, since
# static drop is linear in current. The top takes 1.0% and each partition 0.6%.
[limits]
ir_drop_pct = 1.0

# TopMetal2 carries power only
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 8.5

# Functional clocks
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.255]

[[timing.clock]]
name = ["pclk"]
modes = ["func", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.255]

[[timing.clock]]
name = ["tck"]
modes = ["func", "mbist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.255]

# Scan shift, 20 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.255]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.255]

# Antenna streams
[[timing.port]]
name = ["ant*_iq_*"]
modes = ["func", "mbist"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["ant*_grid_*"]
modes = ["func", "mbist"]
input_pct = [0.0, 45.0]

# Output streams
[[timing.port]]
name = ["lte_*", "gsm_*"]
modes = ["func", "mbist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# APB3, of the pclk period
[[timing.port]]
name = ["paddr", "psel", "penable", "pwrite", "pwdata", "prdata", "pready", "pslverr"]
modes = ["func", "mbist"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# TAP user register, of the tck period
[[timing.port]]
name = ["tap_*"]
modes = ["func", "mbist"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Scan ports in every mode, and every port in scan shift
[[timing.port]]
name = ["scan_*", "test_mode"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Throughput with all carriers active
[[goal]]
figure = "bench_iq_cycles_per_sample"
max = 7.65

[[goal]]
figure = "bench_grid_cycles_per_sample"
max = 14.0

# Outline at RTL freeze: 7,160 x 1,520 um, four partitions in a row with
# 40 um channels, the corridor and the south strip
[[goal]]
figure = "die_area_um2"
max = 10883200
