# Floorplan and scan check

set level $::env(LEVEL)
set build $::env(BUILD)
source flow/$level/config.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/place_gp.odb"}]
if {![file exists $database]} {
  puts "FAIL database $database is missing"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0
puts "Checking $database against flow/$level/config.tcl"

proc verdict {passed name detail} {
  global failures
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [format %.2f [expr {double($value) / $dbu}]]
}

# Check the utilization of cells, taps and macros at the start and now
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set utilization [expr {($cell_area + $macro_area) / ([$core dx] * double([$core dy]))}]
set property [odb::dbDoubleProperty_find $block start_utilization]
set start [expr {$property eq "NULL" ? 0.0 : [$property getValue]}]
lassign $utilization_window low high
verdict [expr {$start >= $low && $start <= $high}] "starting utilization" \
  [format "%.1f%% of the core after synthesis and scan replacement, window %.0f%% to %.0f%%" \
    [expr {100 * $start}] [expr {100 * $low}] [expr {100 * $high}]]
verdict [expr {$utilization <= $utilization_ceiling}] "utilization" \
  [format "%.1f%% of the core now, ceiling %.0f%%" [expr {100 * $utilization}] [expr {100 * $utilization_ceiling}]]

# Check that the partitions stand in a row along the south edge, in channel order, with narrow channels
set row {}
foreach inst $macros {
  if {[[$inst getMaster] getName] in $partitions} {
    lappend row [list $inst [[$inst getBBox] xMin]]
  }
}
set previous ""
foreach entry [lsort -integer -index 1 $row] {
  set inst [lindex $entry 0]
  set box [$inst getBBox]
  set expected_y [expr {[$core yMin] + round($partition_south_gap * $dbu)}]
  verdict [expr {[$inst getOrient] eq "R0" && [$box yMin] == $expected_y}] "partition [$inst getName]" \
    "[$inst getOrient] at ([um [$box xMin]], [um [$box yMin]]), [um [expr {[$box yMin] - [$core yMin]}]] um above the core's south edge"
  if {$previous ne ""} {
    set gap [expr {[$box xMin] - [[$previous getBBox] xMax]}]
    verdict [expr {[string compare [$previous getName] [$inst getName]] < 0 && $gap > 0 && $gap <= round(30 * $dbu)}] \
      "channel [$previous getName] to [$inst getName]" "[um $gap] um wide, at most 30 um, in channel order"
  }
  set previous $inst
}

# Check each SRAM's orientation, place and halo by its rule
set stack [dict create]
foreach {pattern edge side wanted} $macro_rules {
  set found 0
  foreach inst $macros {
    set master [$inst getMaster]
    if {![string match $pattern [$inst getName]] && ![string match $pattern [$master getName]]} continue
    incr found
    set box [$inst getBBox]
    set orientation [$inst getOrient]
    verdict [expr {$orientation in {R0 MX} && $orientation eq $wanted}] "orientation [$inst getName]" \
      "$orientation, rule $wanted, allowed R0 and MX"

    # Expect it flush with its edge, or stacked behind the macros of earlier rules there
    set depth [expr {[dict exists $stack $edge$side] ? [dict get $stack $edge$side] : 0}]
    dict set stack $edge$side [expr {$depth + ([$box yMax] - [$box yMin]) + round($macro_stack_gap * $dbu)}]
    set at_edge [expr {$edge eq "south" ? [$box yMin] - [$core yMin] == $depth : [$core yMax] - [$box yMax] == $depth}]
    switch $side {
      west { set at_side [expr {[$box xMin] == [$core xMin]}] }
      east { set at_side [expr {[$box xMax] == [$core xMax]}] }
      centre { set at_side [expr {abs([$box xMin] + [$box xMax] - [$core xMin] - [$core xMax]) <= $dbu}] }
      centre_west { set at_side [expr {abs(2 * [$box xMax] + round($macro_centre_gap * $dbu) - [$core xMin] - [$core xMax]) <= 2 * $dbu}] }
      centre_east { set at_side [expr {abs(2 * [$box xMin] - round($macro_centre_gap * $dbu) - [$core xMin] - [$core xMax]) <= 2 * $dbu}] }
    }
    verdict [expr {$at_edge && $at_side}] "place [$inst getName]" \
      "at ([um [$box xMin]], [um [$box yMin]]), rule $edge edge at [um $depth] um, $side side"

    # Find the side that most of its signal pins face
    set low_pins 0
    set high_pins 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pin_y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
      if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
        incr low_pins
      } else {
        incr high_pins
      }
    }
    set pin_side [expr {$low_pins > $high_pins ? "south" : "north"}]
    set facing [expr {$orientation eq "R0" ? "south" : "north"}]
    verdict [expr {$pin_side eq $facing && ($depth > 0 || $pin_side ne $edge)}] "pin side [$inst getName]" \
      "pins face $pin_side, away from the $edge edge or toward the macro stacked before it"

    # Look for cells within the halo
    set pin_halo [expr {round($halo_pin_side * $dbu)}]
    set side_halo [expr {round($halo_other_sides * $dbu)}]
    set x1 [expr {[$box xMin] - $side_halo}]
    set x2 [expr {[$box xMax] + $side_halo}]
    set y1 [expr {[$box yMin] - ($pin_side eq "south" ? $pin_halo : $side_halo)}]
    set y2 [expr {[$box yMax] + ($pin_side eq "north" ? $pin_halo : $side_halo)}]
    set intruders {}
    foreach cell $cells {
      if {![$cell isPlaced]} continue
      set cell_box [$cell getBBox]
      if {[$cell_box xMin] < $x2 && [$cell_box xMax] > $x1 && [$cell_box yMin] < $y2 && [$cell_box yMax] > $y1} {
        lappend intruders [$cell getName]
      }
    }
    verdict [expr {![llength $intruders]}] "halo [$inst getName]" \
      "[llength $intruders] cells within $halo_pin_side um of the pin side or $halo_other_sides um of the others [lrange $intruders 0 4]"
  }
  verdict [expr {$found > 0}] "rule $pattern" "$found macros placed"
}
foreach inst $macros {
  set ruled [expr {[[$inst getMaster] getName] in $partitions}]
  foreach {pattern edge side wanted} $macro_rules {
    if {[string match $pattern [$inst getName]] || [string match $pattern [[$inst getMaster] getName]]} {
      set ruled 1
    }
  }
  if {!$ruled} {
    verdict 0 "macro [$inst getName]" "no rule places it"
  }
}

