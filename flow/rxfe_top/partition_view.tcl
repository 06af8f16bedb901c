# Partition abstract of the routed top, refreshed from the partition's LEF

# When the partition is routed again after the top, its abstract keeps the
# pins and its obstructions can only change with the partition's edge wiring.
# The instances move onto the new master only where its pins are equal and
# its obstructions lie inside the old ones, so the top's wiring stays legal.

set db [ord::get_db]
set view_in [expr {[info exists ::env(RXFE_VIEW_IN)] ? $::env(RXFE_VIEW_IN) : "5_route"}]
set view_out [expr {[info exists ::env(RXFE_VIEW_OUT)] ? $::env(RXFE_VIEW_OUT) : "5_route"}]
read_db $::env(RESULTS_DIR)/$view_in.odb
set old [$db findMaster rxfe_antenna]
set lef $::env(RXFE_PARTITION_LEF)

proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

proc obstructions {master} {
  lmap box [$master getObstructions] {
    list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Load the LEF as a library of its own, under a name not yet taken, and
# outside the results, whose LEFs the GDS step reads with the DEF
set index 1
while {[$db findLib rxfe_antenna_view$index.lef] ne "NULL"} {
  incr index
}
set copy [file join $::env(OBJECTS_DIR) rxfe_antenna_view$index.lef]
file copy -force $lef $copy
set library [odb::read_lef $db $copy]
set new [$library findMaster rxfe_antenna]

if {[pin_shapes $old] ne [pin_shapes $new]} {
  utl::error FLW 950 "the partition's pins differ from the top's view; route the top again"
}
foreach shape [obstructions $new] {
  lassign $shape layer x0 y0 x1 y1
  set inside 0
  foreach outer [obstructions $old] {
    lassign $outer outer_layer ox0 oy0 ox1 oy1
    if {$outer_layer eq $layer && $x0 >= $ox0 && $y0 >= $oy0 && $x1 <= $ox1 && $y1 <= $oy1} {
      set inside 1
    }
  }
  if {!$inside} {
    utl::error FLW 951 "a $layer obstruction of the partition grew; route the top again"
  }
}

# Swap the instances and drop the old library
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getMaster] eq $old} {
    $inst swapMaster $new
    incr moved
  }
}
odb::dbLib_destroy [$old getLib]
utl::info FLW 952 "$moved partitions on the current abstract"

write_db $::env(RESULTS_DIR)/$view_out.odb
