# Closure ECO on the mended database
#
# Two fixes that the earlier stages leave, made with the other cells locked, then
# only the touched nets routed again:
# - an antenna diode beside each gate whose ratio, as the router reads it, is within
#   the antenna margin of the limit at a metal step that no diffusion guards, and
#   that has no diode beside it. The earlier stages call the repair, with its
#   margin, only for a violation without it, so a net that detailed routing brought
#   just under the limit keeps no margin; and the repair itself leaves such a net.
#   On a net that a partition output drives, the router credits the partition pin's
#   diffusion from the abstract at the pin's layer, while the layout joins the
#   partition's driver inside the partition, at a step that the abstract does not
#   give: there the steps up to and including the first credited one count.
# - a delay cell in front of each hold endpoint under the closure margin on the
#   extracted wires. The ECO stage's hold repair estimates the wires of the nets that
#   it changes, and can stop above its margin while the extracted wires are under it.

# Extract the mended wires in a session of their own, since extraction drops the
# router's patches from the database that it reads
set extract $::env(BUILD)/closure_extract.tcl
set handle [open $extract w]
puts $handle "source flow/open.tcl\nopen_database mend.odb\nwrite_corner_parasitics \$build/mend"
close $handle
exec openroad -no_init -threads [ord::thread_count] -exit $extract >@ stdout 2>@ stderr

source flow/open.tcl
open_database mend.odb
set ::clock_tree_built 1
load_constraints
set_dont_use $dont_use_cells
read_corner_parasitics $build/mend
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc report_slack {label} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  set figures [list [expr {1e9 * [sta::worst_slack_scene $slow max]}] [expr {1e9 * [sta::worst_slack_scene $slow min]}] \
    [expr {1e9 * [sta::worst_slack_scene $fast min]}]]
  puts [format "Closure: $label: setup at slow WNS %.3f ns; hold at slow WNS %.3f ns, at fast WNS %.3f ns" {*}$figures]
  return $figures
}
set figures_before [report_slack "mended, extracted"]

# Note each cell's master, place and status, to lock them and to find what moves
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental

# Read the router's cumulative ratio at each metal step of every gate pin on a net,
# with the ratio that it requires there (above the plain limit where it credits
# diffusion), as a dict from pin name to a list of {ratio required}
proc antenna_readings {net} {
  with_output_to_variable text [list check_antennas -verbose -net [$net getName]]
  set readings [dict create]
  set pin ""
  set layer ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*Pin:\s+(\S+)} $line - pin]} {
      dict set readings $pin {}
      continue
    }
    if {[regexp {^\s*Layer:\s+(\S+)} $line - layer]} continue
    if {[regexp {^\s*Cumulative area ratio:\s+([-0-9.]+)} $line - ratio]} continue
    if {[regexp {^\s*Required ratio:\s+([-0-9.]+) \(Cumulative area\)} $line - required]} {
      if {$pin eq "" || ![regexp {^(Metal|TopMetal)} $layer]} continue
      dict lappend readings $pin [list $ratio $required]
    }
  }
  return $readings
}

# The ratio that a gate pin's reading leaves unguarded: on a net that a partition
# output drives, the largest up to and including the first step that the router
# credits with diffusion, since that diffusion is the partition pin's; on any other
# net, the largest at a step that it credits with none
proc unguarded_ratio {steps from_partition} {
  global antenna_limit
  set worst 0.0
  foreach step $steps {
    lassign $step ratio required
    if {$required <= $antenna_limit || $from_partition} {
      set worst [expr {max($worst, $ratio)}]
    }
    if {$required > $antenna_limit && $from_partition} {
      break
    }
  }
  return $worst
}

# Diodes beside each gate whose unguarded ratio is within the margin of the limit and
# that has no diode within reach, on the spot of the gate's cell; legalization puts
# each on the nearest free site
set diode_master [[ord::get_db] findMaster $antenna_diode]
set threshold [expr {$antenna_limit * (1 - $antenna_margin / 100.0)}]
set new_diodes {}
set read_nets 0
set found_pins 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
  set from_partition 0
  set diodes {}
  set gates {}
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    set master [$cell getMaster]
    if {[$iterm isOutputSignal] && [$master getName] in $partitions} {
      set from_partition 1
    } elseif {[$master getName] eq $antenna_diode} {
      lappend diodes [$cell getLocation]
    } elseif {[$iterm isInputSignal] && ![$master isBlock]} {
      lappend gates $iterm
    }
  }
  if {![llength $gates]} continue
  set readings [antenna_readings $net]
  incr read_nets
  foreach iterm $gates {
    set cell [$iterm getInst]
    set name [$cell getName]/[[$iterm getMTerm] getName]
    if {![dict exists $readings $name]} {
      error "Closure: check_antennas gives no reading for $name on [$net getName]"
    }
    incr found_pins
    set ratio [unguarded_ratio [dict get $readings $name] $from_partition]
    if {$ratio < $threshold} continue
    lassign [$cell getLocation] gx gy
    set nearest 1e9
    foreach spot $diodes {
      set nearest [expr {min($nearest, (abs([lindex $spot 0] - $gx) + abs([lindex $spot 1] - $gy)) / double($dbu))}]
    }
    if {$nearest <= $closure_diode_reach} continue
    set diode [odb::dbInst_create $block $diode_master closure_diode_[llength $new_diodes]]
    $diode setLocation $gx $gy
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    lappend diodes [list $gx $gy]
    lappend new_diodes [list $diode $cell $name]
    puts [format "Closure: diode for %s, unguarded ratio %.1f%s, nearest diode %s" $name $ratio \
      [expr {$from_partition ? " (partition output)" : ""}] [expr {$nearest < 1e9 ? [format "%.0f um" $nearest] : "none"}]]
  }
}
puts "Closure: [llength $new_diodes] diodes beside gates within the margin ($found_pins gate pins on $read_nets nets read, threshold [format %.0f $threshold])"