# Find the loads of a net and the ports that it reaches, through buffers
proc loads {net} {
  set found {}
  set ports {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend found $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
  }
  return [list $found $ports]
}

# Check that each port lies on the edge of its prefix
set die_edges [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set edge ""
  foreach pattern $aligned_pins {
    if {[string match $pattern $name]} {
      set edge south
    }
  }
  foreach {pattern pin_edge part} $pin_rules {
    if {$edge eq "" && [string match $pattern $name]} {
      set edge $pin_edge
    }
  }
  set box [$bterm getBBox]
  set placed [dict create north [expr {[$box yMax] == [$die yMax]}] south [expr {[$box yMin] == [$die yMin]}] \
    west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}]]
  if {$edge eq "" || ![dict get $placed $edge]} {
    dict lappend die_edges misplaced "$name (rule [expr {$edge eq "" ? "none" : $edge}])"
  } else {
    dict lappend die_edges $edge $name
  }
}
set off_line {}
foreach pattern $aligned_pins {
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    set positions {}
    foreach iterm [lindex [loads [$bterm getNet]] 0] {
      if {[[[$iterm getInst] getMaster] getName] in $partitions} {
        lappend positions [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
      }
    }
    set box [$bterm getBBox]
    set mean [expr {[llength $positions] ? [tcl::mathop::+ {*}$positions] / double([llength $positions]) : -1e9}]
    if {abs(([$box xMin] + [$box xMax]) / 2 - $mean) > $dbu} {
      lappend off_line [$bterm getName]
    }
  }
  verdict [expr {![llength $off_line]}] "pins $pattern under the partitions" "[llength $off_line] off their partition pins [lrange $off_line 0 4]"
}
foreach edge {north south west east} {
  if {[dict exists $die_edges $edge]} {
    puts "     [llength [dict get $die_edges $edge]] pins on the $edge edge"
  }
}
set misplaced [expr {[dict exists $die_edges misplaced] ? [dict get $die_edges misplaced] : {}}]
verdict [expr {![llength $misplaced]}] "pin sides" "[llength $misplaced] ports off their edge [lrange $misplaced 0 4]"

