# Clock tree and timing repair

source flow/open.tcl
open_database place.odb
load_constraints
set_dont_use $dont_use_cells
pad_partition_loads $partition_load_padding
estimate_parasitics -placement

# Build the tree with leaves of at most eight sinks, since the kit's fanout limit of 8
# binds clock nets too
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -repair_clock_nets {*}$clock_options

# Split the loads of any tree buffer that drives more than the fanout limit, as the
# builder leaves at the roots of small gated trees, into groups by location
set block [ord::get_db_block]
set split_master [[ord::get_db] findMaster [lindex $clock_buffers 0]]
set splits 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set output [lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
  set net [$output getNet]
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  if {[llength $loads] <= $clock_cluster_size} continue
  set loads [lsort -integer -index 1 [lmap iterm $loads { list $iterm [lindex [[$iterm getInst] getLocation] 0] }]]
  set groups [expr {int(ceil(double([llength $loads]) / $clock_cluster_size))}]
  set size [expr {int(ceil(double([llength $loads]) / $groups))}]
  for {set start 0} {$start < [llength $loads]} {incr start $size} {
    set group [lmap entry [lrange $loads $start [expr {$start + $size - 1}]] { lindex $entry 0 }]
    set buffer [odb::dbInst_create $block $split_master clkbuf_split_$splits]
    set branch [odb::dbNet_create $block clknet_split_$splits]
    $branch setSigType CLOCK
    set xs [lmap iterm $group { lindex [[$iterm getInst] getLocation] 0 }]
    set ys [lmap iterm $group { lindex [[$iterm getInst] getLocation] 1 }]
    $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $branch
    }
    incr splits
  }
}
global_connect
puts "Clock net splits: $splits buffers"
detailed_placement

# Read the constraints again, so that port budgets count from the registers' mean
# arrival on the built tree
set ::clock_tree_built 1
load_constraints
estimate_parasitics -placement

# Bring the early register groups within the spread of the latest, then balance
# the partitions' clock pins against the registers
puts "Register clocks delayed by [balance_register_clocks 1] buffers"
if {[llength $partitions]} {
  puts "Clock pins delayed by [balance_partition_clocks 1] buffers"
}
report_clock_latency -scenes slow -include_internal_latency -digits 3 > $build/reports/clock_latency.txt
report_clock_latency -scenes fast -include_internal_latency -digits 3 >> $build/reports/clock_latency.txt

# Read the constraints once more, since the balancing moved the mean arrival that the
# port budgets count from. Budgets from the earlier mean made hold repair put large
# delay cells on input paths that later miss setup.
load_constraints
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair slew and capacitance, then setup with margin for routing
repair_design
repair_timing -setup -setup_margin $clock_setup_margin -max_utilization $max_utilization -repair_tns $repair_tns_percent
pad_partition_loads $partition_load_padding
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Repair hold with buffers and delay cells. The SRAMs' address and data inputs need
# about 0.95 ns of hold at the slow corner, so most of the cells land on those nets.
repair_timing -hold -hold_margin $clock_hold_margin -setup_margin $clock_setup_margin \
  -max_utilization $max_utilization -max_buffer_percent $hold_buffer_percent
pad_partition_loads $partition_load_padding
detailed_placement
optimize_mirroring
check_placement -verbose

# Report both corners on the legal placement
estimate_parasitics -placement
report_clock_latency -scenes slow -include_internal_latency -digits 3 >> $build/reports/clock_latency.txt
report_clock_latency -scenes fast -include_internal_latency -digits 3 >> $build/reports/clock_latency.txt
report_check_types -max_fanout -violators
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
puts [format "Setup at slow: WNS %.3f ns, TNS %.2f ns. Hold at slow: WNS %.3f ns. Hold at fast: WNS %.3f ns, TNS %.2f ns" \
  [expr {1e9 * [sta::worst_slack_scene $slow max]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $slow max]}] \
  [expr {1e9 * [sta::worst_slack_scene $slow min]}] \
  [expr {1e9 * [sta::worst_slack_scene $fast min]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $fast min]}]]
save_stage cts.odb
