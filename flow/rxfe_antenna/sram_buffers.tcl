# A buffer at each SRAM data output of the antenna partition
#
# Each SRAM output feeds its consumer's register and the BIST comparator's,
# which global placement puts up to 215 um apart; four such nets reached
# 65 to 69 fF at sign-off against the SRAM's 64 fF limit, after the flow's
# repair (20% margin) and the ECO had both passed them on their own
# estimates. A buffer next to the pin leaves the SRAM only the buffer's input
# and a short stub, whatever the placement of the loads. The SRAM's
# clock-to-output falls by about 0.1 ns from 64 fF to 5 fF (slow corner
# tables), which pays for most of the buffer's delay.
#
# Sourced before resizing (PRE_RESIZE_TCL), after global placement, so that
# the buffers go next to the pins and repair_design sees them. They are
# marked dont_touch, after they join the supplies, so that timing repair
# neither removes nor resizes them.

source $::env(RXFE_FLOW_DIR)/rxfe_antenna/setup.tcl

set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set buffer sg13g2_buf_4
# Distance from the SRAM edge to the buffer, past the halo
set offset [expr {int(($::sram_halo + 2.0) * $micron)}]

set count 0
foreach role {reorder odd even} {
  set inst [find_sram $role]
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[string match rxfe_sram_buf_* [$net getName]]} continue
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} { utl::error FLW 981 "no shape for [$inst getName]/[[$iterm getMTerm] getName]" }
    # Pins lie on the SRAM's north or south edge; the buffer goes outside it
    if {$y > [expr {([$box yMin] + [$box yMax]) / 2}]} {
      set y [expr {[$box yMax] + $offset}]
    } else {
      set y [expr {[$box yMin] - $offset}]
    }
    set name [string map {. _ / _ [ _ ] _} "[$inst getName]_[[$iterm getMTerm] getName]"]
    set buffer_inst [insert_buffer -buffer_cell $buffer -net [get_nets -of_objects [get_pins [$inst getName]/[[$iterm getMTerm] getName]]] \
      -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
      -buffer_name rxfe_sram_buf_$name -net_name rxfe_sram_buf_$name]
    incr count
  }
}
global_connect
foreach inst [$block getInsts] {
  if {[string match rxfe_sram_buf_* [$inst getName]]} { $inst setDoNotTouch 1 }
}
utl::info FLW 982 "$count SRAM outputs buffered with $buffer"
