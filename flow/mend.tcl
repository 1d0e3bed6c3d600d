# Electrical mend on the routed database

# Extract the ECO's wires in a session of their own, since extraction drops the
# router's patches from the database that it reads
exec openroad -no_init -threads [ord::thread_count] -exit flow/extract.tcl >@ stdout 2>@ stderr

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

if {[dict size $drivers]} {
  # Give each driver the next drive strength of its kind
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  global_route -start_incremental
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
  detailed_placement
  check_placement -verbose

  # Route every net of a resized or moved cell again
  set touched [dict create]
  foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now} continue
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
  puts "Mend: $sized drivers resized; rerouting [dict size $touched] nets"
  global_route -end_incremental -congestion_report_file $build/reports/congestion_mend.rpt
  detailed_route -output_drc $build/reports/mend_drc.rpt -verbose 1
  for {set round 0} {$round < $antenna_iterations && [check_antennas]} {incr round} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_route -output_drc $build/reports/mend_drc.rpt -verbose 1
  }
} else {
  file copy -force $build/reports/eco_drc.rpt $build/reports/mend_drc.rpt
}

save_stage mend.odb
