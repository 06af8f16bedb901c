# Clock sinks, arrivals and chains of delay buffers, for the clock tree edits

proc rxfe_clock_arrival {pin} {
  sta::find_timing_cmd 0
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} { utl::error FLW 940 "no clock arrival at [get_full_name $pin]" }
  return [sta::time_sta_ui [$path arrival]]
}

proc rxfe_iterm_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc rxfe_net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc rxfe_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Clock sinks below a net: register clock pins and partition clock pins
proc rxfe_clock_sinks {net} {
  set registers {}
  set partitions {}
  set todo [list $net]
  while {[llength $todo] > 0} {
    set todo [lassign $todo current]
    foreach iterm [rxfe_net_loads $current] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        lappend partitions $iterm
      } elseif {[regexp {^sg13g2_(s?df|dl[hl]|sdl)} [$master getName]]} {
        if {[[$iterm getMTerm] getName] eq "CLK" || [[$iterm getMTerm] getName] eq "GATE"} {
          lappend registers $iterm
        }
      } else {
        set output [rxfe_output $inst]
        if {$output ne "" && [$output getNet] ne "NULL"} { lappend todo [$output getNet] }
      }
    }
  }
  return [list $registers $partitions]
}

proc rxfe_mean {values} {
  if {[llength $values] == 0} { return 0.0 }
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

proc rxfe_mean_arrival {iterms} {
  return [rxfe_mean [lmap iterm $iterms { rxfe_clock_arrival [rxfe_iterm_pin $iterm] }]]
}

# Chains of delay buffers, head first, with their depth below the root
# A chain ends where a delay buffer drives more than one load.
proc rxfe_delay_chains {pattern} {
  set block [ord::get_db_block]
  set chains {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set input [$inst findITerm A]
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver ne "" && [string match $pattern [$driver getName]] \
        && [llength [rxfe_net_loads [$input getNet]]] == 1} continue
    set chain [list $inst]
    while 1 {
      set loads [rxfe_net_loads [[rxfe_output [lindex $chain end]] getNet]]
      if {[llength $loads] != 1} break
      set next [[lindex $loads 0] getInst]
      if {![string match $pattern [$next getName]]} break
      lappend chain $next
    }
    set depth 0
    set net [$input getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq ""} break
      if {[string match $pattern [$driver getName]]} { incr depth }
      set net "NULL"
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
      }
    }
    lappend chains [list $depth $chain]
  }
  return [lsort -integer -index 0 $chains]
}

# Take the last buffers of a chain out, their loads moved to its input net
proc rxfe_cut_chain {chain count} {
  set removed 0
  foreach inst [lreverse $chain] {
    if {$removed == $count} break
    set input_net [[$inst findITerm A] getNet]
    set output_net [[rxfe_output $inst] getNet]
    foreach iterm [rxfe_net_loads $output_net] {
      $iterm disconnect
      $iterm connect $input_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    incr removed
  }
  return $removed
}

proc rxfe_chain_delay {chain} {
  set first [rxfe_clock_arrival [rxfe_iterm_pin [[lindex $chain 0] findITerm A]]]
  set last [rxfe_clock_arrival [rxfe_iterm_pin [rxfe_output [lindex $chain end]]]]
  return [expr {($last - $first) / [llength $chain]}]
}
