# Static IR drop and grid current density at 1.25 times peak power, run by scripts/ir_em.py

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

set failures {}
set level [setting IR_EM_LEVEL]
set database [setting IR_EM_DATABASE]
set out [setting IR_EM_OUT]
file mkdir $out

# Targets
# A level's drop adds to the drop of the level above it, so the 2% of 1.2 V
# is shared out. The split is the one in the sign-off limits, 0.6% for the
# partition and 1.0% for the top at the workload's power, which is 0.75% and
# 1.25% at 1.25 times that power since static drop is linear in current.
set supply 1.2
set scale [setting IR_EM_SCALE 1.25]
set total_limit_pct 2.0
set share_pct [dict create rxfe_antenna 0.75 rxfe_top 1.25]
set em_fraction 0.70
set rails [dict create VDD $supply VSS 0.0]
if {![dict exists $share_pct $level]} {
  puts "FAIL unknown level '$level'"
  exit 1
}
set level_limit_pct [dict get $share_pct $level]

# Current limits
# From the SG13G2 Process Specification, section 2.15 (Maximum Current
# Densities, 11 years at 105 C). A wire up to the narrow width has a fixed
# limit in mA and a wider one a limit in mA per um of width. A via's limit is
# in mA per cut. The technology LEF's DCCURRENTDENSITY is not used, because
# its cut layers carry these per-cut figures in a field that LEF reads as mA
# per um2 of cut, and it has no narrow-wire limits.
set wire_limits [dict create \
  Metal1    {minimum 0.16 narrow 0.36 narrow_ma 0.36 ma_per_um 1.0} \
  Metal2    {minimum 0.20 narrow 0.30 narrow_ma 0.6 ma_per_um 2.0} \
  Metal3    {minimum 0.20 narrow 0.30 narrow_ma 0.6 ma_per_um 2.0} \
  Metal4    {minimum 0.20 narrow 0.30 narrow_ma 0.6 ma_per_um 2.0} \
  Metal5    {minimum 0.20 narrow 0.30 narrow_ma 0.6 ma_per_um 2.0} \
  TopMetal1 {minimum 0.0 narrow 0.0 narrow_ma 0.0 ma_per_um 15.0} \
  TopMetal2 {minimum 0.0 narrow 0.0 narrow_ma 0.0 ma_per_um 16.0}]
set cut_limits [dict create Cont 0.3 Via1 0.4 Via2 0.4 Via3 0.4 Via4 0.4 TopVia1 1.4 TopVia2 10.0]

proc wire_limit {layer_name width} {
  set limit [dict get $::wire_limits $layer_name]
  if {$width <= [dict get $limit narrow]} { return [dict get $limit narrow_ma] }
  return [expr {[dict get $limit ma_per_um] * $width}]
}

