# Crossings between clk, pclk and tck

# The three clocks are asynchronous. Every crossing is a two-stage
# synchronizer or data held stable under a synchronized request, so each
# path needs only a bound on its wire and no hold check.
foreach launch {clk pclk tck} {
  foreach capture {clk pclk tck} {
    if {$launch eq $capture} continue
    set_max_delay 8.5 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
  }
}
