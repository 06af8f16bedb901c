# Clock nets over the fanout limit
# The kit's Liberty allows a fanout of 8, and the tree builder keeps to it at
# its leaves (CTS_CLUSTER_SIZE) but not always at a root: on the top built
# with the 12.6 um TopMetal1 grid it gave the gated GSM power clock
# u_gsm_merge.u_power.square_clk one root buffer that drives all sixteen of
# its level-4 buffers. Each tree net with more loads than the limit gets its
# loads split by position (west to east) into equal groups of at most the
# limit, and each group a buffer of the driver's own cell at the group's
# centre, so the tree gains one level there. The clock balance that follows
# (clock_balance.tcl) sees the new level.

set fanout_limit 8
set block [ord::get_db_block]
set split 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lassign [$iterm getAvgXY] ok x y
      lappend loads [list $x $y [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} continue
  set count [expr {[llength $loads] + [llength [$net getBTerms]]}]
  if {$count <= $fanout_limit} continue
  if {[llength [$net getBTerms]] > 0} {
    utl::error FLW 990 "clock net [$net getName] drives a port and has $count loads"
  }
  set master [[$driver getMaster] getName]
  set groups [expr {($count + $fanout_limit - 1) / $fanout_limit}]
  set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]
  set size [expr {($count + $groups - 1) / $groups}]
  for {set g 0} {$g < $groups} {incr g} {
    set group [lrange $loads [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
    set pins {}
    set sx 0
    set sy 0
    foreach load $group {
      lassign $load x y inst mterm
      lappend pins [get_pins [$inst getName]/$mterm]
      incr sx $x
      incr sy $y
    }
    set n [llength $group]
    set name clkfan_${split}_$g
    set buffer [insert_buffer -buffer_cell $master -load_pins $pins \
      -location [list [expr {$sx / $n / 1000.0}] [expr {$sy / $n / 1000.0}]] \
      -buffer_name $name -net_name ${name}_net]
    if {$buffer eq "" || $buffer eq "NULL"} { utl::error FLW 993 "no buffer $name after insert_buffer" }
    set buffer [sta::sta_to_db_inst $buffer]
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} { [$iterm getNet] setSigType CLOCK }
    }
  }
  utl::info FLW 991 "[$net getName]: $count loads split into $groups groups under $master buffers"
  incr split
}
utl::info FLW 992 "$split clock nets over a fanout of $fanout_limit split"
