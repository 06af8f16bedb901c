# Closing edits of the top, named cell by cell
#
# Sourced by the top's fourth ECO pass (flow.mk, ECO4_TOP) through the ECO's
# clock-edit hook, on the extracted parasitics of the third pass. The third
# pass left two misses that its own repair does not see or cannot mend:
#
#   Setup, -0.105 ns at slow, on 11 endpoints in the GSM power meter's
#   accumulators, all from the flops of energy_select. Their paths share one
#   carry chain of the selected energy before it fans out to the twelve sums;
#   its NAND2 cells are the smallest size. An OpenSTA session of our own on
#   the third pass's database and extraction, trying one size up of each cell
#   on the worst path and keeping the best, found the five cells below:
#   setup at slow goes from -0.105 to +0.097 ns, where the next path
#   (gsm_tdata[6] to square_i[30]) takes over, and hold at fast stays
#   +0.039 ns (each of the five has 0.39 ns of hold or more). The ECO then
#   legalizes and routes their nets again.
#
#   Clock slew, 313 ps at slow and 254 ps at typical against 150 ps, at the
#   clock pin of u_tap_user_register.u_acknowledge_sync.q. The flop sits with
#   the rest of the TAP user register, 2 mm east of the five other sinks of
#   its tck leaf, whose driver the first pass moved to their centre. Its pin
#   moves to the leaf that clocks its first stage, 10 um away. No cell moves.

set rxfe_cell_sizes {
  fanout2275 sg13g2_buf_8
  _15448_ sg13g2_nand2_2
  _15469_ sg13g2_nand2_2
  _15471_ sg13g2_nand2_2
  _15693_ sg13g2_nand2_2
}
set rxfe_clock_taps {
  {u_tap_user_register.u_acknowledge_sync.q$_DFF_PN0_ CLK clknet_1_1_1_tck_regs}
}

set block [ord::get_db_block]
set db [ord::get_db]
# The database escapes the brackets of instance names
proc rxfe_find_inst {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} { utl::error FLW 953 "closing edits: no instance $name" }
  return $inst
}

foreach {inst_name master_name} $rxfe_cell_sizes {
  set inst [rxfe_find_inst $inst_name]
  set old [[$inst getMaster] getName]
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { utl::error FLW 957 "closing edits: no cell $master_name" }
  replace_cell [get_cells [$inst getName]] $master_name
  utl::info FLW 958 "closing edits: $inst_name from $old to $master_name"
}

foreach entry $rxfe_clock_taps {
  lassign $entry inst_name pin_name net_name
  set inst [rxfe_find_inst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set old [$iterm getNet]
  set new [$block findNet $net_name]
  if {$new eq "NULL"} { utl::error FLW 954 "closing edits: no net $net_name" }
  if {[$old getSigType] ne "CLOCK" || [$new getSigType] ne "CLOCK"} {
    utl::error FLW 955 "closing edits: [$old getName] or $net_name is no clock net"
  }
  set pin [get_pins "[$inst getName]/$pin_name"]
  set before [get_property $pin arrival_max_rise]
  $iterm disconnect
  $iterm connect $new
  set after [get_property $pin arrival_max_rise]
  utl::info FLW 956 [format "closing edits: %s/%s from %s to %s, clock arrival %.3f to %.3f ns (estimate for the new net)" \
    $inst_name $pin_name [$old getName] $net_name $before $after]
}
