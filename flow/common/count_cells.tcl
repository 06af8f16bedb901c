# Cell count of a synthesized netlist, without the buffers and ties that ABC
# leaves, which the floorplan step removes or replaces

read_db $::env(DATABASE)
set micron [[ord::get_db_tech] getDbUnitsPerMicron]

set logic 0
set flops 0
set area 0.0
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    lappend macros $name
    continue
  }
  if {[regexp {^sg13g2_(buf_|tiehi|tielo)} $name]} continue
  incr logic
  if {[regexp {^sg13g2_s?df} $name]} { incr flops }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}

puts [format "cells %d" $logic]
puts [format "flops %d" $flops]
puts [format "cell_area_um2 %.0f" $area]
puts [format "macros %d (%s)" [llength $macros] [join [lsort $macros] ", "]]