# Technology LEF
# Resistance by layer, which the solver's via resistances are divided into
# to count a via's cuts.
set tech_lef [setting IR_EM_TECH_LEF]
set lef_layers [dict create]
set block_name ""
set stream [open $tech_lef]
while {[gets $stream line] >= 0} {
  set line [string trim [regsub {#.*$} $line ""]]
  if {$line eq ""} { continue }
  set words [regexp -all -inline {\S+} $line]
  set keyword [lindex $words 0]
  if {$block_name eq ""} {
    if {$keyword in {LAYER VIA VIARULE SITE MACRO NONDEFAULTRULE} && [string first ";" $line] < 0} {
      set block_kind $keyword
      set block_name [lindex $words 1]
    } elseif {$keyword in {UNITS PROPERTYDEFINITIONS}} {
      set block_kind $keyword
      set block_name $keyword
    }
    continue
  }
  if {$keyword eq "END" && [lindex $words 1] eq $block_name} {
    set block_name ""
    continue
  }
  if {$block_kind ne "LAYER" || $keyword ne "RESISTANCE"} { continue }
  if {[lindex $words 1] eq "RPERSQ"} {
    dict set lef_layers $block_name resistance [lindex $words 2]
  } else {
    dict set lef_layers $block_name resistance [string trimright [lindex $words 1] ";"]
  }
}
close $stream

# Libraries and design
foreach liberty [setting IR_EM_LIBERTY] { read_liberty $liberty }
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# The flow's set_layer_rc writes its own wire and via resistances into the
# database (Metal1 at 1.37 ohm per square and Via1 at 2 ohm on this kit), so
# every layer gets the technology LEF's value back before the grid is solved.
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {[$layer getType] ni {ROUTING CUT}} { continue }
  if {![dict exists $lef_layers $name resistance]} {
    fail "tech LEF: no resistance for $name"
    continue
  }
  $layer setResistance [dict get $lef_layers $name resistance]
}

set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { incr unplaced }
}
if {$unplaced > 0} {
  fail "$unplaced instances are not placed"
}

# Power
# Each instance's power on the workload, from the sign-off command's power
# run. The partitions at the top draw the power of their own level's run.
set sdc [setting IR_EM_SDC]
if {$sdc ne ""} { read_sdc $sdc }
set spef [setting IR_EM_SPEF]
if {$spef ne ""} { read_spef $spef }
set scene [sta::cmd_scene]

set partition_power 0.0
set partition_result [dict create]
set partition_summary [setting IR_EM_PARTITION_SUMMARY]
if {$partition_summary ne ""} {
  if {[catch {
    set stream [open $partition_summary]
    set partition_result [join [split [read $stream] \n]]
    close $stream
    set partition_power [dict get $partition_result power_w]
  }]} {
    fail "partition result $partition_summary can't be read"
    set partition_result [dict create]
  }
}

set power_file [setting IR_EM_POWER_FILE]
set power_source [setting IR_EM_POWER_SOURCE]
set instance_power [dict create]
set listed_power 0.0
if {$power_file eq ""} {
  fail "no workload power"
} else {
  set stream [open $power_file]
  while {[gets $stream line] >= 0} {
    lassign $line name watts
    dict set instance_power $name $watts
    set listed_power [expr {$listed_power + $watts}]
  }
  close $stream
}

# The solver adds the power given here to its own OpenSTA power of each
# instance, so each instance gets the difference to its target.
set total_power 0.0
set own_power 0.0
set macro_count 0
set matched_power 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set solver_power [lindex [sta::instance_power [sta::find_instance $name] $scene] 3]
  set listed_name [string map {\\ {}} $name]
  if {[dict exists $instance_power $listed_name]} {
    set watts [dict get $instance_power $listed_name]
    set matched_power [expr {$matched_power + $watts}]
  } else {
    set watts 0.0
  }
  set own_power [expr {$own_power + $watts}]
  if {[$master isBlock] && [$master getName] eq "rxfe_antenna"} {
    set watts [expr {$watts + $partition_power}]
    incr macro_count
  }
  set total_power [expr {$total_power + $watts}]
  set_pdnsim_inst_power -inst $name -power [expr {$watts * $scale - $solver_power}]
}
if {$power_file ne "" && abs($listed_power - $matched_power) > 0.01 * $listed_power} {
  fail [format "power list: %.3f of %.3f mW names no instance of the database" \
    [expr {($listed_power - $matched_power) * 1e3}] [expr {$listed_power * 1e3}]]
}
if {$partition_summary ne "" && $macro_count == 0} {
  fail "no partition instance found to take the partition's power"
}
if {$total_power <= 0.0} {
  fail "total power is zero"
}

