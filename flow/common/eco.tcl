# ECO on a routed block: repair on extracted parasitics, route again
#
# Reads RXFE_ECO_INPUT (a database in the results, 5_route_routed by
# default), writes 5_route.odb for the final stage. Optional settings:
#   RXFE_ECO_CLOCK_SLEW    clock sink slew (ns, worst corner) above which a
#                          clock net's driver moves to its sinks' centre
#   RXFE_ECO_DRIVE_SLEW    driver slew (ns, worst corner) above which a net
#                          on a path with less than RXFE_ECO_DRIVE_SLACK (ns)
#                          of setup slack, or any net above
#                          RXFE_ECO_DRIVE_ANY (ns), gets a buffer at its driver
#   RXFE_ECO_CLOCK_FANOUT  sinks above which a clock buffer gets a copy
#   RXFE_ECO_REROUTE_NETS  nets whose wires are routed again in any case
#   RXFE_ECO_REROUTE_DRC   a detailed router report whose nets are routed again
#   RXFE_ECO_PRE_TCL       a script of the block's own, sourced after loading
#   RXFE_ECO_CLOCK_TCL     a script of the block's own that edits the clock
#                          tree, sourced on the extracted parasitics
#   RXFE_ECO_SLEW_MARGIN, RXFE_ECO_CAP_MARGIN  repair margins (%)
#   RXFE_ECO_STEM          name of its extractions and reports (5_5_eco)
#   RXFE_ECO_OUTPUT_HOLD   hold slack (ns, fast corner) under which an output
#                          port gets a delay cell

source $::env(SCRIPTS_DIR)/load.tcl
set eco_input [expr {[info exists ::env(RXFE_ECO_INPUT)] ? $::env(RXFE_ECO_INPUT) : "5_route_routed"}]
load_design $eco_input.odb 5_route_routed.sdc
proc eco_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set stem [eco_setting RXFE_ECO_STEM 5_5_eco]
source $::env(RXFE_FLOW_DIR)/common/rc_corners.tcl

set pre_tcl [eco_setting RXFE_ECO_PRE_TCL {}]
if {$pre_tcl ne ""} { source $pre_tcl }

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
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner [rc_corner_spef $::env(RESULTS_DIR)/$stem.spef $corner]
  }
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

extract_routed ${stem}_before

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

# Incremental global route
# Nets that the edits below change get placement parasitics, and the others
# keep the extracted ones. The sources from routing want a global route of
# every net, which this session lacks (RSZ-0074). The incremental route
# starts ahead of every edit, because a net made before it gets no guides
# and stays open (eight buffer inputs did).
est::set_parasitics_src placement
log_cmd global_route -start_incremental

# Clock tree edits of the block's own
set clock_tcl [eco_setting RXFE_ECO_CLOCK_TCL {}]
if {$clock_tcl ne ""} {
  set ::rxfe_clock_estimate 0
  source $clock_tcl
  report_figures "after the clock edits"
}

# Clock nets whose sinks see a slow edge: a leaf driver that legalization or
# the tree builder left far from its sinks drives a long wire (on the
# partition, round an SRAM). The driver moves to the centre of its sinks, so
# that the wire moves to its input net, which drives buffers only.
set clock_slew [eco_setting RXFE_ECO_CLOCK_SLEW 0]
set moved_drivers 0
if {$clock_slew > 0} {
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set worst 0
    set xs {}
    set ys {}
    set driver NULL
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      if {![$iterm isInputSignal]} continue
      set pin [get_pins -quiet [$iterm getName]]
      if {$pin eq ""} continue
      set slew [get_property $pin slew_max]
      if {$slew > $worst} { set worst $slew }
      # Only leaf drivers move. A tree buffer's sinks are spread over the
      # block, and on the top their centre lay up to 943 um away.
      set sink [[$iterm getInst] getMaster]
      if {![$sink isBlock] && ![regexp {^sg13g2_(s?df|dl[hl])} [$sink getName]]} { set leaf 0 }
      # A flop counts at its centre, a macro (a partition, an SRAM) at its pin
      set box [[$iterm getInst] getBBox]
      if {[[[$iterm getInst] getMaster] isBlock]} { set box [$iterm getBBox] }
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {$worst <= $clock_slew || !$leaf || $driver eq "NULL" || [llength $xs] == 0} continue
    if {![[$driver getMaster] isCoreAutoPlaceable] || [$driver getPlacementStatus] ne "LOCKED"} continue
    set cx [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set cy [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    set master [$driver getMaster]
    set old [$driver getLocation]
    $driver setPlacementStatus PLACED
    $driver setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
    incr moved_drivers
    utl::info FLW 974 [format "clock driver %s from (%.2f, %.2f) to its sinks' centre (%.2f, %.2f), sink slew %.3f ns" \
      [$driver getName] [expr {[lindex $old 0] / 1000.0}] [expr {[lindex $old 1] / 1000.0}] \
      [expr {$cx / 1000.0}] [expr {$cy / 1000.0}] $worst]
  }
}
utl::info FLW 975 "$moved_drivers clock drivers moved to their sinks"

# Clock buffers over the fanout limit
# The tree builder gave the root buffer of a small gated clock all 16 of its
# sinks. A copy of the buffer on the same input takes the eastern half, next
# to them; the repair below never splits a clock net.
set clock_fanout [eco_setting RXFE_ECO_CLOCK_FANOUT 0]
set split_buffers 0
if {$clock_fanout > 0} {
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set driver NULL
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend sinks [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
      }
    }
    if {[llength $sinks] <= $clock_fanout || $driver eq "NULL"} continue
    set source [$driver getInst]
    set master [$source getMaster]
    set inputs {}
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    if {[llength $inputs] != 1 || ![$master isCoreAutoPlaceable]} {
      utl::warn FLW 980 "[$net getName]: [llength $sinks] sinks, driver [$source getName] is no buffer"
      continue
    }
    set copy [odb::dbInst_create $block $master eco_clock_$split_buffers]
    set copy_net [odb::dbNet_create $block eco_clock_net_$split_buffers]
    $copy_net setSigType CLOCK
    [$copy findITerm [[[lindex $inputs 0] getMTerm] getName]] connect [[lindex $inputs 0] getNet]
    [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
    set moved [lrange [lsort -integer -index 0 $sinks] [expr {[llength $sinks] / 2}] end]
    set xs {}
    set ys {}
    foreach entry $moved {
      set iterm [lindex $entry 1]
      $iterm disconnect
      $iterm connect $copy_net
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    $copy setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
      [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $copy setPlacementStatus PLACED
    utl::info FLW 981 "[$net getName]: [llength $moved] of [llength $sinks] sinks to a copy of [$source getName]"
    incr split_buffers
  }
}

# Output ports with little hold at the fast corner
# The port budgets count from the register nearest the mean clock arrival,
# and in the chip's flat reading that mean takes in the partitions'
# registers, which at the fast corner sit up to 0.19 ns after the top's. An
# output path under RXFE_ECO_OUTPUT_HOLD (ns) of hold slack here gets a delay
# cell in front of its port buffer.
set output_hold [eco_setting RXFE_ECO_OUTPUT_HOLD {}]
if {$output_hold ne ""} {
  set ports {}
  foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $output_hold] {
    set pin [$path_end pin]
    if {[$pin is_top_level_port]} {
      lappend ports [list [get_full_name $pin] [sta::time_sta_ui [$path_end slack]]]
    }
  }
  foreach entry $ports {
    lassign $entry port slack
    set driver ""
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
      utl::error FLW 962 "no port buffer drives $port"
    }
    lassign [$driver getLocation] x y
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [get_pins [$driver getName]/A] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name eco_hold_[$driver getName]
    utl::info FLW 963 [format "delay cell ahead of %s, output hold %.3f ns at fast" $port $slack]
  }
  utl::info FLW 964 "[llength $ports] output ports delayed"
}

