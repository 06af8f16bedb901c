# Clock insertion of the top, set to the partitions' own
#
# Every flop of clk, at either level, is aimed at one insertion target: the
# mean arrival at the partitions' flops, which is the arrival at each
# partition's clk pin plus the partition's own insertion from its timing view
# (max_clock_tree_path). The tree builder reads that insertion and balances
# the top's registers and clock gates against it with chains of delay
# buffers, but its own latency estimate left the top's registers 0.7 to
# 1.0 ns later than the partitions' flops after routing, which set the hold
# misses at the partition outputs and the port skew. Here the chains are cut
# to the target, measured on the built tree: first the partition pins are
# brought to the earliest of them, then each chain of the register side,
# from the root down, loses as many buffers as its sinks' mean arrival lies
# above the target. Sourced after the tree (cts.tcl), before timing repair,
# on placement parasitics, and again by the ECO on extracted ones, where the
# cut nets get placement parasitics and the rest keep their extraction.

set block [ord::get_db_block]
set clock_name clk
set chain_pattern "delaybuf_*_$clock_name"

proc rxfe_clock_arrival {pin} {
  sta::find_timing_cmd 0
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} { utl::error FLW 940 "no clock arrival at [get_full_name $pin]" }
  return [sta::time_sta_ui [$path arrival]]
}

proc rxfe_iterm_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc rxfe_net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc rxfe_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Clock sinks below a net: register clock pins and partition clock pins
proc rxfe_clock_sinks {net} {
  set registers {}
  set partitions {}
  set todo [list $net]
  while {[llength $todo] > 0} {
    set todo [lassign $todo current]
    foreach iterm [rxfe_net_loads $current] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        lappend partitions $iterm
      } elseif {[regexp {^sg13g2_(s?df|dl[hl]|sdl)} [$master getName]]} {
        if {[[$iterm getMTerm] getName] eq "CLK" || [[$iterm getMTerm] getName] eq "GATE"} {
          lappend registers $iterm
        }
      } else {
        set output [rxfe_output $inst]
        if {$output ne "" && [$output getNet] ne "NULL"} { lappend todo [$output getNet] }
      }
    }
  }
  return [list $registers $partitions]
}

proc rxfe_mean {values} {
  if {[llength $values] == 0} { return 0.0 }
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

proc rxfe_mean_arrival {iterms} {
  return [rxfe_mean [lmap iterm $iterms { rxfe_clock_arrival [rxfe_iterm_pin $iterm] }]]
}

# Chains of delay buffers, head first, with their depth below the root
proc rxfe_delay_chains {pattern} {
  set block [ord::get_db_block]
  set chains {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set input [$inst findITerm A]
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver ne "" && [string match $pattern [$driver getName]]} continue
    set chain [list $inst]
    while 1 {
      set loads [rxfe_net_loads [[rxfe_output [lindex $chain end]] getNet]]
      if {[llength $loads] != 1} break
      set next [[lindex $loads 0] getInst]
      if {![string match $pattern [$next getName]]} break
      lappend chain $next
    }
    set depth 0
    set net [$input getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq ""} break
      if {[string match $pattern [$driver getName]]} { incr depth }
      set net "NULL"
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
      }
    }
    lappend chains [list $depth $chain]
  }
  return [lsort -integer -index 0 $chains]
}

# Take the last buffers of a chain out, their loads moved to its input net
proc rxfe_cut_chain {chain count} {
  set removed 0
  foreach inst [lreverse $chain] {
    if {$removed == $count} break
    set input_net [[$inst findITerm A] getNet]
    set output_net [[rxfe_output $inst] getNet]
    foreach iterm [rxfe_net_loads $output_net] {
      $iterm disconnect
      $iterm connect $input_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    incr removed
  }
  return $removed
}

proc rxfe_chain_delay {chain} {
  set first [rxfe_clock_arrival [rxfe_iterm_pin [[lindex $chain 0] findITerm A]]]
  set last [rxfe_clock_arrival [rxfe_iterm_pin [rxfe_output [lindex $chain end]]]]
  return [expr {($last - $first) / [llength $chain]}]
}

proc rxfe_clock_estimate {} {
  if {$::rxfe_clock_estimate} { estimate_parasitics -placement }
}

# Partition insertion from its slow view
set view [open $::env(RXFE_PARTITION_VIEW)]
set text [read $view]
close $view
if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> insertion]} {
  utl::error FLW 941 "no max_clock_tree_path on clk in $::env(RXFE_PARTITION_VIEW)"
}

