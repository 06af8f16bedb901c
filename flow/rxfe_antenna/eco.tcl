# ECO on the routed partition: repair on extracted parasitics, route again

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_routed.odb 5_route_routed.sdc
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# Extraction and figures
define_process_corner -ext_model_index 0 X

# Extraction reorders every routed wire in place, and the detailed router
# cannot read the reordered wires at SRAM pins and ports (DRT-1010,
# non-orthogonal wire). So each wire waits in the net's global wire during
# extraction and is put back after it, without the extracted RC.
proc extract_routed {stem} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { [odb::dbWire_create $net 1] append $wire }
  }
  log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
  log_cmd write_spef $::env(RESULTS_DIR)/$stem.spef
  file delete $::env(DESIGN_NAME).totCap
  foreach net [$block getNets] {
    set saved [$net getGlobalWire]
    if {$saved eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    [odb::dbWire_create $net] append $saved
    odb::dbWire_destroy $saved
    $net destroyParasitics
    $net setWireOrdered 0
  }
  log_cmd read_spef $::env(RESULTS_DIR)/$stem.spef
}

proc report_figures {when} {
  foreach corner $::env(CORNERS) {
    set hold_misses [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]
    utl::info FLW 970 [format "%s, %s: setup wns %.3f tns %.1f, hold wns %.3f on %d endpoints" \
      $when $corner [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [llength $hold_misses]]
  }
  utl::info FLW 971 "$when: [sta::max_slew_violation_count] slew and\
    [sta::max_capacitance_violation_count] capacitance violations"
}

extract_routed 5_5_eco_before

# The port budgets count from the mean clock arrival at the registers, so the
# constraints are read again on the extracted tree.
set ::clock_tree_built 1
read_sdc $::env(RXFE_SDC)
set_propagated_clock [all_clocks]

# Timing before
report_figures before

# Lock the placed cells
remove_fillers
set block [ord::get_db_block]
set cells_before {}
set locked {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}

# Record the pins of each net
set pins_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [lsort -integer [lmap iterm [$net getITerms] { $iterm getId }]]
}

# Repair
# Nets that the repair changes get placement parasitics, and the others keep
# the extracted ones. The sources from routing want a global route of every
# net, which this session lacks (RSZ-0074).
est::set_parasitics_src placement
log_cmd global_route -start_incremental
# Margins as at global routing (flow.mk)
log_cmd repair_design -slew_margin 20 -cap_margin 20 -verbose
log_cmd repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Legalize new and resized cells
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  if {[[$inst getMaster] getName] ne [lindex [dict get $cells_before $name] 0]} {
    $inst setPlacementStatus PLACED
  }
}
log_cmd detailed_placement

# Unlock
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
}

# Nets to route again
set touched {}
foreach inst [$block getInsts] {
  set cell [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $cell} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set pins [lsort -integer [lmap iterm [$net getITerms] { $iterm getId }]]
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name $net
  }
}

# Destroy their wires
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 972 "[dict size $touched] nets routed again"
log_cmd global_route -end_incremental

# Detailed routing
# The layers come from set_routing_layers in the global-route settings; this
# router refuses -bottom_routing_layer and -top_routing_layer (DRT-0509).
set route_args [list -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -save_guide_updates -verbose 1]

# A pin of an untouched cell can lose its access to a moved neighbour
# (DRT-1231). Those nets lose their wires too, and the router runs again.
utl::teeStringBegin
set failed [catch { log_cmd detailed_route {*}$route_args } message]
set route_log [utl::teeStringEnd]
if {$failed} {
  if {![string match *DRT-1231* $message]} { error $message }
  set blocked {}
  foreach line [split $route_log \n] {
    if {![string match *DRT-1231* $line]} continue
    foreach word [regexp -all -inline {\S+} $line] {
      set iterm [$block findITerm [string trimright [regsub {^PIN/} $word {}] .,:]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      dict set blocked [[$iterm getNet] getName] [$iterm getNet]
    }
  }
  if {[dict size $blocked] == 0} { error $message }
  foreach net [dict values $blocked] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  utl::info FLW 973 "[dict size $blocked] nets without pin access routed again"
  log_cmd detailed_route {*}$route_args
}

# Antenna repair
set antenna_rounds 1
if {[repair_antennas]} {
  log_cmd detailed_route {*}$route_args
}
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  log_cmd detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/5_5_eco_antennas.log
if {![design_is_routed]} {
  error "Design has unrouted nets."
}

# Fill cells and checks
log_cmd filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Write the result
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

# Timing after
extract_routed 5_5_eco_after
report_figures after
