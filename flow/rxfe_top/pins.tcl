# Pin sides of the top
# Each antenna's pins lie on the north edge above its partition, the LTE and
# GSM streams leave on the south edge at the centre, and APB, TAP and the
# scan controls enter on the west edge. clk and rst_n enter at the middle of
# the south edge, which halves the clock's way to the farthest partition. Each partition's scan
# inputs sit above it and its scan outputs below it, and the chains of the
# top's own flops on clk start and end on the south edge, near the strip.

set micron [[ord::get_db_tech] getDbUnitsPerMicron]

foreach antenna {0 1 2 3} {
  set box [[[ord::get_db_block] findInst u_ant$antenna] getBBox]
  set west [expr {double([$box xMin]) / $micron + 20}]
  set east [expr {double([$box xMax]) / $micron - 20}]
  set_io_pin_constraint -pin_names [get_ports ant${antenna}_*] -region top:$west-$east

  set chains {}
  for {set chain [expr {8 * $antenna}]} {$chain < 8 * $antenna + 8} {incr chain} {
    lappend chains "scan_in\[$chain\]"
  }
  set_io_pin_constraint -pin_names [get_ports $chains] -region top:$west-$east
  set_io_pin_constraint -pin_names [get_ports [string map {scan_in scan_out} $chains]] -region bottom:$west-$east
}

set width [expr {double([[[ord::get_db_block] getDieArea] dx]) / $micron}]
set_io_pin_constraint -pin_names [get_ports {clk rst_n}] \
  -region bottom:[expr {0.49 * $width}]-[expr {0.51 * $width}]
set_io_pin_constraint -pin_names [get_ports {lte_* gsm_*}] \
  -region bottom:[expr {0.35 * $width}]-[expr {0.65 * $width}]

set_io_pin_constraint -pin_names [get_ports {scan_in[32] scan_in[33] scan_in[34] scan_in[35]
  scan_out[32] scan_out[33] scan_out[34] scan_out[35]}] -region bottom:*

set_io_pin_constraint -pin_names [get_ports {pclk presetn paddr[*] psel penable pwrite pwdata[*] prdata[*] pready pslverr
  tck trst_n tap_* scan_en test_mode scan_in[36] scan_in[37] scan_out[36] scan_out[37]}] \
  -region left:*
