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

# Mean clock insertion at the registers
# The view gives only the earliest and the latest register (min and max
# clock tree path), and the top aims its own registers at the mean.
source $::env(RXFE_FLOW_DIR)/common/clock_chains.tcl
lassign [rxfe_clock_sinks [[[ord::get_db_block] findBTerm clk] getNet]] registers macros
set arrivals [lmap iterm $registers { rxfe_clock_arrival [rxfe_iterm_pin $iterm] }]
set stream [open $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.clock w]
puts $stream [format "clk registers %d mean %.4f min %.4f max %.4f" [llength $arrivals] \
  [rxfe_mean $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
close $stream

set lib $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner $lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
utl::info FLW 931 "wrote $lib"