# Planted fault
# A bad input for the via limits, made in memory and never written back. The
# Metal1 VDD rail with the most load loses all its Via1 arrays but the one
# nearest the middle of its load, which keeps a single cut. One cut fails
# above 0.28 mA, which no single via stack of this grid carries, but a whole
# rail can.
set fault [setting IR_EM_BREAK]
set fault_text ""
if {$fault ni {"" single_cut_via}} {
  fail "unknown fault '$fault'"
}
if {$fault eq "single_cut_via"} {
  set vdd [$block findNet VDD]

  # Rails by their centre line
  set rails_at [dict create]
  foreach swire [$vdd getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "Metal1"} {
        dict lappend rails_at [expr {[$box yMin] + [$box yMax]}] $box
      }
    }
  }

  # Load of each rail at its cells' supply pins
  set rail_load [dict create]
  set rail_points [dict create]
  foreach iterm [$vdd getITerms] {
    set name [string map {\\ {}} [[$iterm getInst] getName]]
    if {![dict exists $instance_power $name]} { continue }
    set watts [dict get $instance_power $name]
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      set key [expr {[$rect yMin] + [$rect yMax]}]
      if {[$layer getName] ne "Metal1" || ![dict exists $rails_at $key]} { continue }
      set x [expr {([$rect xMin] + [$rect xMax]) / 2}]
      foreach box [dict get $rails_at $key] {
        if {$x < [$box xMin] || $x > [$box xMax]} { continue }
        if {![dict exists $rail_load $box]} { dict set rail_load $box 0.0 }
        dict set rail_load $box [expr {[dict get $rail_load $box] + $watts}]
        dict lappend rail_points $box [list $x $watts]
      }
      break
    }
  }
  set rail ""
  dict for {box load} $rail_load {
    if {$rail eq "" || $load > [dict get $rail_load $rail]} { set rail $box }
  }

  # A single-cut Via1 of the technology
  set single_cut ""
  foreach via [$tech getVias] {
    if {[[$via getBottomLayer] getName] ne "Metal1" || [[$via getTopLayer] getName] ne "Metal2"} { continue }
    set cuts 0
    foreach shape [$via getBoxes] {
      if {[[$shape getTechLayer] getType] eq "CUT"} { incr cuts }
    }
    if {$cuts == 1} {
      set single_cut $via
      break
    }
  }

  # Via1 arrays on the rail
  set arrays {}
  if {$rail ne ""} {
    foreach swire [$vdd getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} { continue }
        set via [$box getBlockVia]
        if {$via eq "NULL"} { set via [$box getTechVia] }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[[$via getBottomLayer] getName] eq "Metal1" && $x >= [$rail xMin] && $x <= [$rail xMax] &&
            $y >= [$rail yMin] && $y <= [$rail yMax]} {
          lappend arrays [list $x $y $box]
        }
      }
    }
  }

  if {[llength $arrays] == 0 || $single_cut eq ""} {
    fail "the fault single_cut_via can't be planted"
  } else {
    # Array nearest the middle of the rail's load
    set half [expr {[dict get $rail_load $rail] / 2}]
    set sum 0.0
    foreach point [lsort -integer -index 0 [dict get $rail_points $rail]] {
      lassign $point middle watts
      set sum [expr {$sum + $watts}]
      if {$sum >= $half} { break }
    }
    set kept [lindex $arrays 0]
    foreach array $arrays {
      if {abs([lindex $array 0] - $middle) < abs([lindex $kept 0] - $middle)} { set kept $array }
    }

    lassign $kept x y box
    set swire [$box getSWire]
    set shape_type [$box getWireShapeType]
    foreach array $arrays { odb::dbSBox_destroy [lindex $array 2] }
    odb::dbSBox_create $swire $single_cut $x $y $shape_type
    set fault_text [format "the VDD rail at y = %.2f um (%.3f mA) keeps one Via1 cut at (%.2f, %.2f) um of %d Via1 arrays" \
      [expr {$y / double($dbu)}] [expr {[dict get $rail_load $rail] * $scale / $supply * 1e3}] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $arrays]]
  }
}

