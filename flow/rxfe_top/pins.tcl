# Pin sides of the top
# Each antenna's pins lie on the north edge above its partition, the LTE and
# GSM streams leave on the south edge at the centre, and APB, TAP, scan,
# clocks and resets enter on the west edge.

set micron [[ord::get_db_tech] getDbUnitsPerMicron]

foreach antenna {0 1 2 3} {
  set box [[[ord::get_db_block] findInst u_ant$antenna] getBBox]
  set west [expr {double([$box xMin]) / $micron + 20}]
  set east [expr {double([$box xMax]) / $micron - 20}]
  set_io_pin_constraint -pin_names [get_ports ant${antenna}_*] -region top:$west-$east
}

set width [expr {double([[[ord::get_db_block] getDieArea] dx]) / $micron}]
set_io_pin_constraint -pin_names [get_ports {lte_* gsm_*}] \
  -region bottom:[expr {0.35 * $width}]-[expr {0.65 * $width}]

set_io_pin_constraint -pin_names [get_ports {clk rst_n pclk presetn paddr[*] psel penable pwrite pwdata[*] prdata[*] pready pslverr
  tck trst_n tap_* scan_* test_mode}] \
  -region left:*
