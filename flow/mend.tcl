# Electrical mend on the routed database

# Extract the ECO's wires in a session of their own, since extraction drops the
# router's patches from the database that it reads
exec env STAGE=eco openroad -no_init -threads [ord::thread_count] -exit flow/extract.tcl >@ stdout 2>@ stderr

source flow/open.tcl
open_database eco.odb
set ::clock_tree_built 1
load_constraints
set_dont_use $dont_use_cells
read_corner_parasitics $build/eco
set block [ord::get_db_block]

# Find the drivers of the nets over their capacitance or slew limit on the extracted
# wires. A net that the ECO routed again can come out longer than before, and only
# the extracted wires show it.
set drivers [dict create]
foreach check {-max_capacitance -max_slew} {
  with_output_to_variable report [list report_check_types $check -violators -digits 3]
  if {[regexp {invalid|Error} $report]} {
    error "report_check_types $check failed: $report"
  }
  foreach line [split $report "\n"] {
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line - name]} {
      error "unread line of report_check_types $check: $line"
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "report_check_types names $name, which is no pin"
    }
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -of_objects $net -filter "direction==output"] {
      set cell [get_cells -of_objects $driver]
      dict set drivers [get_full_name $cell] $cell
    }
  }
}
puts "Mend: [dict size $drivers] drivers of nets over their limits"

# Shrink the delay cells of earlier hold repairs on paths that miss setup, one step at
# a time, and keep a step only where hold at that cell stays above the margin. A hold
# repair on an earlier stage's estimate can leave a delay cell far larger than the
# extracted wires need.
set before [cell_states]
global_route -start_incremental
set smaller [dict create sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 \
  sg13g2_dlygate4sd1_1 sg13g2_buf_1]
set candidates [dict create]
foreach path_end [find_timing_paths -scenes slow -path_delay max -slack_max $mend_setup_margin \
    -group_path_count 1000 -endpoint_path_count 1] {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set inst [$block findInst [file dirname [get_full_name $pin]]]
    if {$inst ne "NULL" && [dict exists $smaller [[$inst getMaster] getName]]} {
      dict set candidates [$inst getName] $inst
    }
  }
}
set shrunk 0
dict for {name inst} $candidates {
  while {[dict exists $smaller [[$inst getMaster] getName]]} {
    set master [[$inst getMaster] getName]
    $inst swapMaster [[ord::get_db] findMaster [dict get $smaller $master]]
    set hold [get_property [get_pins $name/X] slack_min]
    if {$hold < $mend_hold_margin} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      break
    }
    puts [format "Mend: %s from %s to %s (hold %.3f ns)" $name $master [dict get $smaller $master] $hold]
    incr shrunk
  }
}
puts "Mend: [dict size $candidates] delay cells on setup paths, $shrunk steps taken"

if {[dict size $drivers]} {
  # Give each driver the next drive strength of its kind
  set sized 0
  dict for {name cell} $drivers {
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_)(\d+)$} $master - stem strength]} continue
    foreach next [list [expr {$strength * 2}] [expr {$strength * 4}]] {
      set stronger [[ord::get_db] findMaster $stem$next]
      if {$stronger ne "NULL" && "$stem$next" ni $dont_use_cells} {
        $inst swapMaster $stronger
        puts "Mend: $name from $master to $stem$next"
        incr sized
        break
      }
    }
  }
  puts "Mend: $sized drivers resized"
}
if {[dict size $drivers] || $shrunk} {
  detailed_placement
  check_placement -verbose
  route_changes $before mend
} else {
  global_route -end_incremental
  file copy -force $build/reports/eco_drc.rpt $build/reports/mend_drc.rpt
}

# Read hold on the extracted wires and put a delay cell in front of each endpoint
# under the margin, then route, extract and read again. The ECO's hold repair
# estimates the wires of the nets that it changes, and can stop above its margin
# while the extracted wires are under it.
for {set pass 0} {1} {incr pass} {
  save_stage mend.odb
  exec env STAGE=mend openroad -no_init -threads [ord::thread_count] -exit flow/extract.tcl >@ stdout 2>@ stderr
  read_corner_parasitics $build/mend

  # Take all path ends before reading any other timing, which leaves the found paths stale
  set endpoints [dict create]
  foreach scene {fast slow} {
    set found {}
    foreach path_end [find_timing_paths -scenes $scene -path_delay min -slack_max $mend_hold_margin \
        -group_path_count 1000 -endpoint_path_count 1] {
      lappend found [get_property $path_end endpoint] [get_property $path_end slack]
    }
    foreach {pin slack} $found {
      if {[get_property $pin is_port]} {
        puts [format "Mend: hold endpoint %s at %.3f ns is a port, left" [get_full_name $pin] $slack]
        continue
      }
      dict set endpoints [get_full_name $pin] $slack
    }
  }
  # Take the delay cell where setup has room for it, else the smaller buffer
  set fixable [dict create]
  dict for {name slack} $endpoints {
    set room [get_property [get_pins $name] slack_max]
    if {$room >= $mend_hold_cell_room} {
      dict set fixable $name [list $slack $mend_hold_cell]
    } elseif {$room >= $mend_hold_buffer_room} {
      dict set fixable $name [list $slack $mend_hold_buffer]
    } else {
      puts [format "Mend: hold endpoint %s at %.3f ns has %.3f ns of setup room, left" $name $slack $room]
    }
  }
  puts "Mend: pass $pass, [dict size $endpoints] hold endpoints under [format %.3f $mend_hold_margin] ns, [dict size $fixable] with setup room"
  if {![dict size $fixable]} break
  if {$pass == $mend_hold_passes} {
    error "Mend: hold endpoints still under the margin after $pass passes"
  }

  set before [cell_states]
  global_route -start_incremental
  set dbu [$block getDbUnitsPerMicron]
  dict for {name choice} $fixable {
    lassign $choice slack hold_cell
    set pin [get_pins $name]
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set cell_name [free_name mend_hold]
    insert_buffer -buffer_cell $hold_cell -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
      -buffer_name $cell_name -net_name ${cell_name}_net
    puts [format "Mend: %s before %s (hold %.3f ns)" $hold_cell $name $slack]
  }
  legalize_new $before
  route_changes $before mend
}

save_stage mend.odb
