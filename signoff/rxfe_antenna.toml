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
