# Uncertainty, derates, drivers and loads of the top

# The top's timing views for chip integration are written without the
# uncertainty, the derates and the input driver (flow/common/abstract.tcl
# sets RXFE_ABSTRACT), as the partition's are: the chip applies the first
# two itself, and the view would otherwise count the driver into every arc.
if {![info exists ::env(RXFE_ABSTRACT)]} {
  set_clock_uncertainty -setup 0.255 [all_clocks]
  set_clock_uncertainty -hold 0.05 [all_clocks]

  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay

  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]
