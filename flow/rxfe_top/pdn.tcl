# Power grid of the top
#
# TopMetal2 straps cross the whole die and carry only power. They reach the
# partitions' TopMetal1 supply pins through a macro grid, and the top's own
# TopMetal1 straps in the channels and the south strip. Metal1 rails feed the
# top's cells. VDD and VSS enter at five TopMetal2 taps that the chip's core
# ring fixes.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# Every path from a tap into a partition runs north-south on TopMetal1 in the
# channels, corridor and margins, so these straps carry more metal than the
# partition's (2.93% drop on VDD with 2.2 um at 50.4 um and 6 um TopMetal2).
# The Metal1 rails reach the grid only where they cross a TopMetal1 strap of
# their net, so the strap pitch sets the length of rail that feeds one via
# stack. With 4.0 um straps at 25.2 um, a north corridor rail under a clock
# leaf buffer and nine buf_8 wire buffers carried 0.310 mA at 1.25 times peak
# power, over 70% of the 0.44 mA that the SG13G2 Process Specification,
# section 2.15, allows a 0.44 um Metal1 line. Straps half as wide at half the
# pitch keep the metal and the via stacks' share of the lower layers, and
# halve the rail between two stacks (10.6 um in place of 21.2 um).
# The TopMetal2 centres stay on the taps: VSS at 70.48 + 40k um, VDD 20 um up.
add_pdn_stripe -grid core -layer TopMetal1 -width 2.0 -spacing 4.3 -pitch 12.6 -offset 6.3
add_pdn_stripe -grid core -layer TopMetal2 -width 12.0 -spacing 8.0 -pitch 40.0 -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions, joined at their TopMetal1 pins
define_pdn_grid -name partition -macro -cells rxfe_antenna -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