# Grid shapes
# The net's own wires, and at the top the partitions' TopMetal1 supply pins,
# which are the partitions' straps, are binned so that every wire piece of
# the solution can be found on them. The other pieces lie in the pins of the
# cells and SRAMs. The cuts of every via are counted by layer, to be held
# against the solver's network.
set bin_size [expr {50 * $dbu}]
set box_count 0
proc add_grid_box {net_name layer_name x1 y1 x2 y2} {
  global grid_box grid_bin bin_size box_count
  set grid_box($box_count) [list $x1 $y1 $x2 $y2]
  for {set bx [expr {$x1 / $bin_size}]} {$bx <= $x2 / $bin_size} {incr bx} {
    for {set by [expr {$y1 / $bin_size}]} {$by <= $y2 / $bin_size} {incr by} {
      lappend grid_bin($net_name,$layer_name,$bx,$by) $box_count
    }
  }
  incr box_count
}

proc grid_boxes_at {net_name layer_name x y} {
  global grid_box grid_bin bin_size
  set key $net_name,$layer_name,[expr {$x / $bin_size}],[expr {$y / $bin_size}]
  set found {}
  if {![info exists grid_bin($key)]} { return $found }
  foreach id $grid_bin($key) {
    lassign $grid_box($id) x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { lappend found $grid_box($id) }
  }
  return $found
}

set database_cuts [dict create]
foreach net_name [dict keys $rails] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no supply net $net_name"
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        add_grid_box $net_name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} { set via [$box getTechVia] }
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {[$layer getType] eq "CUT"} {
          dict incr database_cuts "$net_name [$layer getName]"
        }
      }
    }
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] || [$master getName] ne "rxfe_antenna"} { continue }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      add_grid_box $net_name [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }
  }
}

# Sources
# A partition is fed over its TopMetal1 supply pins, where the top's TopMetal2
# straps reach it. The top is fed at the chip's taps only, so its pins, which
# pdngen puts on every TopMetal2 strap, are replaced by one pin a tap. A tap
# pin covers 20 um of its strap, because the solver puts its nodes on
# TopMetal2 about every 10 um and takes a pin with no node in it as no source.
set source_text {}
set tap_boxes {}
if {$level eq "rxfe_top"} {
  set taps [setting IR_EM_TAPS]
  set source_origin "the chip's taps, as the sign-off configuration gives them"
  if {$taps eq ""} {
    fail "the sign-off configuration gives no power sources"
  }

  foreach net_name [dict keys $rails] {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$net eq "NULL" || $bterm eq "NULL"} {
      fail "no supply port $net_name"
      continue
    }
    foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
    set count 0
    foreach tap $taps {
      lassign $tap tap_net layer_name x_um y_um
      if {$tap_net ne $net_name} { continue }
      set x [expr {round($x_um * $dbu)}]
      set y [expr {round($y_um * $dbu)}]

      # Strap under the point
      set strap ""
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} { continue }
          if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            set strap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
      if {$strap eq ""} {
        fail "tap of $net_name at ($x_um, $y_um) um is on no $layer_name wire of the net"
        continue
      }

      # Tap: 20 um of the strap around the point
      lassign $strap x1 y1 x2 y2
      set reach [expr {10 * $dbu}]
      if {$x2 - $x1 >= $y2 - $y1} {
        set tap_box [list [expr {max($x1, $x - $reach)}] $y1 [expr {min($x2, $x + $reach)}] $y2]
      } else {
        set tap_box [list $x1 [expr {max($y1, $y - $reach)}] $x2 [expr {min($y2, $y + $reach)}]]
      }
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin [$tech findLayer $layer_name] {*}$tap_box
      $pin setPlacementStatus FIRM
      lappend tap_boxes [list $net_name $layer_name {*}$tap_box]
      lappend source_text [format "%s on %s at (%.1f, %.1f) um" $net_name $layer_name $x_um $y_um]
      incr count
    }
    if {$count == 0} {
      fail "$net_name has no tap"
    }
  }
} else {
  set source_origin "the partition's TopMetal1 supply pins"
  foreach net_name [dict keys $rails] {
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
      fail "no supply port $net_name"
      continue
    }
    set layers {}
    set count 0
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
        incr count
      }
    }
    set layers [lsort -unique $layers]
    if {$count == 0 || $layers ne {TopMetal1}} {
      fail "$net_name pins are on '$layers', not TopMetal1 alone"
    }
    lappend source_text "$net_name on $count TopMetal1 pin shapes"
  }
}

