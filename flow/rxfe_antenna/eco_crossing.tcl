# ECO: nets that join cells on both sides of an SRAM
#
# Global placement put parts of some units on both sides of an SRAM, and
# with Metal5 and TopMetal1 closed over the SRAMs their nets ran round the
# macro, up to 1.5 mm (300 fF). These nets may cross the SRAMs on Metal5 and
# TopMetal1, which the macros leave free, and are routed again. No cell moves.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_routed.odb 5_route_routed.sdc
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
foreach layer {Metal4 Metal5 TopMetal1} {
  set_global_routing_layer_adjustment $layer 0.15
}

set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} { lappend srams [$inst getBBox] }
}

# A net crosses an SRAM when its pins lie beyond two opposite edges of it
proc crosses {box sram} {
  set across_y [expr {[$box yMin] < [$sram yMin] && [$box yMax] > [$sram yMax]}]
  set within_x [expr {[$box xMax] > [$sram xMin] && [$box xMin] < [$sram xMax]}]
  set across_x [expr {[$box xMin] < [$sram xMin] && [$box xMax] > [$sram xMax]}]
  set within_y [expr {[$box yMax] > [$sram yMin] && [$box yMin] < [$sram yMax]}]
  expr {($across_y && $within_x) || ($across_x && $within_y)}
}

set crossing {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  set box [$net getTermBBox]
  foreach sram $srams {
    if {[crosses $box $sram]} { lappend crossing $net; break }
  }
}
utl::info FLW 961 "[llength $crossing] nets cross an SRAM"

global_route -start_incremental
foreach net $crossing {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }

  # Moving the driver's pin off the net and back marks the net for routing
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $net
      break
    }
  }
}
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_crossing_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_crossing_antennas.log
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
