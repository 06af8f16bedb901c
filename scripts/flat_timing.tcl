# Flat timing of rxfe_top with the partitions' own netlists and parasitics
#
# Run from the repository root in OpenSTA, one mode and corner a session:
#   FLAT_MODE=func FLAT_CORNER=slow sta -no_splash -exit scripts/flat_timing.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc level_of {pin} {
  if {[regexp {^(u_ant\d)/} [get_full_name $pin] -> name]} { return $name }
  return top
}

proc arrival {vertex transition side} {
  set path [sta::vertex_worst_arrival_path_rf $vertex $transition $side]
  if {$path eq "NULL"} { return "" }
  return [sta::time_sta_ui [$path arrival]]
}

set top_results build/flow/rxfe_top/results/ihp-sg13g2/rxfe_top/base
set antenna_results build/flow/rxfe_antenna/results/ihp-sg13g2/rxfe_antenna/base
set top_netlist [setting TOP_NETLIST $top_results/6_final.v]
set top_spef [setting TOP_SPEF $top_results/6_final.spef]
set antenna_netlist [setting ANTENNA_NETLIST $antenna_results/6_final.v]
set antenna_spef [setting ANTENNA_SPEF $antenna_results/6_final.spef]
set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER slow]
set out [setting FLAT_OUT build/flat/${mode}_$corner]
set fault [setting FLAT_BREAK ""]
set partitions {u_ant0 u_ant1 u_ant2 u_ant3}

# More loaded nets than this without parasitics fail the run. The CTS dummy
# loads and unused port bits drive no load and are not counted.
set unannotated_limit [setting FLAT_UNANNOTATED_LIMIT 10]
set path_count [setting FLAT_PATHS 10]

# Corners
# The flow extracts at nominal RC. The sign-off takes max RC at the slow and
# min RC at the fast corner by scaling the capacitance of that extraction by
# the spread of the kit's other rule sets, and we do the same.
set stdcell_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set srams {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
switch $corner {
  slow {
    set stdcell_lib $stdcell_dir/sg13g2_stdcell_slow_1p08V_125C.lib
    set sram_view slow_1p08V_125C
    set rc_scale [setting FLAT_RC_SCALE 1.12]
  }
  fast {
    set stdcell_lib $stdcell_dir/sg13g2_stdcell_fast_1p32V_m40C.lib
    set sram_view fast_1p32V_m55C
    set rc_scale [setting FLAT_RC_SCALE 0.88]
  }
  default {
    puts "FAIL: unknown corner $corner, use slow or fast"
    exit 2
  }
}
if {$mode ni {func shift mbist}} {
  puts "FAIL: unknown mode $mode, use func, shift or mbist"
  exit 2
}
if {$fault ni {"" spef_u_ant2 latency_u_ant2}} {
  puts "FAIL: unknown fault $fault"
  exit 2
}

# Inputs
set sdc constraints/rxfe_top_$mode.sdc
set libs [list $stdcell_lib]
foreach sram $srams { lappend libs $sram_dir/${sram}_$sram_view.lib }
set missing {}
foreach file [list {*}$libs $top_netlist $top_spef $antenna_netlist $antenna_spef $sdc] {
  if {![file readable $file]} { lappend missing $file }
}
if {[llength $missing]} {
  puts "FAIL: cannot read [join $missing {, }]"
  exit 2
}
file mkdir $out
set report [open $out/report.txt w]
proc say {text} {
  puts $text
  puts $::report $text
}
say "flat timing, mode $mode, corner $corner, capacitance x $rc_scale"
say "top $top_netlist, $top_spef"
say "partition $antenna_netlist, $antenna_spef"
if {$fault ne ""} { say "note: input broken on purpose ($fault)" }

# Parasitics at the corner's RC
# A copy gets the scaled capacitance unit. Where the name map holds a slash
# that is part of a flat name, the copy's divider becomes | so that the reader
# does not take the slash for a level of hierarchy.
proc prepare_spef {source copy scale} {
  set in [open $source]
  set header {}
  while {[gets $in line] >= 0} {
    lappend header $line
    if {[string match {\*D_NET*} $line]} break
  }
  set text [join $header \n]
  if {![regexp -line {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)\s*$} $text line value unit]} {
    close $in
    error "$source has no *C_UNIT line before its first net"
  }
  set text [regsub -line {^\*C_UNIT.*$} $text "*C_UNIT [expr {$value * $scale}] $unit"]
  set divider /
  if {[regexp -line {^\*\d+ \S*[^\\\s]/} $text]} {
    set text [regsub -line {^\*DIVIDER.*$} $text "*DIVIDER |"]
    set divider |
  }
  set output [open $copy w]
  puts $output $text
  fcopy $in $output
  close $in
  close $output
  return $divider
}

foreach lib $libs { read_liberty $lib }
read_verilog $antenna_netlist
read_verilog $top_netlist
link_design -no_black_boxes rxfe_top
foreach name $partitions {
  set inst [get_cells -quiet $name]
  if {$inst eq "" || [get_property $inst ref_name] ne "rxfe_antenna"} {
    say "FAIL: $name is not an rxfe_antenna in $top_netlist"
    exit 1
  }
}

set top_copy $out/top.spef
set antenna_copy $out/antenna.spef
set top_divider [prepare_spef $top_spef $top_copy $rc_scale]
set antenna_divider [prepare_spef $antenna_spef $antenna_copy $rc_scale]
sta::set_path_divider $top_divider
read_spef $top_copy
sta::set_path_divider $antenna_divider
foreach name $partitions {
  if {$fault eq "spef_$name"} continue
  read_spef -path $name $antenna_copy
}
sta::set_path_divider /
file delete $top_copy $antenna_copy

