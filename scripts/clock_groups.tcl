# Clock insertion of the top by group, at one corner
#
#   CLOCK_DB=final.odb CLOCK_SPEF=corner.spef CLOCK_LIBS="cells srams partition view" \
#   CLOCK_SDC=constraints/rxfe_top_func.sdc openroad -exit -no_splash scripts/clock_groups.tcl
#
# Port registers are the registers whose D pin a port reaches, or which
# reach a port, through buffers and inverters only. A partition's registers
# are taken at its clock pin plus the mean insertion at its registers, as the
# clock balancing aims them.

foreach library $::env(CLOCK_LIBS) { read_liberty $library }
read_db $::env(CLOCK_DB)
read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set ::env(RXFE_FLOW_DIR) [file normalize [file dirname [info script]]/../flow]
source $::env(RXFE_FLOW_DIR)/common/clock_chains.tcl

set block [ord::get_db_block]

proc passes {inst} {
  regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

# Registers behind the ports
set port_registers {}
foreach bterm [$block getBTerms] {
  set todo [list [$bterm getNet]]
  set seen {}
  while {[llength $todo] > 0} {
    set todo [lassign $todo net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
        if {[regexp {^sg13g2_s?df} $master] && [[$iterm getMTerm] getName] eq "D"} {
          dict set port_registers [$inst getName] 1
        }
        if {[passes $inst]} { lappend todo [[rxfe_output $inst] getNet] }
      } elseif {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
        if {[regexp {^sg13g2_s?df} $master]} { dict set port_registers [$inst getName] 1 }
        if {[passes $inst]} { lappend todo [[$inst findITerm A] getNet] }
      }
    }
  }
}

# Insertion of the partitions: the mean over their registers, from the file
# that the abstract stage writes beside each view
set insertion ""
foreach library $::env(CLOCK_LIBS) {
  set clock_file [file rootname $library].clock
  if {![file exists $clock_file]} continue
  set stream [open $clock_file]
  set text [read $stream]
  close $stream
  if {![regexp {^clk registers \d+ mean ([0-9.]+) } $text -> insertion]} {
    error "no mean clock insertion in $clock_file"
  }
}
if {$insertion eq ""} { error "no partition view with its .clock file among CLOCK_LIBS" }

lassign [rxfe_clock_sinks [[$block findBTerm clk] getNet]] registers partitions
set groups {}
foreach iterm $registers {
  set name [[$iterm getInst] getName]
  set group [expr {[dict exists $port_registers $name] ? "port registers" : "other registers"}]
  dict lappend groups $group [rxfe_clock_arrival [rxfe_iterm_pin $iterm]]
}
puts [format "%-22s %6s %8s %8s %8s" group count mean min max]
dict for {group arrivals} $groups {
  puts [format "%-22s %6d %8.3f %8.3f %8.3f" $group [llength $arrivals] [rxfe_mean $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
foreach iterm [lsort -command {apply {{a b} { string compare [[$a getInst] getName] [[$b getInst] getName] }}} $partitions] {
  set pin [rxfe_clock_arrival [rxfe_iterm_pin $iterm]]
  puts [format "%-22s %6s %8.3f   flops %.3f" "[[$iterm getInst] getName] pin" "" $pin [expr {$pin + $insertion}]]
}

# Tree size and depth
set buffers 0
set delay_buffers 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match delaybuf_* $name]} { incr delay_buffers } elseif {[string match clkbuf_* $name]} { incr buffers }
}
set deepest 0
foreach iterm [concat $registers $partitions] {
  set depth 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} break
    incr depth
    set input ""
    foreach other [$driver getITerms] {
      if {[$other isInputSignal] && [[$other getMTerm] getName] in {A CLK}} { set input $other }
    }
    set net [expr {$input eq "" ? "NULL" : [$input getNet]}]
  }
  set deepest [expr {max($deepest, $depth)}]
}
puts "clk tree: $buffers clock buffers, $delay_buffers delay buffers, deepest sink $deepest cells from the port"
