# Fill and final database

source flow/open.tcl
open_database $final_from.odb
set ::clock_tree_built 1
load_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Fill the rows with plain fill cells; decap cells break the Metal1 spacing rule
filler_placement $fill_cells

# Connect the supplies of every cell. global_connect leaves out cells marked
# dont-touch, which the spare gates and their ties are, so clear the mark around it.
set untouchable {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend untouchable $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $untouchable {
  $inst setDoNotTouch 1
}
puts "Supplies connected, [llength $untouchable] dont-touch cells included"
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Write the database, DEF and netlist before extraction, which drops the router's patches
save_stage final.odb
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v
puts "Wrote $build/final.def and $build/final.v"

# Extract the wires and time both corners
write_corner_parasitics $build/final
read_corner_parasitics $build/final
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set summary [open $build/reports/final_summary.txt w]
set figures [list [expr {1e9 * [sta::worst_slack_scene $slow max]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $slow max]}] \
  [expr {1e9 * [sta::worst_slack_scene $slow min]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $slow min]}] \
  [expr {1e9 * [sta::worst_slack_scene $fast min]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $fast min]}]]
foreach name {setup_wns_ns setup_tns_ns hold_slow_wns_ns hold_slow_tns_ns hold_fast_wns_ns hold_fast_tns_ns} value $figures {
  puts $summary [format "%s %.3f" $name $value]
}
puts [format "Setup at slow: WNS %.3f ns, TNS %.2f ns. Hold at slow: WNS %.3f ns, TNS %.2f ns. Hold at fast: WNS %.3f ns, TNS %.2f ns" {*}$figures]
report_checks -scenes slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $build/reports/final_timing.txt
report_checks -scenes fast -path_delay min -group_path_count 10 -digits 3 >> $build/reports/final_timing.txt
report_checks -scenes slow -path_delay min -group_path_count 10 -digits 3 >> $build/reports/final_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final_electrical.txt

# Report the clock tree's insertion and spread at each corner, with the partitions'
# own latency from their views
report_clock_latency -scenes slow -include_internal_latency -digits 3 > $build/reports/final_clock.txt
report_clock_latency -scenes fast -include_internal_latency -digits 3 >> $build/reports/final_clock.txt

# Count the cells and sum their area, fill aside
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set counts [dict create cells 0 buffers 0 delay_cells 0 clock_buffers 0 flops 0 diodes 0 fill 0 macros 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    dict incr counts macros
    continue
  }
  if {$name in $fill_cells} {
    dict incr counts fill
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  dict incr counts cells
  switch -glob $name {
    sg13g2_buf_* {
      if {[string match clkbuf* [$inst getName]] || [string match delaybuf* [$inst getName]]} {
        dict incr counts clock_buffers
      } else {
        dict incr counts buffers
      }
    }
    sg13g2_dlygate* { dict incr counts delay_cells }
    sg13g2_sdf* - sg13g2_df* { dict incr counts flops }
    sg13g2_antennanp { dict incr counts diodes }
  }
}
dict for {name count} $counts {
  puts $summary "$name $count"
}
puts $summary [format "cell_area_um2 %.0f" $cell_area]
puts $summary [format "macro_area_um2 %.0f" $macro_area]
puts $summary [format "core_area_um2 %.0f" $core_area]
puts $summary [format "utilization %.3f" [expr {($cell_area + $macro_area) / $core_area}]]
puts $summary "antenna_violations [check_antennas -report_file $build/reports/final_antennas.txt]"
set handle [open $build/reports/${final_from}_drc.rpt]
puts $summary "router_violations [regexp -all -line {^violation type} [read $handle]]"
close $handle
close $summary
puts [format "Cells %d (%d clock buffers, %d delay cells), %.0f um2; utilization %.1f%%" [dict get $counts cells] \
  [dict get $counts clock_buffers] [dict get $counts delay_cells] $cell_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
report_cell_usage -file $build/reports/final_cell_usage.txt

# Save a picture of the routed layout
save_image -width $image_width -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/final.png
puts "Wrote $build/final.png"
