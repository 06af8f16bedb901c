# Power grid of the antenna partition
#
# Metal1 rails under the cells, Metal5 straps across the whole core, and
# TopMetal1 straps that are the partition's supply pins, where the top's
# TopMetal2 reaches them. The SRAMs block Metal1 to Metal4 and bring their
# supplies up on Metal4, so the Metal5 straps that cross them also feed them.

source $::env(RXFE_FLOW_DIR)/rxfe_antenna/setup.tcl

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# Metal5 straps lie between rails, so that no strap blocks the via stacks
# from the rails to TopMetal1.
add_pdn_stripe -grid core -layer Metal5 -width 1.6 -spacing 13.52 -pitch 30.24 -offset 9.45
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 23.0 -pitch 50.4 -offset 12.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAMs, fed from the Metal5 straps over them
set sram_masters [lsort -unique [lmap {role entry} $::sram_masters { lindex $entry 0 }]]
define_pdn_grid -name sram -macro -cells $sram_masters -halo 0 -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}