# Weak drivers on long routed nets: where routing took a net round a macro,
# the extracted load is several times the placement estimate, which the
# repair below works with once a net changes, so it neither sizes nor buffers
# such a driver (an xnor2_1 drove 283 fF at 3.6 ns). A buffer goes next to
# the driver's pin and takes over all its loads.
set drive_slew [eco_setting RXFE_ECO_DRIVE_SLEW 0]
set drive_slack [eco_setting RXFE_ECO_DRIVE_SLACK 0.3]
set drive_any [eco_setting RXFE_ECO_DRIVE_ANY 1.8]
set weak {}
if {$drive_slew > 0} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set pin [get_pins -quiet [$iterm getName]]
      if {$pin eq ""} continue
      set slew [get_property $pin slew_max]
      set slack [get_property $pin slack_max]
      if {($slew > $drive_slew && $slack < $drive_slack) || $slew > $drive_any} {
        lappend weak [list [$net getName] [$iterm getBBox] $slew $slack]
      }
    }
  }
}
set index 0
foreach entry $weak {
  lassign $entry name box slew slack
  set cell [expr {$slew > 1.5 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  insert_buffer -buffer_cell $cell -net [get_nets $name] -location [list $x $y] \
    -buffer_name eco_drive_$index -net_name eco_drive_net_$index
  utl::info FLW 977 [format "%s after the driver of %s (slew %.3f ns, slack %.3f ns)" $cell $name $slew $slack]
  incr index
}
utl::info FLW 978 "$index weak drivers buffered"

# Repair
# Margins as at global routing (flow.mk)
log_cmd repair_design -slew_margin [eco_setting RXFE_ECO_SLEW_MARGIN 20] \
  -cap_margin [eco_setting RXFE_ECO_CAP_MARGIN 20] -verbose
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

# Nets named for a reason of their own (flow.mk)
foreach name [eco_setting RXFE_ECO_REROUTE_NETS {}] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { utl::error FLW 976 "RXFE_ECO_REROUTE_NETS: no net $name" }
  dict set touched $name $net
}

# Nets in the routing stage's last violations
# Ripped up and routed again with every other wire in place, a handful of
# nets that the router left in violation usually finds a clean path.
set drc_report [eco_setting RXFE_ECO_REROUTE_DRC {}]
if {$drc_report ne ""} {
  set violating 0
  set stream [open $drc_report]
  foreach line [split [read $stream] \n] {
    if {![string match *srcs:* $line]} continue
    foreach word [regexp -all -inline {net:\S+} $line] {
      set name [string map {\\ {}} [string range $word 4 end]]
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {![dict exists $touched $name]} { incr violating }
      dict set touched $name $net
    }
  }
  close $stream
  utl::info FLW 979 "$violating nets from the violations in $drc_report"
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
set route_args [list -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt \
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
check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log
# Open nets
# The database is kept for a look at them, and the stage stops.
if {![design_is_routed -verbose]} {
  orfs_write_db $::env(RESULTS_DIR)/${stem}_unrouted.odb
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
extract_routed ${stem}_after
report_figures after
