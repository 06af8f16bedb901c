# Timing view and abstract LEF of a hardened block, one corner a session
#
# Run once for each corner with CORNERS set to that corner alone: with several
# corners loaded, the fast view gets the slow corner's clock-to-output, which
# hides hold misses at the top. The constraints are read with RXFE_ABSTRACT
# set, which leaves out the input driving cell (write_timing_model would
# count it into every arc) and the derates (the top derates the macro's arcs
# itself).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DATABASE)
set ::clock_tree_built 1
set ::env(RXFE_ABSTRACT) 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(SPEF) eq "placement"} {
  # An early view from a stage before routing, for the top's floorplan only
  estimate_parasitics -placement
} elseif {[file exists $::env(SPEF)]} {
  source $::env(RXFE_FLOW_DIR)/common/rc_corners.tcl
  read_spef [rc_corner_spef $::env(SPEF) $::env(CORNERS)]
} else {
  utl::error FLW 930 "no parasitics at $::env(SPEF)"
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
set lib $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner $lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
utl::info FLW 931 "wrote $lib"