# Read a partition's chains: scan input pin, then scan output pin and flop count
proc partition_chains {master} {
  set chains [dict create]
  set file build/flow/$master/reports/scan_order.txt
  if {![file exists $file]} {
    return $chains
  }
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^(\S+) (\S+)$} $line - key value]} continue
    switch $key {
      scan_in {
        set input $value
        set count 0
      }
      flop { incr count }
      scan_out { dict set chains $input [list $value $count] }
    }
  }
  close $handle
  return $chains
}

# Trace each chain from its scan input, through buffers, along the SCD pins and through
# any partition's own chain, to its scan output
set in_chain [dict create]
set chains 0
set planned 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] - chain]} continue
  incr planned
  set net [$bterm getNet]
  set length 0
  set last ""
  set ends 0
  set through {}
  while {$net ne "NULL"} {
    lassign [loads $net] found ports
    set next {}
    set partition_pin ""
    foreach iterm $found {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend next $iterm
      } elseif {[[[$iterm getInst] getMaster] getName] in $partitions} {
        set partition_pin $iterm
      }
    }
    if {"scan_out\[$chain\]" in $ports} {
      set ends 1
      break
    }
    if {$partition_pin ne "" && ![llength $next]} {
      set inst [$partition_pin getInst]
      set own [partition_chains [[$inst getMaster] getName]]
      set pin [[$partition_pin getMTerm] getName]
      if {![dict exists $own $pin]} break
      lassign [dict get $own $pin] out_pin count
      incr length $count
      lappend through "[$inst getName] $count"
      set last "[$inst getName]/$out_pin"
      set net [[$inst findITerm $out_pin] getNet]
      continue
    }
    if {[llength $next] != 1} break
    set flop [[lindex $next 0] getInst]
    if {[dict exists $in_chain [$flop getName]]} {
      verdict 0 "chain $chain" "loops back at [$flop getName]"
      break
    }
    dict set in_chain [$flop getName] $chain
    incr length
    set last [$flop getName]
    set net [[$flop findITerm Q] getNet]
  }
  set stage_end 0
  foreach pattern $scan_no_end {
    if {[string match $pattern $last]} {
      set stage_end 1
    }
  }
  if {$length} {
    incr chains
  }
  verdict [expr {$length > 0 && $length <= $scan_max_length && $ends && !$stage_end}] "chain $chain" \
    "$length flops[expr {[llength $through] ? ", through [join $through {, }]" : ""}], limit $scan_max_length, [expr {$ends ? "ends at scan_out\[$chain\]" : "does not reach scan_out\[$chain\]"}], last $last"
}
set scan_flops 0
foreach cell $cells {
  if {[[$cell getMaster] findMTerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
verdict [expr {$chains == $planned}] "chain count" "$chains stitched, $planned planned"
verdict [expr {[dict size $in_chain] == $scan_flops}] "chain coverage" "[dict size $in_chain] of $scan_flops scan flops in a chain"

# Check that the layer settings match the locked limit, and that no shape lies above it
set handle [open signoff/$top.limits.toml]
set limits [read $handle]
close $handle
regexp {top_layer = "([^"]+)"} $limits - limit_layer
regexp {top_supply_layer = "([^"]+)"} $limits - limit_supply_layer
verdict [expr {$max_routing_layer eq $limit_layer}] "signal layers" "$min_routing_layer to $max_routing_layer, limit $limit_layer"
set tech [ord::get_db_tech]
set highest [[$tech findLayer $limit_layer] getRoutingLevel]
set supply_highest [[$tech findLayer $limit_supply_layer] getRoutingLevel]
set high_shapes 0
foreach bterm [$block getBTerms] {
  set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_highest : $highest}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit} {
        incr high_shapes
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $supply_highest} {
          incr high_shapes
        }
      }
    }
  }
}
verdict [expr {!$high_shapes}] "layer limits" "$high_shapes pin or grid shapes above $limit_layer (signals) or $limit_supply_layer (supply)"
if {$grid_pin_layer ne ""} {
  set supply_pins 0
  foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $grid_pin_layer} {
          incr supply_pins
        }
      }
    }
  }
  verdict [expr {$supply_pins > 0}] "supply pins" "$supply_pins VDD and VSS pin shapes on $grid_pin_layer"
}

if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures failures"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
