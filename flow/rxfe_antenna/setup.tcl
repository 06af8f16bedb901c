# Design facts that the antenna partition's stage scripts share

set ::sram_masters {
  even    {RM_IHPSG13_1P_64x64_c2_bm_bist  u_even_sram}
  odd     {RM_IHPSG13_1P_64x64_c2_bm_bist  u_odd_sram}
  reorder {RM_IHPSG13_1P_512x64_c2_bm_bist u_reorder_sram}
}

# Find an SRAM by its master and the part of its hierarchical name
proc find_sram {role} {
  set master [dict get $::sram_masters $role]
  set matches {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne [lindex $master 0]} continue
    if {[string first [lindex $master 1] [$inst getName]] < 0} continue
    lappend matches $inst
  }
  if {[llength $matches] != 1} {
    utl::error FLW 901 "expected one [lindex $master 0] named *[lindex $master 1]*, found [llength $matches]"
  }
  return [lindex $matches 0]
}

# Heights of the logic bands in the SRAM column, as parts of the height that
# the SRAMs leave free. The front end takes the rest, 46%.
set ::band_share {
  reorder 0.20
  filter  0.34
}

# Halo around each SRAM, in um
set ::sram_halo 10.0

# Ports by edge. Inputs sit on the north edge above the unit that takes them
# and outputs on the south edge. Each group is placed within a share of the
# edge's width, from west to east. Scan chain i runs from north to south
# through the i-th eighth of the flops from the west, so its scan_in sits
# above that slice and its scan_out below it, or just east of the 512x64 for
# the chains that end above that SRAM.
set ::north_pins {
  {0.05 0.44} {iq_data[*] iq_valid}
  {0.44 0.48} {clk rst_n}
  {0.50 0.62} {grid_data[*] grid_valid grid_first}
  {0.65 0.97} {cfg_wr cfg_rd cfg_addr[*] cfg_wdata[*] mbist_start gsm_out_ready scan_en test_mode}
}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend ::north_pins [list [expr {($chain + 0.25) / 8.0}] [expr {($chain + 0.75) / 8.0}]] "scan_in\[$chain\]"
}
set ::south_pins {
  {0.50 0.62} {grid_out_data[*] grid_out_valid grid_out_first grid_out_last}
  {0.65 0.97} {gsm_out_data[*] gsm_out_valid gsm_out_carrier[*] cfg_rdata[*] mbist_done mbist_fail[*] status_flags[*]}
}
for {set chain 0} {$chain < 8} {incr chain} {
  set west [expr {max(($chain + 0.25) / 8.0, 0.47)}]
  set east [expr {max(($chain + 0.75) / 8.0, 0.50)}]
  lappend ::south_pins [list $west $east] "scan_out\[$chain\]"
}
