# SRAM column of the antenna partition
#
# The SRAMs stand in a column flush with the west edge of the core. From the
# south: the 512x64 with its pins north, the grid reorder band, the odd 64x64
# with its pins north, the filterbank band, the even 64x64 with its pins
# south, and the front end under the north edge. Every SRAM's pins face the
# band whose logic uses them.

source $::env(RXFE_FLOW_DIR)/rxfe_antenna/setup.tcl

set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set reorder [find_sram reorder]
set odd [find_sram odd]
set even [find_sram even]

# Band heights from the height that the SRAMs leave
set free [expr {[$core dy] - [[$reorder getMaster] getHeight] \
  - [[$odd getMaster] getHeight] - [[$even getMaster] getHeight]}]
set reorder_band [expr {[dict get $::band_share reorder] * $free}]
set filter_band [expr {[dict get $::band_share filter] * $free}]

# Each SRAM sits on a row boundary
proc on_row {y} {
  upvar core core row_height row_height
  set rows [expr {round(double($y - [$core yMin]) / $row_height)}]
  return [expr {[$core yMin] + $rows * $row_height}]
}

set x [$core xMin]
set y_reorder [$core yMin]
set y_odd [on_row [expr {$y_reorder + [[$reorder getMaster] getHeight] + $reorder_band}]]
set y_even [on_row [expr {$y_odd + [[$odd getMaster] getHeight] + $filter_band}]]

foreach {inst y orient} [list $reorder $y_reorder MX $odd $y_odd MX $even $y_even R0] {
  place_macro -macro_name [$inst getName] \
    -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
  utl::info FLW 920 "[$inst getName] at [expr {double($y) / $micron}] um, $orient"
}
