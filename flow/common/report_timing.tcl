# Setup timing at the slow corner, with the worst paths by start and end

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DATABASE)

# After the tree the port budgets count from the registers' clock arrival
if {[env_var_equals CLOCK_TREE_BUILT 1]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} { set placed 1; break }
}
# A netlist fresh from synthesis still has ABC's buffers and unbuffered nets
# of thousands of pins (the reset), so it gets the floorplan's buffer removal
# and placement's electrical repair first, and no wires.
if {$placed} {
  estimate_parasitics -placement
} else {
  remove_buffers
  repair_design
}

set report [open $::env(REPORT) w]
puts $report "database [file tail $::env(DATABASE)], [expr {$placed ? {placement parasitics} : {no wires}}]"
puts $report [format "wns %.3f" [sta::worst_slack -max -scene slow]]
puts $report [format "tns %.3f" [sta::total_negative_slack -max -scene slow]]
puts $report [format "hold_wns_fast %.3f" [sta::worst_slack -min -scene fast]]

# Failing endpoints by the units that launch and capture them
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_[^./]+)} $name -> unit]} { return $unit }
  return [expr {[get_property $pin is_port] ? "port" : "top"}]
}
set units {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 20000 -endpoint_path_count 1 -slack_max 0] {
  set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
  set slack [get_property $path slack]
  if {![dict exists $units $key]} {
    dict set units $key [list $slack 0 [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] [expr {[llength [get_property $path points]] / 2}]]
  }
  dict set units $key [lreplace [dict get $units $key] 1 1 [expr {[lindex [dict get $units $key] 1] + 1}]]
}
puts $report "\nfailing endpoints by unit: worst slack, endpoints, levels, worst path"
foreach {key value} [join [lsort -real -index {1 0} [lmap {key value} $units { list $key $value }]]] {
  lassign $value slack count start end levels
  puts $report [format "%8.3f %6d %4d  %-40s %s -> %s" $slack $count $levels $key $start $end]
}

close $report

report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $::env(REPORT)
