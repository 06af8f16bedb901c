# Partitions of the top
# The four partitions stand in a row under the north corridor, u_ant0 to
# u_ant3 from west to east, with 40 um channels between them. The top's own
# logic fills the strip along the south edge.

set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set corridor [expr {40 * $micron}]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rxfe_antenna"} { lappend partitions $inst }
}
set partitions [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $partitions]
if {[llength $partitions] != 4} {
  utl::error FLW 960 "expected four rxfe_antenna instances, found [llength $partitions]"
}

# The channels share what the partitions leave of the core's width, about
# 40 um each, on the site grid.
set width [[[lindex $partitions 0] getMaster] getWidth]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set channel [expr {([$core dx] - 4 * $width) / 3 / $site * $site}]
if {$channel < 38 * $micron} {
  utl::error FLW 961 "channels of [expr {double($channel) / $micron}] um between partitions"
}

set x [$core xMin]
foreach inst $partitions {
  set master [$inst getMaster]
  set y [expr {[$core yMax] - $corridor - [$master getHeight]}]
  place_macro -macro_name [$inst getName] \
    -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set x [expr {$x + [$master getWidth] + $channel}]
}

# The corridor and the channels are kept for the nets to the partitions'
# north pins. Soft blockages keep global placement out of them, while port
# and repair buffers may still go there.
set bottom [expr {[$core yMax] - $corridor - [[[lindex $partitions 0] getMaster] getHeight]}]
set areas [list [list [$core xMin] [expr {[$core yMax] - $corridor}] [$core xMax] [$core yMax]]]
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
  lappend areas [list [[$west getBBox] xMax] $bottom [[$east getBBox] xMin] [$core yMax]]
}
foreach area $areas {
  set blockage [odb::dbBlockage_create $block {*}$area]
  $blockage setSoft
}
