# Routing obstructions over the SRAM column of the antenna partition
#
# Metal5 over each SRAM: the SRAMs' own obstructions stop at Metal4, and the
# grid runs Metal5 straps across them (pdn.tcl). Left open, Metal5 there
# took the router's wrong-way jogs, which shorted to those straps and which
# the ECO then had to route again. Signals cross the column on TopMetal1
# (north-south), and the partition has no pins on its west edge, so no
# signal needs Metal5 over an SRAM.
#
# Metal4 along the north edge of the even 64x64: nets that cross it on
# TopMetal1 drop to Metal4 at that edge, which has no signal pins, and the
# router left their Metal4 landings 0.175 um from the SRAM's Metal4 shapes
# (spacing 0.21 um) after 64 iterations. A strip of 0.3 um keeps them off.
#
# Sourced before global routing (from route.tcl, once the SRAMs are placed)
# and by the ECO; an obstruction that the database already holds is not
# made again.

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

foreach role {reorder odd even} {
  set inst [find_sram $role]
  if {![$inst isPlaced]} {
    utl::error FLW 997 "[$inst getName] is not placed; the SRAM obstructions need the column"
  }
  set box [$inst getBBox]
  rxfe_obstruct Metal5 [$box xMin] [$box yMin] [$box xMax] [$box yMax] "over [$inst getName]"
}

set box [[find_sram even] getBBox]
rxfe_obstruct Metal4 [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + int(0.3 * $micron)}] \
  "north edge of [[find_sram even] getName]"
