# Scan insertion by odb: flops are swapped for scan flops at the floorplan, and
# stitched into chains by location after the first global placement. The RTL
# declares the scan ports and ties the scan outputs low.

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 910 "no port $name for scan"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Swap every flop for its scan twin and hold all of them on the scan enable
proc scan_insert_flops {enable_port} {
  set_dft_config -clock_mixing no_mix
  scan_replace

  set enable [port_net $enable_port]
  set count 0
  foreach flop [scan_flops] {
    set pin [$flop findITerm SCE]
    if {[$pin getNet] ne "NULL"} { $pin disconnect }
    $pin connect $enable
    incr count
  }
  utl::info FLW 911 "$count scan flops on $enable_port"
}

# Chain i takes the i-th slice of the flops from west to east, and runs from
# the north edge to the south edge in bands of band_height, alternating
# direction, so that scan_in sits north and scan_out south.
proc scan_stitch {chains in_port out_port band_height} {
  set block [ord::get_db_block]
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  set band [expr {round($band_height * $micron)}]
  set top [[$block getCoreArea] yMax]

  set located {}
  foreach flop [scan_flops] {
    set box [$flop getBBox]
    lappend located [list $flop [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set located [lsort -integer -index 1 $located]
  set total [llength $located]
  if {$total < $chains} {
    utl::error FLW 912 "$total scan flops for $chains chains"
  }

  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set ordered {}
    foreach item [lrange $located $first $last] {
      lassign $item flop x y
      set row [expr {($top - $y) / $band}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend ordered [list $flop $row $key]
    }
    # lsort is stable, so the second sort keeps the order within a band
    set ordered [lsort -integer -index 2 $ordered]
    set ordered [lsort -integer -index 1 $ordered]
    set ordered [lmap item $ordered { lindex $item 0 }]

    # A chain that ends on a synchronizer's first stage breaks the crossing
    # check after layout, so such a flop moves one place up.
    set end [lindex $ordered end]
    if {[string match *stage1* [$end getName]] && [llength $ordered] > 1} {
      set ordered [lreplace $ordered end-1 end $end [lindex $ordered end-1]]
    }

    set net [port_net "$in_port\[$chain\]"]
    foreach flop $ordered {
      set pin [$flop findITerm SCD]
      if {[$pin getNet] ne "NULL"} { $pin disconnect }
      $pin connect $net
      set net [output_net $flop Q]
    }
    scan_connect_output "$out_port\[$chain\]" $net
    utl::info FLW 913 "chain $chain: [llength $ordered] flops"
  }
}

# Move a scan output from its tie cell to the end of its chain
proc scan_connect_output {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 914 "no port $name for scan"
  }
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    set drivers {}
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      foreach inst $drivers { odb::dbInst_destroy $inst }
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}
