# Crossings between clk, pclk and tck

# The three clocks are asynchronous. Every crossing is a two-stage
# synchronizer or data held stable under a synchronized request, so each
# path needs only a bound on its wire and no hold check.
#
# In scan test the tester runs the three clocks in one cycle, and scan_en
# reaches the flops of all three. There the bounds start at the registers
# (rxfe_crossing_registers), so that scan_en is timed against its clk
# reference at every flop.
foreach launch {clk pclk tck} {
  set from [get_clocks $launch]
  if {[info exists ::rxfe_crossing_registers]} {
    set from [all_registers -clock $launch]
  }
  foreach capture {clk pclk tck} {
    if {$launch eq $capture} continue
    set_max_delay 8.5 -ignore_clock_latency -from $from -to [get_clocks $capture]
    set_false_path -hold -from $from -to [get_clocks $capture]
  }
}
