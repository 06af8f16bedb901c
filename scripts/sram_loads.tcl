# Load on each SRAM data output of a partition database, slow corner

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
read_db $::env(DATABASE)

# Parasitics as the flow estimates them, or a SPEF
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
switch $::env(PARASITICS) {
  global_routing { estimate_parasitics -global_routing }
  placement { estimate_parasitics -placement }
  default { read_spef $::env(PARASITICS) }
}

puts "pin\tnet\tloads\twire_fF\tpins_fF\ttotal_fF"
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match A_DOUT* $pin] || [$iterm getNet] eq "NULL"} continue

    # report_net gives a range, and the larger value counts
    set net [get_nets -of_objects [get_pins [$inst getName]/$pin]]
    sta::redirect_string_begin
    report_net -digits 5 [get_full_name $net]
    set text [sta::redirect_string_end]
    set caps {}
    foreach label {Pin Wire} {
      regexp "$label capacitance: (\[0-9.\]+)(-(\[0-9.\]+))?" $text -> low - high
      lappend caps [expr {1000.0 * ($high eq "" ? $low : $high)}]
    }
    lassign $caps pins wire
    set loads [expr {[llength [[$iterm getNet] getITerms]] - 1 + [llength [[$iterm getNet] getBTerms]]}]
    puts [format "%s/%s\t%s\t%d\t%.2f\t%.2f\t%.2f" [$inst getName] $pin [get_full_name $net] $loads \
      $wire $pins [expr {$wire + $pins}]]
  }
}
