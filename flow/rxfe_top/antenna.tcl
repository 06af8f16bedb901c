# Antenna diodes at the partitions' pins, before global routing
#
# The partition's abstract has no antenna values, so a long top net into a
# partition input, or a net from a partition output into a top gate, can
# break the antenna rule in the GDS while check_antennas passes. Each
# partition input gets an sg13g2_antennanp beside its pin, and each gate that
# a partition drives gets one beside it.

source $::env(RXFE_FLOW_DIR)/rxfe_top/route.tcl

set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]

proc add_diode {net x y} {
  upvar block block diode diode
  set name "antenna_diode_[incr ::rxfe_diodes]"
  set inst [odb::dbInst_create $block $diode $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

set ::rxfe_diodes 0
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "rxfe_antenna"} continue
  set box [$partition getBBox]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue

    if {[$iterm isInputSignal]} {
      # Just outside the partition's edge at the pin
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      if {[$pin yMin] >= [$box yMax] - $micron} {
        set y [expr {[$box yMax] + 6 * $micron}]
      } else {
        set y [expr {[$box yMin] - 10 * $micron}]
      }
      add_diode $net $x $y
      continue
    }

    foreach sink [$net getITerms] {
      if {[$sink getInst] eq $partition || ![$sink isInputSignal]} continue
      set location [[$sink getInst] getLocation]
      add_diode $net [lindex $location 0] [lindex $location 1]
    }
  }
}
utl::info FLW 950 "$::rxfe_diodes antenna diodes at partition pins"

global_connect
detailed_placement
check_placement
