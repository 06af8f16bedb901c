# Routing obstructions over the SRAM column of the antenna partition
#
# Metal5 stays open over the SRAMs. Closed to signals (obstructions over
# each SRAM, so that crossing nets jog off the column), detailed routing of
# the partition stood at 227 violations at its 11th iteration, 136 of them
# TopMetal1 spacing and 62 TopMetal1 shorts, against 95 with Metal5 open, and
# was stopped (runs/partition_route.rst). The few wrong-way Metal5 jogs that
# short to the straps with it open are routed again by the ECO.
#
# Metal4 along the north edge of the even 64x64: nets that cross it on
# TopMetal1 drop to Metal4 at that edge, which has no signal pins, and the
# router left their Metal4 landings 0.175 um from the SRAM's Metal4 shapes
# (spacing 0.21 um) after 64 iterations. A strip of 0.3 um keeps them off.
#
# Sourced before global routing (from route.tcl, once the SRAMs are placed)
# and by the ECO. An obstruction that the database already holds is not made
# again.

source $::env(RXFE_FLOW_DIR)/rxfe_antenna/setup.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$tech getDbUnitsPerMicron]

proc rxfe_obstruct {layer_name xlo ylo xhi yhi why} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [$box xMin] == $xlo && [$box yMin] == $ylo \
        && [$box xMax] == $xhi && [$box yMax] == $yhi} {
      return
    }
  }
  odb::dbObstruction_create $block $layer $xlo $ylo $xhi $yhi
  utl::info FLW 996 "$layer_name obstruction: $why"
}

set box [[find_sram even] getBBox]
rxfe_obstruct Metal4 [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + int(0.3 * $micron)}] \
  "north edge of [[find_sram even] getName]"
