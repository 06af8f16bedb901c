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

set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER slow]
set out [setting FLAT_OUT build/flat/${mode}_$corner]
set fault [setting FLAT_BREAK ""]
set partitions {u_ant0 u_ant1 u_ant2 u_ant3}
set path_count [setting FLAT_PATHS 10]

# Corners
# The sign-off's extraction writes one SPEF a corner, with max RC at slow and
# min RC at fast in its capacitance unit, and we read those as they are.
set stdcell_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set srams {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
switch $corner {
  slow {
    set stdcell_lib $stdcell_dir/sg13g2_stdcell_slow_1p08V_125C.lib
    set sram_view slow_1p08V_125C
    set extraction slow_1p08V_125C
  }
  fast {
    set stdcell_lib $stdcell_dir/sg13g2_stdcell_fast_1p32V_m40C.lib
    set sram_view fast_1p32V_m55C
    set extraction fast_1p32V_m40C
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
# Netlist and parasitics come from the sign-off's export of each level's
# final database. The flow's 6_final.v leaves out the antenna diodes, which
# its extraction keeps, and there the diode pins cut the RC trees.
set top_run [setting FLAT_TOP_RUN build/signoff/rxfe_top]
set antenna_run [setting FLAT_ANTENNA_RUN build/signoff/rxfe_antenna]
set top_netlist [setting TOP_NETLIST $top_run/layout/final.v]
set top_spef [setting TOP_SPEF $top_run/parasitics/$extraction.spef]
set antenna_netlist [setting ANTENNA_NETLIST $antenna_run/layout/final.v]
set antenna_spef [setting ANTENNA_SPEF $antenna_run/parasitics/$extraction.spef]
set top_database build/flow/rxfe_top/results/ihp-sg13g2/rxfe_top/base/6_final.odb
set antenna_database build/flow/rxfe_antenna/results/ihp-sg13g2/rxfe_antenna/base/6_final.odb
set sdc constraints/rxfe_top_$mode.sdc
set libs [list $stdcell_lib]
foreach sram $srams { lappend libs $sram_dir/${sram}_$sram_view.lib }
set missing {}
foreach file [list {*}$libs $top_netlist $top_spef $antenna_netlist $antenna_spef $sdc $top_database $antenna_database] {
  if {![file readable $file]} { lappend missing $file }
}
if {[llength $missing]} {
  puts "FAIL: cannot read [join $missing {, }]"
  exit 2
}

# A sign-off run older than its level's database describes an earlier layout.
set stale {}
foreach {database files} [list $top_database [list $top_netlist $top_spef] \
    $antenna_database [list $antenna_netlist $antenna_spef]] {
  foreach file $files {
    if {[file mtime $file] < [file mtime $database]} { lappend stale $file }
  }
}
if {[llength $stale]} {
  puts "FAIL: older than the final database: [join $stale {, }]"
  exit 2
}

file mkdir $out
set report [open $out/report.txt w]
proc say {text} {
  puts $text
  puts $::report $text
}
say "flat timing, mode $mode, corner $corner"
say "top $top_netlist, $top_spef"
say "partition $antenna_netlist, $antenna_spef"
if {$fault ne ""} { say "note: input broken on purpose ($fault)" }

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

# Parasitics across the partition pins
# A net through a partition pin has one half in each SPEF. The timer keeps
# one RC network a net, and read file after file, a net driven inside a
# partition kept the partition's half alone, without the top's wire. So the
# halves are joined into one net in a copy of the top's SPEF, and the
# partition's copy goes without its port nets.
proc spef_header {channel output} {
  set header {}
  set map {}
  while {[gets $channel line] >= 0} {
    if {[string match {\*D_NET *} $line]} { return [list $header $map $line] }
    puts $output $line
    if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
      dict set map $index $name
    } elseif {[regexp {^\*(DIVIDER|DELIMITER|BUS_DELIMITER|T_UNIT|C_UNIT|R_UNIT)\s+(.*\S)} $line -> key value]} {
      dict set header $key $value
    }
  }
  error "no nets in the SPEF"
}

# Nets are copied through, except those that the filter takes: the lines of
# each go to the collect callback.
proc spef_nets {channel output first filter collect} {
  set line $first
  while 1 {
    if {[string match {\*D_NET *} $line]} {
      set lines [list $line]
      while {[gets $channel line] >= 0} {
        lappend lines $line
        if {[string trim $line] in {*CAP *RES *END}} break
      }
      if {[{*}$filter $lines]} {
        while {[string trim $line] ne "*END" && [gets $channel line] >= 0} { lappend lines $line }
        {*}$collect $lines
      } else {
        puts $output [join $lines \n]
        while {[string trim $line] ne "*END" && [gets $channel line] >= 0} { puts $output $line }
      }
    } elseif {$line ne ""} {
      puts $output $line
    }
    if {[gets $channel line] < 0} break
  }
}

# A partition's port net is joined when the top meets its pin in every copy,
# and stays in the partition's copy when the top meets it in none.
proc partition_port_net {lines} {
  set ports {}
  foreach line [lsearch -all -inline -glob $lines {\*P *}] {
    regexp {^\*P (\S+)} $line -> port
    lappend ports $port
  }
  if {![llength $ports]} { return 0 }
  set joined 0
  foreach name $::joined_partitions {
    foreach port $ports {
      if {[dict exists $::top_pins $name $port]} {
        incr joined
        break
      }
    }
  }
  if {$joined && $joined < [llength $::joined_partitions]} {
    error "the top meets the partitions' pins [join $ports {, }] in some copies only"
  }
  return [expr {$joined > 0}]
}

proc keep_partition_net {lines} {
  regexp {^\*D_NET (\S+)} [lindex $lines 0] -> id
  dict set ::partition_nets $id $lines
  foreach line [lsearch -all -inline -glob $lines {\*P *}] {
    regexp {^\*P (\S+)} $line -> port
    dict set ::partition_ports $port $id
  }
}

proc top_boundary_net {lines} {
  foreach line [lsearch -all -inline -glob $lines {\*I *}] {
    if {[regexp {^\*I \*(\d+):} $line -> index] && [dict exists $::partition_index $index]} { return 1 }
  }
  return 0
}

proc keep_top_net {lines} {
  regexp {^\*D_NET (\S+)} [lindex $lines 0] -> id
  dict set ::top_nets $id $lines
  foreach line [lsearch -all -inline -glob $lines {\*I *}] {
    if {[regexp {^\*I \*(\d+):(\S+)} $line -> index pin] && [dict exists $::partition_index $index]} {
      dict set ::top_pins [dict get $::partition_index $index] $pin 1
    }
  }
}

# Partition name in the top's copy
proc partition_name {prefix token} {
  if {[regexp {^\*(\d+)(.*)$} $token -> index rest]} { return "$prefix/[dict get $::partition_map $index]$rest" }
  if {[string first : $token] >= 0} { return "$prefix/$token" }
  return "$prefix:$token"
}

proc find_root {item} {
  while {[dict get $::parent $item] ne $item} { set item [dict get $::parent $item] }
  return $item
}

proc merge_boundary_nets {top_spef antenna_spef top_copy antenna_copy partitions} {
  set ::joined_partitions $partitions
  set ::partition_nets {}
  set ::partition_ports {}
  set ::top_nets {}
  set ::top_pins {}

  set top_in [open $top_spef]
  set top_out [open $top_copy w]
  lassign [spef_header $top_in $top_out] top_header top_map first
  set ::partition_index {}
  dict for {index name} $top_map {
    if {$name in $partitions} { dict set ::partition_index $index $name }
  }
  spef_nets $top_in $top_out $first top_boundary_net keep_top_net
  close $top_in

  set in [open $antenna_spef]
  set out [open $antenna_copy w]
  lassign [spef_header $in $out] antenna_header ::partition_map first
  if {$top_header ne $antenna_header} {
    close $in
    close $out
    close $top_out
    error "the two SPEF headers differ in units or dividers"
  }
  spef_nets $in $out $first partition_port_net keep_partition_net
  close $in
  close $out

  # Top nets and the partitions' port nets joined at the pins they share
  set ::parent {}
  dict for {id lines} $::top_nets {
    dict set ::parent top,$id top,$id
  }
  dict for {id lines} $::top_nets {
    foreach line [lsearch -all -inline -glob $lines {\*I *}] {
      if {![regexp {^\*I \*(\d+):(\S+)} $line -> index pin] || ![dict exists $::partition_index $index]} continue
      if {![dict exists $::partition_ports $pin]} continue
      set member [dict get $::partition_index $index],[dict get $::partition_ports $pin]
      if {![dict exists $::parent $member]} { dict set ::parent $member $member }
      dict set ::parent [find_root $member] [find_root top,$id]
    }
  }
  set groups {}
  foreach member [dict keys $::parent] { dict lappend groups [find_root $member] $member }

  # One net a group. The timer files a net's parasitics under the net at the
  # top of its hierarchy, so a joined net takes the top's name. Coupling
  # capacitance goes to ground at this net's own node, as the reader does.
  set joined 0
  dict for {root members} $groups {
    set total 0.0
    set connections {}
    set capacitances {}
    set resistances {}
    foreach member $members {
      lassign [split $member ,] level id
      if {$level eq "top"} {
        set lines [dict get $::top_nets $id]
        set rename {}
      } else {
        set lines [dict get $::partition_nets $id]
        set rename $level
      }
      set section ""
      set local {}
      foreach line $lines {
        set fields [regexp -all -inline {\S+} $line]
        switch -- [lindex $fields 0] {
          *D_NET {
            set total [expr {$total + [lindex $fields 2]}]
            continue
          }
          *CONN - *CAP - *RES - *END {
            set section [lindex $fields 0]
            continue
          }
        }
        if {$section eq "*CONN"} {
          dict set local [lindex $fields 1] 1
          if {$rename ne ""} {
            if {[lindex $fields 0] eq "*P"} continue
            lset fields 1 [partition_name $rename [lindex $fields 1]]
          }
          lappend connections [join $fields]
        } elseif {$section eq "*CAP" || $section eq "*RES"} {
          set nodes [lrange $fields 1 end-1]
          if {$section eq "*CAP" && [llength $nodes] == 2} {
            set nodes [lmap node $nodes {
              if {![dict exists $local $node] && [string first $id: $node] != 0} continue
              set node
            }]
            if {![llength $nodes]} continue
            set nodes [lrange $nodes 0 0]
          }
          if {$rename ne ""} { set nodes [lmap node $nodes { partition_name $rename $node }] }
          if {$section eq "*CAP"} {
            lappend capacitances "[expr {[llength $capacitances] + 1}] [join $nodes] [lindex $fields end]"
          } else {
            lappend resistances "[expr {[llength $resistances] + 1}] [join $nodes] [lindex $fields end]"
          }
        }
      }
    }
    puts $top_out "*D_NET [lindex [split $root ,] 1] $total"
    puts $top_out *CONN
    puts $top_out [join $connections \n]
    puts $top_out *CAP
    if {[llength $capacitances]} { puts $top_out [join $capacitances \n] }
    puts $top_out *RES
    if {[llength $resistances]} { puts $top_out [join $resistances \n] }
    puts $top_out *END
    puts $top_out ""
    if {[llength $members] > 1} { incr joined }
  }
  close $top_out
  return $joined
}

set annotated [lmap name $partitions { if {$fault eq "spef_$name"} continue; set name }]
set top_copy $out/top.spef
set antenna_copy $out/antenna.spef
if {[catch {merge_boundary_nets $top_spef $antenna_spef $top_copy $antenna_copy $annotated} joined]} {
  say "FAIL: $joined"
  exit 1
}
say "parasitics: $joined nets joined across the partition pins"
read_spef $top_copy
foreach name $annotated {
  read_spef -path $name $antenna_copy
}
file delete $top_copy $antenna_copy

# Annotation
# Every driver whose net reaches a load must have its whole RC tree. The
# report lists unannotated drivers, then partially annotated drivers, each
# followed by its unreached loads one level deeper.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set counts {}
set drivers {unannotated {} partial {}}
set unreached {}
foreach line [split $annotation \n] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set section unannotated
    dict set counts $section $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set section partial
    dict set counts $section $count
  } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
    dict lappend drivers $section $name
  } elseif {$section eq "partial" && [regexp {^  (\S+)$} $line -> name]} {
    dict incr unreached [lindex [dict get $drivers partial] end]
  } else {
    say "FAIL: unexpected line in the parasitic annotation report: $line"
    exit 1
  }
}
foreach section {unannotated partial} {
  if {![dict exists $counts $section] || [dict get $counts $section] != [llength [dict get $drivers $section]]} {
    say "FAIL: the parasitic annotation report does not list its $section drivers as counted"
    exit 1
  }
}

# A driver whose net reaches no load has nothing to annotate (the tree's
# dummy loads, unused outputs). A name that can't be found counts as loaded.
set loaded {}
foreach name [dict get $drivers unannotated] {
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
foreach name [dict get $drivers partial] {
  set count [expr {[dict exists $unreached $name] ? [dict get $unreached $name] : 0}]
  lappend loaded "$name ($count of its loads unreached)"
}
set unannotated_loaded [llength $loaded]
say "parasitics: [dict get $counts unannotated] drivers without parasitics, [expr {$unannotated_loaded - [dict get $counts partial]}] of them with loads; [dict get $counts partial] partially annotated"
if {$unannotated_loaded} { say "  first: [join [lrange $loaded 0 4] {, }]" }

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

# Register to register
# The port budgets count from the register nearest the mean clock arrival.
# Read flat, that mean takes in the partitions' flops too, so the port paths
# here are judged against an earlier register than at the top alone.
set launch [all_registers -clock_pins]
set capture [all_registers -data_pins]
foreach {check side} {setup max hold min} {
  set path [lindex [find_timing_paths -from $launch -to $capture -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$path ne ""} {
    say [format "worst %s register to register %.3f: %s -> %s" $check [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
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
if {$unannotated_loaded} {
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
