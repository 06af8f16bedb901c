# Supply taps of the core ring at the outline edge, a metal-only ECO on
# TopMetal2 of the top's final database (eco/README.rst)
#
# At each tap position of the specification, north at one sixth, one half
# and five sixths of the die's width and south at one quarter and three
# quarters, a group of three stubs runs from the straps to the outline edge.
# The rail whose edge strap is not the one nearest that edge (the inner
# rail) has the middle stub, which crosses the other rail's edge strap
# through an opening in it; the other rail (the outer rail) has a stub on
# each side. The TopVia2 arrays of the opened strap inside the opening go
# with it. Each rail gets one pin a tap: its stubs' parts between the outer
# edge strap and the edge. A group whose opening would lie over a channel
# between two partitions moves off the channel, to the side that
# RXFE_TAP_SHIFT names. Nothing but TopMetal2 shapes and TopVia2 arrays of
# the two supply nets changes.
#
# Inputs (environment): RXFE_ECO_START (the 1.0 final database),
# RESULTS_DIR (where 6_final.odb, 6_final.def and 6_final.spef go),
# RXFE_TAP_INNER_WIDTH, RXFE_TAP_OUTER_WIDTH, RXFE_TAP_SPACE (um, multiples
# of 0.01), RXFE_TAP_SHIFT (west or east), and RCX_RULES for the extraction.

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { error "supply_taps: $name is not set" }
  return $default
}

set start [setting RXFE_ECO_START]
set results [setting RESULTS_DIR]
set inner_width_um [setting RXFE_TAP_INNER_WIDTH]
set outer_width_um [setting RXFE_TAP_OUTER_WIDTH]
set space_um [setting RXFE_TAP_SPACE]

read_db $start
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set layer [$tech findLayer TopMetal2]
set die [$block getDieArea]
set die_x1 [$die xMin]
set die_y1 [$die yMin]
set die_x2 [$die xMax]
set die_y2 [$die yMax]
set die_width [expr {$die_x2 - $die_x1}]

set inner_width [expr {round($inner_width_um * $dbu)}]
if {$inner_width % 10 != 0} {
  error "supply_taps: RXFE_TAP_INNER_WIDTH must be a multiple of 0.01 um, so that the centred stub's edges stay on the 5 nm grid"
}
set outer_width [expr {round($outer_width_um * $dbu)}]
set space [expr {round($space_um * $dbu)}]
# A stub's centre line on the manufacturing grid of 5 nm
proc on_grid {value} {
  return [expr {int(round($value / 5.0)) * 5}]
}

# TopMetal2 straps of each supply net
proc straps {net} {
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} { continue }
      lappend found $box
    }
  }
  return $found
}

set nets [dict create VDD [$block findNet VDD] VSS [$block findNet VSS]]
dict for {name net} $nets {
  if {$net eq "NULL" || [llength [straps $net]] == 0} {
    error "supply_taps: no TopMetal2 straps on $name"
  }
}

# The strap of a net nearest an edge, the piece under the tap position
proc edge_strap {net edge x} {
  set best ""
  foreach box [straps $net] {
    if {$x < [$box xMin] || $x > [$box xMax]} { continue }
    if {$best eq ""} {
      set best $box
    } elseif {$edge eq "north" && [$box yMax] > [$best yMax]} {
      set best $box
    } elseif {$edge eq "south" && [$box yMin] < [$best yMin]} {
      set best $box
    }
  }
  return $best
}

# Channels between the partitions, from the partitions' outlines
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rxfe_antenna"} { continue }
  set box [$inst getBBox]
  lappend partitions [list [$box xMin] [$box xMax]]
}
set partitions [lsort -integer -index 0 $partitions]
set channels {}
for {set i 1} {$i < [llength $partitions]} {incr i} {
  lappend channels [list [lindex $partitions $i-1 1] [lindex $partitions $i 0]]
}
set shift_side [setting RXFE_TAP_SHIFT]
if {$shift_side ni {west east}} { error "supply_taps: RXFE_TAP_SHIFT is '$shift_side', not west or east" }

# Taps of the specification
set taps {
  north 1 6
  north 1 2
  north 5 6
  south 1 4
  south 3 4
}