# Grid solution
# For each rail, the drop at every instance pin, the current in every wire
# and via, and the resistive network. The solver gives a via of n cuts the
# resistance of one cut over n, which is how the cuts of each via are found
# again.
proc node_key {name} {
  if {![regexp {^[A-Za-z]*Node_(.+)_(-?\d+)_(-?\d+)$} $name -> layer x y]} { return "" }
  return "$layer $x $y"
}

proc cut_between {layer_name0 layer_name1} {
  set lower [$::tech findLayer $layer_name0]
  set upper [$::tech findLayer $layer_name1]
  if {$lower eq "NULL" || $upper eq "NULL"} { return "" }
  if {[$lower getRoutingLevel] > [$upper getRoutingLevel]} {
    lassign [list $upper $lower] lower upper
  }
  set cut [$lower getUpperLayer]
  if {$cut eq "NULL" || [$cut getUpperLayer] ne $upper} { return "" }
  return [$cut getName]
}

set worst_drop [dict create]
set em [dict create]
set pin_pieces 0
set pin_current 0.0
foreach net_name [dict keys $rails] {
  set volts [dict get $rails $net_name]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no supply net $net_name"
    continue
  }
  set voltage_file $out/$net_name.voltage.csv
  set em_file $out/$net_name.current.csv
  set spice_file $out/$net_name.sp
  file delete -force $voltage_file $em_file $spice_file
  set_pdnsim_net_voltage -net $net_name -voltage $volts
  if {[catch {
    analyze_power_grid -net $net_name -source_type FULL -enable_em -em_outfile $em_file \
      -voltage_file $voltage_file -error_file $out/$net_name.errors.txt
    write_pg_spice -net $net_name -source_type FULL $spice_file
  } message]} {
    fail "$net_name: the grid can't be solved ($message)"
    continue
  }

  # Worst drop over the instance pins
  set worst 0.0
  set where ""
  set rows 0
  set stream [open $voltage_file]
  gets $stream header
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      fail "$voltage_file: unreadable line '$line'"
      break
    }
    lassign $fields inst_name term_name - x y voltage
    set drop [expr {abs($voltage - $volts)}]
    if {$drop >= $worst} {
      set worst $drop
      set where "$inst_name/$term_name ($x, $y)"
    }
    incr rows
  }
  close $stream
  if {$rows == 0} {
    fail "$voltage_file holds no instance pin"
  }
  dict set worst_drop $net_name [list $worst $where]

  # Vias of the network, and the source nodes under each tap
  set via_cuts [dict create]
  set network_cuts [dict create]
  set source_nodes {}
  set sink_current 0.0
  set stream [open $spice_file]
  while {[gets $stream line] >= 0} {
    switch -glob -- $line {
      R* {
        lassign $line - node0 node1 value
        if {[string match ITermNode* $node0] || [string match ITermNode* $node1]} { continue }
        set key0 [node_key $node0]
        set key1 [node_key $node1]
        if {$key0 eq "" || $key1 eq "" || ![regexp {^R=(.+)$} $value -> ohm]} {
          fail "$spice_file: unreadable line '$line'"
          break
        }
        if {[lindex $key0 0] eq [lindex $key1 0]} { continue }
        set cut_name [cut_between [lindex $key0 0] [lindex $key1 0]]
        if {$cut_name eq ""} {
          fail "$spice_file: a via across more than one cut layer in '$line'"
          break
        }
        set cuts [expr {[dict get $lef_layers $cut_name resistance] / $ohm}]
        if {abs($cuts - round($cuts)) > 0.01 * $cuts} {
          fail "$spice_file: via of $ohm ohm on $cut_name is no whole number of cuts"
          break
        }
        set cuts [expr {round($cuts)}]
        dict set via_cuts "$key0 $key1" [list $cut_name $cuts]
        dict incr network_cuts $cut_name $cuts
      }
      I* {
        set sink_current [expr {$sink_current + [lindex $line 4]}]
      }
      V* {
        set key [node_key [lindex $line 1]]
        if {$key eq ""} {
          fail "$spice_file: unreadable line '$line'"
          break
        }
        lappend source_nodes $key
      }
    }
  }
  close $stream
  if {[llength $source_nodes] == 0} {
    fail "$net_name: the solver found no source node"
  }
  set drawn [expr {$sink_current * $supply}]
  if {abs($drawn - $total_power * $scale) > 0.005 * $total_power * $scale} {
    fail [format "%s: the solver draws %.2f mW, not the %.2f mW given" $net_name \
      [expr {$drawn * 1e3}] [expr {$total_power * $scale * 1e3}]]
  }
  foreach tap $tap_boxes {
    lassign $tap tap_net layer_name x1 y1 x2 y2
    if {$tap_net ne $net_name} { continue }
    set count 0
    foreach key $source_nodes {
      lassign $key node_layer x y
      if {$node_layer eq $layer_name && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { incr count }
    }
    if {$count == 0} {
      fail [format "%s: no source node in the tap at (%.1f, %.1f) um" $net_name \
        [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {($y1 + $y2) / 2.0 / $dbu}]]
    }
  }
  lappend source_text "$net_name solved with [llength $source_nodes] source nodes"

  # Cuts of the network against the database
  set cut_names [dict keys $network_cuts]
  dict for {key count} $database_cuts {
    if {[lindex $key 0] eq $net_name} { lappend cut_names [lindex $key 1] }
  }
  foreach cut_name [lsort -unique $cut_names] {
    set in_network [expr {[dict exists $network_cuts $cut_name] ? [dict get $network_cuts $cut_name] : 0}]
    set in_database [expr {[dict exists $database_cuts "$net_name $cut_name"] ? \
      [dict get $database_cuts "$net_name $cut_name"] : 0}]
    if {$in_network != $in_database} {
      fail "$net_name: the solver's network has $in_network $cut_name cuts, the database $in_database"
    }
  }

  # Current of each grid wire and via against its limit. A wire's width is
  # the drawn width of the grid shape under it.
  set stream [open $em_file]
  gets $stream header
  set segments 0
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    lassign $fields layer0 x0 y0 layer1 x1 y1 amps
    if {[llength $fields] != 7 || ![string is double -strict $amps]} {
      fail "$em_file: unreadable line '$line'"
      break
    }
    set milliamps [expr {abs($amps) * 1e3}]
    set dbu_x0 [expr {round($x0 * $dbu)}]
    set dbu_y0 [expr {round($y0 * $dbu)}]
    set dbu_x1 [expr {round($x1 * $dbu)}]
    set dbu_y1 [expr {round($y1 * $dbu)}]
    if {$layer0 eq $layer1} {
      set layer_name $layer0
      set boxes [concat [grid_boxes_at $net_name $layer_name $dbu_x0 $dbu_y0] \
        [grid_boxes_at $net_name $layer_name $dbu_x1 $dbu_y1]]
      if {[llength [grid_boxes_at $net_name $layer_name $dbu_x0 $dbu_y0]] == 0 ||
          [llength [grid_boxes_at $net_name $layer_name $dbu_x1 $dbu_y1]] == 0} {
        incr pin_pieces
        set pin_current [expr {max($pin_current, $milliamps)}]
        continue
      }
      set width ""
      foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {$dbu_y0 == $dbu_y1} {
          set across [expr {$by2 - $by1}]
        } elseif {$dbu_x0 == $dbu_x1} {
          set across [expr {$bx2 - $bx1}]
        } else {
          set across [expr {min($bx2 - $bx1, $by2 - $by1)}]
        }
        if {$width eq "" || $across < $width} { set width $across }
      }
      set width [expr {double($width) / $dbu}]
      if {![dict exists $wire_limits $layer_name]} {
        fail "no current limit for $layer_name"
        break
      }
      if {$width < [dict get $wire_limits $layer_name minimum]} {
        fail [format "%s: a %.3f um wire at (%.2f, %.2f) is narrower than the limits cover" \
          $layer_name $width $x0 $y0]
        break
      }
      set limit [wire_limit $layer_name $width]
      set detail [format "%.2f um wide" $width]
    } else {
      set key0 "$layer0 $dbu_x0 $dbu_y0"
      set key1 "$layer1 $dbu_x1 $dbu_y1"
      if {[dict exists $via_cuts "$key0 $key1"]} {
        lassign [dict get $via_cuts "$key0 $key1"] layer_name cuts
      } elseif {[dict exists $via_cuts "$key1 $key0"]} {
        lassign [dict get $via_cuts "$key1 $key0"] layer_name cuts
      } else {
        fail "$em_file: no via in the network for '$line'"
        break
      }
      if {![dict exists $cut_limits $layer_name]} {
        fail "no current limit for $layer_name"
        break
      }
      set limit [expr {$cuts * [dict get $cut_limits $layer_name]}]
      set detail [expr {$cuts == 1 ? "1 cut" : "$cuts cuts"}]
    }
    set ratio [expr {$milliamps / ($em_fraction * $limit)}]
    if {![dict exists $em $layer_name] || $ratio > [lindex [dict get $em $layer_name] 0]} {
      set place [format "(%.2f, %.2f)" [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
      dict set em $layer_name [list $ratio $milliamps [expr {$em_fraction * $limit}] $net_name $place $detail]
    }
    incr segments
  }
  close $stream
  if {$segments == 0} {
    fail "$em_file holds no grid wire or via"
  }
}