proc rxfe_clock_report {label insertion} {
  set block [ord::get_db_block]
  lassign [rxfe_clock_sinks [$block findNet $::rxfe_clock_root]] registers partitions
  set pins [lmap iterm $partitions { rxfe_clock_arrival [rxfe_iterm_pin $iterm] }]
  set flops [expr {[rxfe_mean $pins] + $insertion}]
  set arrivals [lmap iterm $registers { rxfe_clock_arrival [rxfe_iterm_pin $iterm] }]
  set chains 0
  foreach inst [$block getInsts] {
    if {[string match $::rxfe_chain_pattern [$inst getName]]} { incr chains }
  }
  utl::info FLW 942 [format "%s: partition pins %s ns, partition flops %.3f ns, top registers %.3f ns mean (%.3f to %.3f, %d), %d delay buffers" \
    $label [join [lmap value $pins { format %.3f $value }] " "] $flops [rxfe_mean $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals] $chains]
  return $flops
}

set ::rxfe_clock_root [[[$block findBTerm $clock_name] getNet] getName]
set ::rxfe_chain_pattern $chain_pattern
rxfe_clock_report "clock before balancing" $insertion

# Partition pins to the earliest of them
lassign [rxfe_clock_sinks [$block findNet $::rxfe_clock_root]] registers partitions
set earliest [tcl::mathfunc::min {*}[lmap iterm $partitions { rxfe_clock_arrival [rxfe_iterm_pin $iterm] }]]
foreach item [rxfe_delay_chains $chain_pattern] {
  lassign $item depth chain
  lassign [rxfe_clock_sinks [[rxfe_output [lindex $chain end]] getNet]] registers partitions
  if {[llength $registers] > 0 || [llength $partitions] == 0} continue
  set late [expr {[rxfe_mean_arrival $partitions] - $earliest}]
  set count [expr {min([llength $chain], int(floor($late / [rxfe_chain_delay $chain] + 0.5)))}]
  if {$count > 0} {
    rxfe_cut_chain $chain $count
    utl::info FLW 943 [format "partition chain at %s: %d of %d buffers out (%.3f ns late)" \
      [[[lindex $partitions 0] getInst] getName] $count [llength $chain] $late]
  }
}
rxfe_clock_estimate
set target [rxfe_clock_report "partition pins balanced" $insertion]

# Register chains from the root down, one depth at a time
set chains [rxfe_delay_chains $chain_pattern]
set depths [lsort -unique -integer [lmap item $chains { lindex $item 0 }]]
foreach depth $depths {
  foreach item [rxfe_delay_chains $chain_pattern] {
    lassign $item chain_depth chain
    if {$chain_depth != $depth} continue
    lassign [rxfe_clock_sinks [[rxfe_output [lindex $chain end]] getNet]] registers partitions
    if {[llength $partitions] > 0 || [llength $registers] == 0} continue
    set late [expr {[rxfe_mean_arrival $registers] - $target}]
    set count [expr {min([llength $chain], int(floor($late / [rxfe_chain_delay $chain] + 0.5)))}]
    if {$count > 0} {
      set head [[lindex $chain 0] getName]
      rxfe_cut_chain $chain $count
      utl::info FLW 944 [format "register chain %s (depth %d, %d registers): %d of %d buffers out (%.3f ns late)" \
        $head $depth [llength $registers] $count [llength $chain] $late]
    }
  }
  rxfe_clock_estimate
}
rxfe_clock_report "clock after balancing" $insertion
