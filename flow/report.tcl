# Placement report

source flow/open.tcl
open_database place.odb
load_constraints
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_file $build/reports/place_report.txt
set summary [open $build/reports/place_summary.txt w]

# Read setup at the slow corner and hold at the fast corner
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set setup_wns [expr {1e9 * [sta::worst_slack_scene $slow max]}]
set setup_tns [expr {1e9 * [sta::total_negative_slack_scene_cmd $slow max]}]
set hold_wns [expr {1e9 * [sta::worst_slack_scene $fast min]}]
set hold_tns [expr {1e9 * [sta::total_negative_slack_scene_cmd $fast min]}]
puts $summary [format "setup_wns_ns %.3f" $setup_wns]
puts $summary [format "setup_tns_ns %.2f" $setup_tns]
puts $summary [format "hold_wns_ns %.3f" $hold_wns]
puts $summary [format "hold_tns_ns %.2f" $hold_tns]
puts [format "Setup at slow: WNS %.3f ns, TNS %.2f ns. Hold at fast: WNS %.3f ns, TNS %.2f ns" \
  $setup_wns $setup_tns $hold_wns $hold_tns]

# List the worst paths with the logic depth of each
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report_file
report_checks -corner fast -path_delay min -group_path_count 5 -digits 3 >> $report_file
set depths [open $build/reports/worst_paths.txt w]
puts $depths [format "%-8s %-6s %-60s %s" slack depth startpoint endpoint]
foreach path_end [find_timing_paths -corner slow -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack] {
  set outputs 0
  foreach point [get_property $path_end points] {
    if {[get_property [get_property $point pin] direction] eq "output"} {
      incr outputs
    }
  }
  set start [get_property $path_end startpoint]
  set depth [expr {[get_property $start is_port] ? $outputs : $outputs - 1}]
  puts $depths [format "%-8.3f %-6d %-60s %s" [get_property $path_end slack] $depth \
    [get_full_name $start] [get_full_name [get_property $path_end endpoint]]]
}
close $depths

# Count the cells and sum their area
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set counts [dict create cells 0 buffers 0 inverters 0 flops 0 clock_gates 0 ties 0 macros 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    dict incr counts macros
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  dict incr counts cells
  switch -glob $name {
    sg13g2_buf_* { dict incr counts buffers }
    sg13g2_inv_* { dict incr counts inverters }
    sg13g2_sdf* - sg13g2_df* { dict incr counts flops }
    sg13g2_slgcp_* { dict incr counts clock_gates }
    sg13g2_tie* { dict incr counts ties }
  }
}
dict for {name count} $counts {
  puts $summary "$name $count"
}
puts $summary [format "cell_area_um2 %.0f" $cell_area]
puts $summary [format "macro_area_um2 %.0f" $macro_area]
puts $summary [format "core_area_um2 %.0f" $core_area]
puts $summary [format "utilization %.3f" [expr {($cell_area + $macro_area) / $core_area}]]
puts [format "Cells %d (%d buffers), %.0f um2; utilization %.1f%%" [dict get $counts cells] \
  [dict get $counts buffers] $cell_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
report_cell_usage -file $build/reports/cell_usage.txt

# Estimate routing overflow with the global router; its congestion table ends the log
close $summary
global_route -allow_congestion -verbose

# Save a picture of the placed cells
save_image -width $image_width -display_option {Nets/Signal false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Nets/Clock false} $build/place.png
puts "Wrote $build/place.png"
