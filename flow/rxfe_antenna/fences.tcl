# Placement fences of the antenna partition
#
# Every standard cell gets a unit: a flop from its RTL name, a combinational
# cell from the units of the cells that it connects to. The units whose band
# in the SRAM column the floorplan fixes are fenced into it, and the rest
# (LMS, GSM output, configuration, BIST) fill the east column. Sourced before
# the first global placement (PRE_GLOBAL_PLACE_SKIP_IO_TCL) it makes the
# fences, which the second global placement keeps, and sourced again before
# resizing (PRE_RESIZE_TCL) it drops them.

source $::env(RXFE_FLOW_DIR)/rxfe_antenna/setup.tcl

set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

# Fences off before repair
# The legalizer keeps every cell of no group out of a fence, so with the
# fences in place the repair buffers of the nets inside one were pushed out
# of it, up to 430 um (HPWL +30%). Global placement has put the units in
# their bands by then, and legalization moves cells only locally.
set fences [lsearch -all -inline -glob [lmap region [$block getRegions] { $region getName }] fence_*]
if {[llength $fences] > 0} {
  foreach name $fences {
    set region [$block findRegion $name]
    foreach group [$region getGroups] { odb::dbGroup_destroy $group }
    odb::dbRegion_destroy $region
  }
  utl::info FLW 990 "fences dropped: [join $fences {, }]"
  return
}

# Units of each band
set band_units {
  reorder {u_reorder u_reorder_sram}
  filter  {u_filterbank u_odd_sram u_even_sram}
  front   {u_iq_input u_nco_mixer u_cic}
}

# Cells labelled by name
set cells {}
set unit_of [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" && ![$master isBlock]} continue
  lappend cells $inst
  if {[regexp {^(u_[^./]+)[./]} [$inst getName] -> unit]} {
    dict set unit_of $inst $unit
  }
}

# Neighbours over signal nets
# Clock and reset nets and nets of more than 40 pins would join every unit
# that they reach, so they give no neighbours.
set skip_pins {CLK GCLK RESET_B SET_B SCE SCD}
set neighbours [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] < 2 || [llength $iterms] > 40} continue
  set insts {}
  foreach iterm $iterms {
    if {[[$iterm getMTerm] getName] in $skip_pins} { set insts {}; break }
    lappend insts [$iterm getInst]
  }
  foreach inst $insts {
    foreach other $insts {
      if {$other ne $inst} { dict lappend neighbours $inst $other }
    }
  }
}

# Majority of the labelled neighbours, a round at a time
set rounds 0
while {$rounds < 30} {
  incr rounds
  set found [dict create]
  foreach inst $cells {
    if {[dict exists $unit_of $inst] || ![dict exists $neighbours $inst]} continue
    set votes [dict create]
    foreach other [dict get $neighbours $inst] {
      if {[dict exists $unit_of $other]} { dict incr votes [dict get $unit_of $other] }
    }
    if {[dict size $votes] == 0} continue
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 $votes]] 0]
    dict set found $inst $best
  }
  if {[dict size $found] == 0} break
  set unit_of [dict merge $unit_of $found]
}
utl::info FLW 985 "[dict size $unit_of] of [llength $cells] cells labelled in $rounds rounds"

# Fence members and their area
set members [dict create]
set member_area [dict create]
foreach band [dict keys $band_units] {
  dict set members $band {}
  dict set member_area $band 0.0
}
foreach inst $cells {
  if {[[$inst getMaster] isBlock] || ![dict exists $unit_of $inst]} continue
  set unit [dict get $unit_of $inst]
  dict for {band units} $band_units {
    if {$unit ni $units} continue
    dict lappend members $band $inst
    set master [$inst getMaster]
    dict set member_area $band [expr {[dict get $member_area $band] + [$master getWidth] * double([$master getHeight])}]
  }
}

# Band rows between the SRAMs' halos
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set halo [expr {round($::sram_halo * $micron)}]
proc row_above {y} {
  upvar core core row_height row_height
  return [expr {[$core yMin] + int(ceil(double($y - [$core yMin]) / $row_height)) * $row_height}]
}
proc row_below {y} {
  upvar core core row_height row_height
  return [expr {[$core yMin] + int(floor(double($y - [$core yMin]) / $row_height)) * $row_height}]
}
set reorder [[find_sram reorder] getBBox]
set odd [[find_sram odd] getBBox]
set even [[find_sram even] getBBox]
set column_east [expr {[$reorder xMax] + $halo}]

# Four rows under the north edge stay outside the fences for the input port
# buffers, which join no group.
set port_rows 4
set band_rows [dict create \
  reorder [list [row_above [expr {[$reorder yMax] + $halo}]] [row_below [expr {[$odd yMin] - $halo}]]] \
  filter  [list [row_above [expr {[$odd yMax] + $halo}]] [row_below [expr {[$even yMin] - $halo}]]] \
  front   [list [row_above [expr {[$even yMax] + $halo}]] [expr {[$core yMax] - $port_rows * $row_height}]]]

# Fences
# Each fence spans its band from the west edge of the core to the SRAM
# column's halo, and reaches into the east column as far as its cells need
# at the density below, which leaves room for repair and the clock tree. A
# fence narrower than the column left the rest of its band to BIST cells,
# whose nets to the filterbank then crossed the odd 64x64.
set fence_density 0.62
proc make_fence {name xlo ylo xhi yhi insts} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $xlo $ylo $xhi $yhi
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts { $group addInst $inst }
}
dict for {band rows} $band_rows {
  lassign $rows ylo yhi
  set width [expr {[dict get $member_area $band] / $fence_density / ($yhi - $ylo)}]
  set width [expr {int(ceil($width / $site_width)) * $site_width}]
  set xlo [$core xMin]
  set xhi [expr {$xlo + max($width, (($column_east - $xlo) / $site_width) * $site_width)}]
  if {$xhi > [$core xMax]} {
    utl::error FLW 986 "fence $band needs [expr {$width / $micron}] um, more than its band holds"
  }
  make_fence "fence_$band" $xlo $ylo $xhi $yhi [dict get $members $band]
  utl::info FLW 987 [format "fence_%s: %d cells, %.0f um2, (%.2f %.2f) (%.2f %.2f)" $band \
    [llength [dict get $members $band]] [expr {[dict get $member_area $band] / $micron / $micron}] \
    [expr {double($xlo) / $micron}] [expr {double($ylo) / $micron}] [expr {double($xhi) / $micron}] [expr {double($yhi) / $micron}]]
}

# Room left for the cells outside the fences
set free_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set free_area [expr {$free_area + [$box dx] * double([$box dy])}]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    set free_area [expr {$free_area - [$box getDX] * double([$box getDY])}]
  }
}
set other_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getGroup] ne "NULL"} continue
  set other_area [expr {$other_area + [$master getWidth] * double([$master getHeight])}]
}
set other_density [expr {$other_area / $free_area}]
utl::info FLW 988 [format "outside the fences: %.0f um2 of cells on %.0f um2 of rows, %.2f" \
  [expr {$other_area / $micron / $micron}] [expr {$free_area / $micron / $micron}] $other_density]
if {$other_density > $::env(PLACE_DENSITY)} {
  utl::error FLW 989 "cells outside the fences exceed PLACE_DENSITY $::env(PLACE_DENSITY)"
}
