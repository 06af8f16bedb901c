# SRAM clocks ahead of the registers
# The tree builder balances the SRAMs' clock pins with the registers through
# chains of 11 or 12 delay buffers. The SRAMs need 0.38 ns of hold on their
# inputs at the fast corner, so with their clocks that late the repair put
# 506 hold cells on SRAM inputs, and the reorder's read path, which binds,
# starts late. Each chain that feeds only SRAM clock pins comes out: the
# inputs have over 6 ns of setup to spare, and the outputs over 1.7 ns of
# hold at fast. Sourced after the tree (cts.tcl), before timing repair.

source $::env(RXFE_FLOW_DIR)/common/clock_chains.tcl

set srams {}
foreach role {reorder odd even} {
  lappend srams [[find_sram $role] findITerm A_CLK]
}

proc rxfe_sram_clocks {label srams} {
  set arrivals [lmap iterm $srams { format %.3f [rxfe_clock_arrival [rxfe_iterm_pin $iterm]] }]
  utl::info FLW 945 "$label: SRAM clocks at [join $arrivals { }] ns (reorder, odd, even)"
}

rxfe_sram_clocks "after the tree" $srams
foreach item [rxfe_delay_chains delaybuf_*_clk] {
  lassign $item depth chain
  lassign [rxfe_clock_sinks [[rxfe_output [lindex $chain end]] getNet]] registers macros
  if {[llength $registers] > 0 || [llength $macros] == 0} continue
  set head [[lindex $chain 0] getName]
  rxfe_cut_chain $chain [llength $chain]
  utl::info FLW 946 "chain $head of [llength $chain] delay buffers out ahead of [llength $macros] SRAM clock pins"
}
estimate_parasitics -placement
rxfe_sram_clocks "chains out" $srams
