# Metal4 keep-out along the north edge of the even 64x64
#
# Nets that cross the even 64x64 on TopMetal1 drop to Metal4 at its north
# edge, which has no signal pins, and the router left their Metal4 landings
# 0.175 um from the SRAM's Metal4 shapes (spacing 0.21 um) after 64
# iterations. A strip of 0.3 um over the edge keeps them off.

source $::env(RXFE_FLOW_DIR)/rxfe_antenna/setup.tcl

set block [ord::get_db_block]
set metal4 [[ord::get_db_tech] findLayer Metal4]
set width [expr {int(0.3 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set box [[find_sram even] getBBox]
odb::dbObstruction_create $block $metal4 [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $width}]
utl::info FLW 995 "Metal4 keep-out on the north edge of the even 64x64"
