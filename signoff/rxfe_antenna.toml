# Antenna partition: sign-off configuration
include = "signoff/rxfe_antenna.limits.toml"
design = "designs/rxfe_antenna.json"

[files]
synth = "build/flow/rxfe_antenna/results/ihp-sg13g2/rxfe_antenna/base/1_2_yosys.v"
odb = "build/flow/rxfe_antenna/results/ihp-sg13g2/rxfe_antenna/base/6_final.odb"
gds = "build/flow/rxfe_antenna/results/ihp-sg13g2/rxfe_antenna/base/6_final.gds"

# Modes, each with its own constraints
[[mode]]
name = "func"
sdc = ["constraints/rxfe_antenna_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxfe_antenna_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/rxfe_antenna_mbist.sdc"]

# Delay-line and reorder SRAMs
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched by location after global placement"


# Port budgets, derived from the top's budgets and its wires to each port (constraints/rxfe_antenna_budgets.sdc)
[[timing.port]]
name = ["iq_data*", "iq_valid"]
modes = ["func", "mbist"]
input_ns = [0.0, 4.60]

[[timing.port]]
name = ["grid_data*", "grid_valid", "grid_first"]
modes = ["func", "mbist"]
input_ns = [0.0, 4.20]

[[timing.port]]
name = ["gsm_out_ready"]
modes = ["func", "mbist"]
input_ns = [0.0, 2.70]

[[timing.port]]
name = ["cfg_wr", "cfg_rd", "cfg_addr*", "cfg_wdata*", "mbist_start", "rst_n"]
modes = ["func", "mbist"]
input_ns = [0.0, 4.25]

[[timing.port]]
name = ["scan_en", "test_mode", "scan_in*", "scan_out*"]
modes = ["func", "mbist"]
input_ns = [0.0, 6.80]
output_ns = [0.0, 6.80]

[[timing.port]]
name = ["grid_out_*"]
modes = ["func", "mbist"]
output_ns = [0.0, 1.70]

[[timing.port]]
name = ["gsm_out_data*", "gsm_out_valid", "gsm_out_carrier*"]
modes = ["func", "mbist"]
output_ns = [0.0, 2.55]

[[timing.port]]
name = ["cfg_rdata*", "mbist_done", "mbist_fail*", "status_flags*"]
modes = ["func", "mbist"]
output_ns = [0.0, 3.60]

# Scan shift, 50% of 50 ns on every port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Structure
[[allow]]
what = "constant_output"
names = ["gsm_out_carrier[2]"]
reason = "the carrier field has three bits, and at CARRIERS = 3 the carrier index runs from 0 to 2, so its top bit is always 0"

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "configuration registers are 32-bit words, so the byte offset bits of cfg_addr are not decoded"