set log {}
set new_pins {}
set opened 0
set vias_removed 0
foreach {edge numerator denominator} $taps {
  set tap_x [on_grid [expr {$die_x1 + $die_width * $numerator / double($denominator)}]]
  set vdd_strap [edge_strap [dict get $nets VDD] $edge $tap_x]
  set vss_strap [edge_strap [dict get $nets VSS] $edge $tap_x]
  if {$edge eq "north"} {
    set outer [expr {[$vdd_strap yMax] > [$vss_strap yMax] ? "VDD" : "VSS"}]
  } else {
    set outer [expr {[$vdd_strap yMin] < [$vss_strap yMin] ? "VDD" : "VSS"}]
  }
  set inner [expr {$outer eq "VDD" ? "VSS" : "VDD"}]
  set outer_strap [expr {$outer eq "VDD" ? $vdd_strap : $vss_strap}]

  # The inner rail's stub is centred on the group's centre, the tap position
  # unless the group moves; the outer rail has a stub on each side of it, a
  # space apart, so that both pieces of its opened edge strap are fed
  set inner_half [expr {$inner_width / 2}]
  # The TopMetal1 straps of a channel between two partitions run the whole
  # height of the core and take the edge strap's current down the channel,
  # so the opening must not lie over a channel: the group moves off it by
  # the least distance, to the side that RXFE_TAP_SHIFT names, and the
  # outer rail's stub on that side lands over the channel instead
  set offset 0
  if {$edge eq "north"} {
    set open_half [expr {$inner_half + $space}]
    foreach channel $channels {
      lassign $channel cx1 cx2
      if {$tap_x + $open_half <= $cx1 || $tap_x - $open_half >= $cx2} { continue }
      if {$shift_side eq "west"} {
        set offset [expr {$cx1 - $open_half - $tap_x}]
      } else {
        set offset [expr {$cx2 + $open_half - $tap_x}]
      }
    }
  }
  set position $tap_x
  set tap_x [expr {$tap_x + $offset}]
  lappend log [format "%s tap at x = %.3f um: group centre %.3f um (offset %.3f um)" $edge \
    [expr {$position / double($dbu)}] [expr {$tap_x / double($dbu)}] [expr {$offset / double($dbu)}]]
  set stubs($inner) [list [list [expr {$tap_x - $inner_half}] [expr {$tap_x + $inner_half}]]]
  set stubs($outer) [list \
    [list [expr {$tap_x - $inner_half - $space - $outer_width}] [expr {$tap_x - $inner_half - $space}]] \
    [list [expr {$tap_x + $inner_half + $space}] [expr {$tap_x + $inner_half + $space + $outer_width}]]]

  foreach rail {VDD VSS} {
    set net [dict get $nets $rail]
    set strap [expr {$rail eq "VDD" ? $vdd_strap : $vss_strap}]
    # A stub overlaps its own strap over the strap's whole height; the pin is
    # its part between the outer strap and the edge
    if {$edge eq "north"} {
      set y1 [$strap yMin]
      set y2 $die_y2
      set pin_y1 [$outer_strap yMax]
      set pin_y2 $die_y2
    } else {
      set y1 $die_y1
      set y2 [$strap yMax]
      set pin_y1 $die_y1
      set pin_y2 [$outer_strap yMin]
    }
    set swire [lindex [$net getSWires] 0]
    set bpin [odb::dbBPin_create [$block findBTerm $rail]]
    lappend new_pins $bpin
    foreach stub $stubs($rail) {
      lassign $stub x1 x2
      odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE
      odb::dbBox_create $bpin $layer $x1 $pin_y1 $x2 $pin_y2
      lappend log [format "  %s stub x %.3f to %.3f, y %.2f to %.2f; pin y %.2f to %.2f" \
        $rail [expr {$x1 / double($dbu)}] [expr {$x2 / double($dbu)}] \
        [expr {$y1 / double($dbu)}] [expr {$y2 / double($dbu)}] [expr {$pin_y1 / double($dbu)}] \
        [expr {$pin_y2 / double($dbu)}]]
    }
    $bpin setPlacementStatus FIRM
  }

  # Opening of the outer rail's edge strap around the inner rail's stub, a
  # space from it on each side, widened to take in whole any TopVia2 array
  # of the strap that the space would cut
  set open_x1 [expr {$tap_x - $inner_half - $space}]
  set open_x2 [expr {$tap_x + $inner_half + $space}]
  set net [dict get $nets $outer]
  set swire [$outer_strap getSWire]
  set sy1 [$outer_strap yMin]
  set sy2 [$outer_strap yMax]
  set sx1 [$outer_strap xMin]
  set sx2 [$outer_strap xMax]
  set strap_vias {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] || [$box yMax] <= $sy1 || [$box yMin] >= $sy2} { continue }
      set via [$box getBlockVia]
      if {$via eq "NULL"} { set via [$box getTechVia] }
      foreach shape [$via getBoxes] {
        if {[[$shape getTechLayer] getName] eq "TopMetal2"} {
          lappend strap_vias $box
          break
        }
      }
    }
  }
  foreach box $strap_vias {
    if {[$box xMin] < $open_x1 && [$box xMax] > $open_x1} { set open_x1 [$box xMin] }
    if {[$box xMin] < $open_x2 && [$box xMax] > $open_x2} { set open_x2 [$box xMax] }
  }
  if {$open_x1 <= $sx1 || $open_x2 >= $sx2} {
    error "supply_taps: the opening at x = $tap_x leaves no strap on one side"
  }
  odb::dbSBox_destroy $outer_strap
  odb::dbSBox_create $swire $layer $sx1 $sy1 $open_x1 $sy2 STRIPE
  odb::dbSBox_create $swire $layer $open_x2 $sy1 $sx2 $sy2 STRIPE
  incr opened
  foreach box $strap_vias {
    if {[$box xMin] >= $open_x1 && [$box xMax] <= $open_x2} {
      odb::dbSBox_destroy $box
      incr vias_removed
    }
  }
  lappend log [format "  %s strap y %.2f to %.2f opened from x = %.3f to %.3f um" $outer \
    [expr {$sy1 / double($dbu)}] [expr {$sy2 / double($dbu)}] [expr {$open_x1 / double($dbu)}] \
    [expr {$open_x2 / double($dbu)}]]
}

# The old pins were every TopMetal2 strap; the pins now are the ten stubs'
# ends.
foreach rail {VDD VSS} {
  set bterm [$block findBTerm $rail]
  foreach bpin [$bterm getBPins] {
    if {[lsearch -exact $new_pins $bpin] < 0} { odb::dbBPin_destroy $bpin }
  }
  set count [llength [$bterm getBPins]]
  if {$count != 5} { error "supply_taps: $rail has $count pins, not 5" }
}

foreach line $log { puts "supply_taps: $line" }
puts "supply_taps: $opened straps opened, $vias_removed TopVia2 arrays removed"

file mkdir $results
write_db $results/6_final.odb
write_def $results/6_final.def

# Parasitics of the signal nets, as the final stage extracts them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [setting RCX_RULES]
write_spef $results/6_final.spef