# Outline for the drop map
set stream [open $out/outline.txt w]
set die [$block getDieArea]
puts $stream [list die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} { continue }
  set box [$inst getBBox]
  puts $stream [list macro [$inst getName] [$master getName] [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $stream

# Report
set report [open $out/report.txt w]
proc say {text} {
  puts $text
  puts $::report $text
}

say "IR drop and current density of $level ([file tail $database]) at $scale times peak power"
say ""
say "Database: $database"
say "  sha256 [setting IR_EM_DATABASE_SHA256 unknown], written [clock format [file mtime $database] -format {%Y-%m-%d %H:%M:%S} -gmt 1] UTC"
if {$fault_text ne ""} {
  say "Planted fault, in memory only: $fault_text"
}
say [format "Power: %.2f mW from %s" [expr {$own_power * 1e3}] $power_source]
if {$macro_count > 0} {
  say [format "  and %d partitions of %.2f mW each from %s" $macro_count [expr {$partition_power * 1e3}] \
    [dict get $partition_result power_source]]
  say "  (partition result [dict get $partition_result verdict] on [dict get $partition_result database])"
}
say [format "  in all %.2f mW, so %.2f mW at %s times" [expr {$total_power * 1e3}] \
  [expr {$total_power * $scale * 1e3}] $scale]
say "Sources: $source_origin"
foreach line $source_text { say "  $line" }
say [format "Drop limit: %.1f%% of %.2f V (%.1f mV) a rail over both levels, %.2f%% for the partition and %.2f%% for the top" \
  $total_limit_pct $supply [expr {$total_limit_pct / 100 * $supply * 1e3}] \
  [dict get $share_pct rxfe_antenna] [dict get $share_pct rxfe_top]]
say [format "Current limit: %.0f%% of the SG13G2 Process Specification's maximum current (section 2.15)," \
  [expr {$em_fraction * 100}]]
say "  in mA for narrow wires, mA per um for wider ones and mA per cut for vias"
say ""

say [format "%-6s %10s %8s %10s  %-7s %s" Rail "Drop (mV)" "(%)" "Limit (%)" Result "Worst pin"]
set summary [dict create level $level database $database database_sha256 [setting IR_EM_DATABASE_SHA256] \
  scale $scale power_w $total_power power_source $power_source fault $fault]
foreach net_name [dict keys $rails] {
  if {![dict exists $worst_drop $net_name]} {
    say [format "%-6s %10s %8s %10.2f  %-7s" $net_name - - $level_limit_pct FAIL]
    continue
  }
  lassign [dict get $worst_drop $net_name] drop where
  set drop_pct [expr {$drop / $supply * 100}]
  set result [expr {$drop_pct <= $level_limit_pct ? "PASS" : "FAIL"}]
  if {$result eq "FAIL"} { lappend failures "$net_name drop" }
  say [format "%-6s %10.3f %8.3f %10.2f  %-7s %s" $net_name [expr {$drop * 1e3}] $drop_pct $level_limit_pct $result $where]
  dict set summary drop_pct_$net_name $drop_pct
}
say ""

if {$partition_summary ne "" && [dict size $partition_result] > 0} {
  if {[dict get $partition_result scale] != $scale} {
    fail "partition result is at [dict get $partition_result scale] times peak power, not $scale"
  }
  say [format "%-6s %14s %8s %8s %10s  %s" Rail "Partition (%)" "Top (%)" "Sum (%)" "Limit (%)" Result]
  foreach net_name [dict keys $rails] {
    if {![dict exists $partition_result drop_pct_$net_name] || ![dict exists $summary drop_pct_$net_name]} {
      fail "$net_name: no drop at one of the levels"
      continue
    }
    set partition_pct [dict get $partition_result drop_pct_$net_name]
    set top_pct [dict get $summary drop_pct_$net_name]
    set sum_pct [expr {$partition_pct + $top_pct}]
    set result [expr {$sum_pct <= $total_limit_pct ? "PASS" : "FAIL"}]
    if {$result eq "FAIL"} { lappend failures "$net_name drop over both levels" }
    say [format "%-6s %14.3f %8.3f %8.3f %10.2f  %s" $net_name $partition_pct $top_pct $sum_pct $total_limit_pct $result]
  }
  say ""
}

say [format "%-10s %-5s %12s %14s %7s  %-7s %s" Layer Rail "Current (mA)" "70% limit (mA)" Ratio Result \
  "Worst item"]
foreach layer [$tech getLayers] {
  set layer_name [$layer getName]
  if {![dict exists $em $layer_name]} { continue }
  lassign [dict get $em $layer_name] ratio milliamps limit net_name place detail
  set result [expr {$ratio <= 1.0 ? "PASS" : "FAIL"}]
  if {$result eq "FAIL"} { lappend failures "$layer_name current" }
  say [format "%-10s %-5s %12.4f %14.4f %6.1f%%  %-7s %s, %s" $layer_name $net_name $milliamps $limit \
    [expr {$ratio * 100}] $result $place $detail]
  dict set summary current_pct_$layer_name [expr {$ratio * 100}]
}
say ""

if {$level eq "rxfe_antenna"} {
  say "Note: the TopMetal1 pins are the sources here, so their current is judged at the top."
}
say [format "Note: %d wire pieces lie in cell and SRAM pins and are not judged (at most %.4f mA)." \
  $pin_pieces $pin_current]
say ""

if {[llength $failures] == 0} {
  set verdict PASS
  say "IR EM PASS $level"
} else {
  set verdict FAIL
  say "IR EM FAIL $level: [join $failures {; }]"
}
close $report
dict set summary verdict $verdict
set stream [open $out/summary.txt w]
dict for {key value} $summary { puts $stream [list $key $value] }
close $stream
exit [expr {$verdict eq "PASS" ? 0 : 1}]
