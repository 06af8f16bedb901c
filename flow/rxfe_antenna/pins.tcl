# Pin sides of the antenna partition, from the groups in setup.tcl

source $::env(RXFE_FLOW_DIR)/rxfe_antenna/setup.tcl

set die [[ord::get_db_block] getDieArea]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {double([$die dx]) / $micron}]

foreach {edge groups} [list top $::north_pins bottom $::south_pins] {
  foreach {share names} $groups {
    lassign $share west east
    set ports [get_ports $names]
    set_io_pin_constraint -pin_names $ports \
      -region $edge:[expr {$west * $width}]-[expr {$east * $width}]
  }
}
