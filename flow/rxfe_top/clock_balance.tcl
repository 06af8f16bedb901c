# Clock insertion of the top, set to the partitions' own
#
# Every flop of clk, at either level, is aimed at one insertion target: the
# mean arrival at the partitions' flops, which is the arrival at each
# partition's clk pin plus the mean insertion at the partition's registers
# (written with its views). The tree builder reads the view's insertion
# (max_clock_tree_path, the latest register) and balances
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

source $::env(RXFE_FLOW_DIR)/common/clock_chains.tcl

proc rxfe_clock_estimate {} {
  if {$::rxfe_clock_estimate} { estimate_parasitics -placement }
}

# Partition insertion, the mean over its registers at slow, written beside
# its slow view by the abstract stage
set clock_file [file rootname $::env(RXFE_PARTITION_VIEW)].clock
set stream [open $clock_file]
set text [read $stream]
close $stream
if {![regexp {^clk registers \d+ mean ([0-9.]+) } $text -> insertion]} {
  utl::error FLW 941 "no mean clock insertion in $clock_file"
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