# Annotation
# A driver whose net reaches no load has nothing to annotate. A name that
# can't be found again counts as loaded.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  say "FAIL: no counts in the parasitic annotation report"
  exit 1
}
set loaded {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  if {[llength $pin] != 1} {
    lappend loaded $name
    continue
  }
  set pin [sta::get_port_pin_error pin $pin]
  set loads 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} { incr loads }
    }
    $edges finish
  }
  if {$loads} { lappend loaded $name }
}
set unannotated_loaded [expr {[llength $loaded] + $partial}]
say "parasitics: $unannotated unannotated drivers, [llength $loaded] of them with loads, $partial partially annotated; limit $unannotated_limit"
if {[llength $loaded]} { say "  first: [join [lrange $loaded 0 4] {, }]" }

# Constraints, with the built tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The broken input moves every register of u_ant2 to 3 ns after their mean
# clock arrival. A latency on a pin makes the clock ideal from there, so it
# goes on the loads of the partition's clock port.
if {$fault eq "latency_u_ant2"} {
  sta::worst_slack -max
  set times {}
  foreach pin [all_registers -edge_triggered -clock_pins -rise_clock [get_clocks clk]] {
    if {[level_of $pin] eq "u_ant2"} { lappend times [arrival [lindex [$pin vertices] 0] rise max] }
  }
  set late [expr {[tcl::mathop::+ {*}$times] / [llength $times] + 3.0}]
  set_clock_latency $late [get_pins -of_objects [get_nets u_ant2/clk] -filter "direction == input"]
  say "note: clock latency [format %.3f $late] ns on the loads of u_ant2/clk"
}

# Slack
set results {}
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  dict set results $check [list $worst $total]
}
say ""
say [format "%-6s %10s %12s" check "WNS (ns)" "TNS (ns)"]
dict for {check figures} $results {
  lassign $figures worst total
  say [format "%-6s %10.3f %12.3f" $check $worst $total]
}
foreach {check side} {setup max hold min} {
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$path ne ""} {
    say "worst $check: [get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
  }
}

# Paths across partition boundaries
set crossing [get_pins -of_objects [get_cells $partitions]]
say ""
say "worst paths across a partition boundary"
foreach {check side} {setup max hold min} {
  set paths [find_timing_paths -through $crossing -path_delay $side -group_path_count $path_count \
    -endpoint_path_count 1 -sort_by_slack]
  say "$check:"
  foreach path [lrange $paths 0 [expr {$path_count - 1}]] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    say [format "  %8.3f  %-6s -> %-6s  %s -> %s" [get_property $path slack] [level_of $start] [level_of $end] \
      [get_full_name $start] [get_full_name $end]]
  }
  if {![llength $paths]} { say "  none" }
}

say ""
say "worst slack into and out of each partition (ns)"
say [format "%-8s %10s %10s %10s %10s" partition "in setup" "in hold" "out setup" "out hold"]
foreach name $partitions {
  set row [list $name]
  foreach direction {input output} {
    set pins [get_pins -of_objects [get_cells $name] -filter "direction == $direction"]
    foreach side {max min} {
      set path [lindex [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack] 0]
      lappend row [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
    }
  }
  say [format "%-8s %10s %10s %10s %10s" {*}$row]
}

# Clock insertion delay by level
# Each register counts at the mean of its early and late arrival, as the
# sign-off's port budgets count it.
say ""
say "clock insertion delay by level (ns)"
say [format "%-6s %-8s %9s %8s %8s %8s" clock level registers min max mean]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set times {}
  foreach edge {rise fall} {
    set offset [sta::time_sta_ui [$clock time $edge]]
    foreach pin [all_registers -edge_triggered -clock_pins -${edge}_clock $clock] {
      set vertex [lindex [$pin vertices] 0]
      set early [arrival $vertex $edge min]
      set late [arrival $vertex $edge max]
      if {$early eq "" || $late eq ""} continue
      dict lappend times [level_of $pin] [expr {($early + $late) / 2 - $offset}]
    }
  }
  set means {}
  foreach level [list top {*}$partitions] {
    if {![dict exists $times $level]} continue
    set values [dict get $times $level]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set means $level $mean
    say [format "%-6s %-8s %9d %8.3f %8.3f %8.3f" $name $level [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
  }
  if {[dict size $means] > 1} {
    set levels [lsort -real -stride 2 -index 1 $means]
    set spread [expr {[lindex $levels end] - [lindex $levels 1]}]
    set all [concat {*}[dict values $times]]
    say [format "%-6s spread of the level means %.3f (%s to %s), all registers %.3f to %.3f" $name $spread \
      [lindex $levels 0] [lindex $levels end-1] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
  }
}

# Worst crossing paths in full
set details [open $out/paths.txt w]
close $details
foreach side {max min} {
  report_checks -through $crossing -path_delay $side -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 >> $out/paths.txt
}

# Verdict
set failures {}
set figures {}
dict for {check values} $results {
  lassign $values worst total
  lappend figures [format "%s WNS %.3f TNS %.3f" $check $worst $total]
  if {$worst < 0} { lappend failures "$check WNS [format %.3f $worst] ns" }
}
lappend figures "unannotated loaded nets $unannotated_loaded"
if {$unannotated_loaded > $unannotated_limit} {
  lappend failures "$unannotated_loaded loaded nets without parasitics"
}
say ""
if {[llength $failures]} {
  say "FAIL flat $mode $corner: [join $failures {, }] ([join $figures {, }])"
  close $report
  exit 1
}
say "PASS flat $mode $corner: [join $figures {, }]"
close $report