# Hold endpoints under the margin at either corner. Take all path ends before reading
# any other timing, which leaves the found paths stale.
set endpoints [dict create]
foreach scene {fast slow} {
  set found {}
  foreach path_end [find_timing_paths -scenes $scene -path_delay min -slack_max $closure_hold_margin \
      -group_path_count 1000 -endpoint_path_count 1] {
    lappend found [get_property $path_end endpoint] [get_property $path_end slack]
  }
  foreach {pin slack} $found {
    if {[get_property $pin is_port]} {
      puts [format "Closure: hold endpoint %s at %.3f ns is a port, left" [get_full_name $pin] $slack]
      continue
    }
    dict set endpoints [get_full_name $pin] $slack
  }
}
set mended 0
set left 0
dict for {name slack} $endpoints {
  set pin [get_pins $name]
  set room [get_property $pin slack_max]
  if {$room < $closure_hold_cell_room} {
    puts [format "Closure: hold endpoint %s at %.3f ns has %.3f ns of setup room, left" $name $slack $room]
    incr left
    continue
  }
  set box [[sta::sta_to_db_pin $pin] getBBox]
  insert_buffer -buffer_cell $closure_hold_cell -net [get_nets -of_objects $pin] -load_pins $pin \
    -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
    -buffer_name closure_hold_$mended -net_name closure_hold_net_$mended
  puts [format "Closure: %s before %s (hold %.3f ns, setup room %.3f ns)" $closure_hold_cell $name $slack $room]
  incr mended
}
puts "Closure: $mended delay cells in front of hold endpoints, $left endpoints left"

# Legalize the new cells, with only the cells around each new diode free to make room
# for it, since the rows at the partitions' edges are full
set window [expr {round($closure_diode_window * $dbu)}]
set spots {}
foreach entry $new_diodes {
  lappend spots [[lindex $entry 0] getLocation]
}
set locked {}
set freed 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    set box [$inst getBBox]
    set near 0
    foreach spot $spots {
      lassign $spot x y
      if {[$box xMax] > $x - $window && [$box xMin] < $x + $window && [$box yMax] > $y - $window && [$box yMin] < $y + $window} {
        set near 1
        break
      }
    }
    if {$near} {
      incr freed
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "Closure: $freed cells free to move around the new diodes"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Each diode must sit beside its gate, or it guards only the wire up to it. The rows
# above the partitions can be full over tens of um; a diode that lands beyond the
# reach is listed, and the stricter antenna reading of the GDS judges its gate.
set farthest 0.0
set beyond {}
foreach entry $new_diodes {
  lassign $entry diode inst name
  lassign [$diode getLocation] x y
  lassign [$inst getLocation] gx gy
  set distance [expr {(abs($x - $gx) + abs($y - $gy)) / double($dbu)}]
  puts [format "Closure: diode for %s placed %.2f um from its gate's cell" $name $distance]
  set farthest [expr {max($farthest, $distance)}]
  if {$distance > $closure_diode_reach} {
    lappend beyond $name
  }
}
if {[llength $beyond]} {
  puts "Closure: [llength $beyond] diodes beyond [format %.0f $closure_diode_reach] um of their gates, where the rows are full: $beyond"
}

# Strip the wires of every net on a new or moved cell, and of the SRAMs' pin nets where
# the settings ask for it, and route them again
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  set macro [expr {$eco_reroute_macro_pins && [[$inst getMaster] getName] in $macros}]
  if {!$macro && [dict exists $before $name] && [dict get $before $name] eq $now} continue
  if {!$macro} {
    incr changed
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Closure: $changed new or moved cells; rerouting [dict size $touched] nets"
global_route -end_incremental -congestion_report_file $build/reports/congestion_closure.rpt
detailed_route -output_drc $build/reports/closure_drc.rpt -verbose 1

# Repair the antennas that the new wires break
for {set round 0} {$round < $antenna_iterations && [check_antennas]} {incr round} {
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  detailed_route -output_drc $build/reports/closure_drc.rpt -verbose 1
}

set handle [open $build/reports/closure_summary.txt w]
puts $handle "diodes [llength $new_diodes]"
puts $handle [format "diode_farthest_um %.2f" $farthest]
puts $handle "diodes_beyond_reach [llength $beyond]"
puts $handle "hold_cells $mended"
puts $handle "hold_endpoints_left $left"
puts $handle [format "before_setup_wns_ns %.3f" [lindex $figures_before 0]]
puts $handle [format "before_hold_slow_wns_ns %.3f" [lindex $figures_before 1]]
puts $handle [format "before_hold_fast_wns_ns %.3f" [lindex $figures_before 2]]
puts $handle "rerouted_nets [dict size $touched]"
close $handle
save_stage closure.odb
