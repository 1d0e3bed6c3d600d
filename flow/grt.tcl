# Global routing and antenna repair

source flow/open.tcl
open_database cts.odb
set ::clock_tree_built 1
load_constraints
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Guard the pins again where placement and clock repair changed their nets, after
# moving each diode onto its pin's net, and put a diode in the room kept beside each
# cell that a partition output drives
pad_partition_loads 0
follow_guarded_pins
index_rows
set partition_diodes [guard_partition_pins $antenna_diode_reach PLACED]
set counts [guard_ports_and_srams $antenna_diode_reach PLACED]
set port_diodes [dict get $counts port_diode]
set sram_diodes [dict get $counts sram_diode]
global_connect
detailed_placement
puts "Placed $partition_diodes diodes at partition pins, $port_diodes at input pins and $sram_diodes at SRAM pins"

# Route with less room on the lower layers, which the router's pin access crowds
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/reports/congestion.rpt -allow_congestion -verbose
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair slew and capacitance on the routed wires with margin for the detours of
# detailed routing, then timing, and route what moved
repair_design -slew_margin $route_design_margin -cap_margin $route_design_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin -max_utilization $max_utilization -repair_tns $repair_tns_percent

# Take out chains of single-fanout rebuffers. Setup repair strings them on paths whose
# global-route estimate reads far worse than the extracted wires, and the ECO repairs
# setup again on extracted wires.
set next_rebuffer [dict create]
set has_previous [dict create]
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads [$load getInst]
      }
    }
    if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
      dict set next_rebuffer [$inst getName] [[lindex $loads 0] getName]
      dict set has_previous [[lindex $loads 0] getName] 1
    }
  }
}
set chain_cells {}
dict for {name -} $next_rebuffer {
  if {[dict exists $has_previous $name]} continue
  set chain [list $name]
  while {[dict exists $next_rebuffer [lindex $chain end]]} {
    lappend chain [dict get $next_rebuffer [lindex $chain end]]
  }
  if {[llength $chain] >= $route_rebuffer_chain} {
    puts "Rebuffer chain of [llength $chain] from [lindex $chain 0] removed"
    lappend chain_cells {*}$chain
  }
}
if {[llength $chain_cells]} {
  remove_buffers {*}$chain_cells
}
puts "Rebuffer chains: [llength $chain_cells] cells removed"
repair_timing -hold -hold_margin $route_hold_margin -setup_margin $route_setup_margin -max_utilization $max_utilization
repair_design -slew_margin $route_design_margin -cap_margin $route_design_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt

# Repair antennas with diodes and layer jumps
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
check_placement -verbose
check_antennas -report_file $build/reports/grt_antennas.txt

# Count the congested edges that the router left
set overflow 0
if {[file exists $build/reports/congestion_repair.rpt]} {
  set handle [open $build/reports/congestion_repair.rpt]
  set overflow [regexp -all -line {^violation type} [read $handle]]
  close $handle
}

# Report timing on the global routes
estimate_parasitics -global_routing
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set summary [open $build/reports/grt_summary.txt w]
puts $summary [format "setup_wns_ns %.3f" [expr {1e9 * [sta::worst_slack_scene $slow max]}]]
puts $summary [format "setup_tns_ns %.2f" [expr {1e9 * [sta::total_negative_slack_scene_cmd $slow max]}]]
puts $summary [format "hold_slow_wns_ns %.3f" [expr {1e9 * [sta::worst_slack_scene $slow min]}]]
puts $summary [format "hold_fast_wns_ns %.3f" [expr {1e9 * [sta::worst_slack_scene $fast min]}]]
puts $summary "overflow_edges $overflow"
puts $summary "partition_diodes $partition_diodes"
puts $summary "port_diodes $port_diodes"
puts $summary "sram_diodes $sram_diodes"
close $summary
puts [format "Setup at slow: WNS %.3f ns, TNS %.2f ns. Hold at slow: WNS %.3f ns. Hold at fast: WNS %.3f ns" \
  [expr {1e9 * [sta::worst_slack_scene $slow max]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $slow max]}] \
  [expr {1e9 * [sta::worst_slack_scene $slow min]}] [expr {1e9 * [sta::worst_slack_scene $fast min]}]]
puts "Congested edges $overflow"
save_stage grt.odb
