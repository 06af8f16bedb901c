# Top as the flow builds it, before the supply-tap ECO: sign-off configuration
include = ["signoff/rxfe_top.limits.toml", "signoff/rxfe_top_common.toml"]

[files]
synth = "build/flow/rxfe_top/results/ihp-sg13g2/rxfe_top/base/1_2_yosys.v"
odb = "build/flow/rxfe_top/results/ihp-sg13g2/rxfe_top/base/6_final.odb"
gds = "build/flow/rxfe_top/results/ihp-sg13g2/rxfe_top/base/6_final.gds"

# Supply taps of the chip's core ring: three on the north edge at one sixth,
# one half and five sixths of the die's width, two on the south edge at one
# quarter and three quarters, each on the TopMetal2 strap nearest that edge
[power]
sources.VDD = [["TopMetal2", 1193.3, 1450.48], ["TopMetal2", 3580.0, 1450.48], ["TopMetal2", 5966.7, 1450.48],
               ["TopMetal2", 1790.0, 90.48], ["TopMetal2", 5370.0, 90.48]]
sources.VSS = [["TopMetal2", 1193.3, 1430.48], ["TopMetal2", 3580.0, 1430.48], ["TopMetal2", 5966.7, 1430.48],
               ["TopMetal2", 1790.0, 70.48], ["TopMetal2", 5370.0, 70.48]]

