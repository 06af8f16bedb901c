# Checks that stop the flow: constraints that match nothing or leave an
# endpoint unconstrained, illegal macros and unconnected supply pins

proc check_constraints {sdc} {
  # Every warning while the SDC is read is a name that matched nothing
  # or an object that the command can't take.
  set ::constraint_warnings {}
  rename ::sta::sta_warn ::sta::sta_warn_reported
  proc ::sta::sta_warn {id message} {
    lappend ::constraint_warnings "STA-$id $message"
    ::sta::sta_warn_reported $id $message
  }
  set failed [catch { read_sdc $sdc } result]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_reported ::sta::sta_warn
  if {$failed} {
    utl::error FLW 930 "$sdc: $result"
  }
  if {[llength $::constraint_warnings]} {
    utl::error FLW 931 "$sdc: [llength $::constraint_warnings] warnings, first: [lindex $::constraint_warnings 0]"
  }

  # Inputs without an input delay are left out here: the resets at the top
  # are bounded by set_max_delay instead. check_setup calls an endpoint that
  # only such a path reaches unconstrained (the partitions' rst_n in shift),
  # so each endpoint that it names must have a finite slack to pass.
  utl::teeStringBegin
  set clean [check_setup -verbose -no_clock -unconstrained_endpoints -multiple_clock -no_output_delay -loops -generated_clocks]
  set report [utl::teeStringEnd]
  if {!$clean} {
    set untimed {}
    set other {}
    set listing 0
    foreach line [split $report \n] {
      if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.} $line]} {
        set listing 1
      } elseif {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
        set object [get_pins -quiet $name]
        if {$object eq ""} { set object [get_ports -quiet $name] }
        set slack [expr {$object eq "" ? "INF" : [get_property $object slack_max]}]
        if {![string is double -strict $slack] || abs($slack) > 1e20} { lappend untimed $name }
      } elseif {[string trim $line] ne ""} {
        set listing 0
        lappend other $line
      }
    }
    if {[llength $other] || [llength $untimed]} {
      utl::error FLW 932 "$sdc: check_setup is not clean ([llength $untimed] endpoints untimed, first other line: [lindex $other 0])"
    }
    utl::info FLW 934 "$sdc: every endpoint that check_setup names is timed by a path delay"
  }
  utl::info FLW 933 "$sdc: read clean, every endpoint constrained"
}

proc boxes_overlap {a b} {
  expr {[$a xMin] < [$b xMax] && [$a xMax] > [$b xMin] && [$a yMin] < [$b yMax] && [$a yMax] > [$b yMin]}
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }

  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      lappend faults "$name is turned to [$inst getOrient]"
    }
    foreach other $macros {
      if {$other eq $inst || [$other getId] < [$inst getId]} continue
      if {[boxes_overlap $box [$other getBBox]]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
    foreach row [$block getRows] {
      if {[boxes_overlap $box [$row getBBox]]} {
        lappend faults "$name lies on row [$row getName]"
        break
      }
    }
  }
  if {[llength $faults]} {
    foreach fault $faults { puts "macro: $fault" }
    utl::error FLW 940 "[llength $faults] illegal macro placements"
  }
  utl::info FLW 941 "[llength $macros] macros placed legally"
}

proc check_supplies {{grid 0}} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] { puts "supply: $fault unconnected" }
    utl::error FLW 950 "[llength $faults] supply pins on no supply net"
  }

  # Once the cells are legal, the grid must reach every one of them
  if {$grid} {
    foreach net {VDD VSS} {
      if {![check_power_grid -net $net]} {
        utl::error FLW 951 "$net does not reach every supply pin"
      }
    }
  }
  utl::info FLW 952 "every supply pin on its net"
}
