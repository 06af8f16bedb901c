# Top: sign-off configuration
include = "signoff/rxfe_top.limits.toml"
design = "designs/rxfe_top.json"

[files]
synth = "build/flow/rxfe_top/results/ihp-sg13g2/rxfe_top/base/1_2_yosys.v"
odb = "build/flow/rxfe_top/results/ihp-sg13g2/rxfe_top/base/6_final.odb"
gds = "build/flow/rxfe_top/results/ihp-sg13g2/rxfe_top/base/6_final.gds"

# Modes, each with its own constraints
[[mode]]
name = "func"
sdc = ["constraints/rxfe_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxfe_top_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/rxfe_top_mbist.sdc"]

# SRAMs inside the partitions
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Antenna partition, hardened and placed four times
[[macro]]
name = "rxfe_antenna"
lef = "build/flow/rxfe_antenna/results/ihp-sg13g2/rxfe_antenna/base/rxfe_antenna.lef"
gds = "build/flow/rxfe_antenna/results/ihp-sg13g2/rxfe_antenna/base/6_final.gds"
lib = { slow = "build/flow/rxfe_antenna/results/ihp-sg13g2/rxfe_antenna/base/rxfe_antenna_slow.lib", typical = "build/flow/rxfe_antenna/results/ihp-sg13g2/rxfe_antenna/base/rxfe_antenna_typ.lib", fast = "build/flow/rxfe_antenna/results/ihp-sg13g2/rxfe_antenna/base/rxfe_antenna_fast.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched by location after global placement"

# Supply taps of the chip's core ring: three on the north edge at one sixth,
# one half and five sixths of the die's width, two on the south edge at one
# quarter and three quarters, each on the TopMetal2 strap nearest that edge
[power]
sources.VDD = [["TopMetal2", 1193.3, 1450.48], ["TopMetal2", 3580.0, 1450.48], ["TopMetal2", 5966.7, 1450.48],
               ["TopMetal2", 1790.0, 90.48], ["TopMetal2", 5370.0, 90.48]]
sources.VSS = [["TopMetal2", 1193.3, 1430.48], ["TopMetal2", 3580.0, 1430.48], ["TopMetal2", 5966.7, 1430.48],
               ["TopMetal2", 1790.0, 70.48], ["TopMetal2", 5370.0, 70.48]]
