# Scan chains of the top's own flops, kept within one clock domain
#
# Chains 32 to 35 take the flops on clk, in four slices from west to east,
# chain 36 the flops on pclk and chain 37 those on tck. Chains 0 to 31 are
# the partitions' own, wired to the top's scan ports in the RTL.

source $::env(RXFE_FLOW_DIR)/common/scan.tcl

# Clock port behind a flop, through clock gates and buffers
proc clock_port {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set pin CLK
    if {[[$inst getMaster] findMTerm CLK] eq "NULL"} { set pin A }
    set net [[$inst findITerm $pin] getNet]
  }
  utl::error FLW 940 "no clock port behind [$flop getName]"
}

# Serpentine order in horizontal bands, from the west end of each band
proc band_order {flops band_height} {
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  set band [expr {round($band_height * $micron)}]
  set ordered {}
  foreach flop $flops {
    set box [$flop getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set row [expr {[$box yMin] / $band}]
    lappend ordered [list $flop $row [expr {$row % 2 ? -$x : $x}]]
  }
  set ordered [lsort -integer -index 2 $ordered]
  set ordered [lsort -integer -index 1 $ordered]
  return [lmap item $ordered { lindex $item 0 }]
}

proc stitch_chain {flops index} {
  # A chain that ends on a synchronizer's first stage breaks the crossing
  # check after layout, so the last flop that is no first stage moves to the
  # end. The tck chain holds several synchronizers in a row.
  for {set last [expr {[llength $flops] - 1}]} {$last >= 0} {incr last -1} {
    if {![string match *stage1* [[lindex $flops $last] getName]]} break
  }
  if {$last >= 0} {
    set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]
  }

  set net [port_net "scan_in\[$index\]"]
  foreach flop $flops {
    set pin [$flop findITerm SCD]
    if {[$pin getNet] ne "NULL"} { $pin disconnect }
    $pin connect $net
    set net [output_net $flop Q]
  }
  scan_connect_output "scan_out\[$index\]" $net
  utl::info FLW 941 "chain $index: [llength $flops] flops"
}

set domains [dict create clk {} pclk {} tck {}]
foreach flop [scan_flops] {
  set port [clock_port $flop]
  if {![dict exists $domains $port]} {
    utl::error FLW 942 "[$flop getName] is clocked from $port"
  }
  dict lappend domains $port $flop
}

# Four clk chains by slices from west to east
set located [lmap flop [dict get $domains clk] {
  set box [$flop getBBox]
  list $flop [expr {[$box xMin] + [$box xMax]}]
}]
set located [lmap item [lsort -integer -index 1 $located] { lindex $item 0 }]
set total [llength $located]
for {set slice 0} {$slice < 4} {incr slice} {
  set first [expr {$slice * $total / 4}]
  set last [expr {($slice + 1) * $total / 4 - 1}]
  stitch_chain [band_order [lrange $located $first $last] 20.0] [expr {32 + $slice}]
}

stitch_chain [band_order [dict get $domains pclk] 20.0] 36
stitch_chain [band_order [dict get $domains tck] 20.0] 37
