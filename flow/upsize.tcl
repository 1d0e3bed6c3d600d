# Setup ECO on the mended database

source flow/open.tcl
open_database mend.odb
set ::clock_tree_built 1
load_constraints
set_dont_use $dont_use_cells
read_corner_parasitics $build/mend
set block [ord::get_db_block]
set slow [sta::find_scene slow]
puts [format "Upsize: setup at slow before, WNS %.3f ns" [expr {1e9 * [sta::worst_slack_scene $slow max]}]]

# Give the cells that drive each path under the margin, recovery paths included, the
# next drive strength of their kind, and keep a pass only if the worst slack gains.
# Repair on the earlier stages leaves weak buffers on the reset trees, whose recovery
# checks it does not mend, and weak gates on some long nets to the partitions.
set before [cell_states]
global_route -start_incremental
set sized 0
for {set pass 0} {$pass < $upsize_passes} {incr pass} {
  set worst [sta::worst_slack_scene $slow max]
  set swaps {}
  foreach path_end [find_timing_paths -scenes slow -path_delay max -slack_max $upsize_margin \
      -group_path_count 200 -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
      set inst [$block findInst [file dirname [get_full_name $pin]]]
      if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
      set master [[$inst getMaster] getName]
      if {![regexp {^(sg13g2_[a-z0-9]+_)(\d+)$} $master - stem strength] || [string match *dlygate* $stem]} continue
      if {[lsearch -exact -index 0 $swaps $inst] >= 0} continue
      foreach next [list [expr {$strength * 2}] [expr {$strength * 4}]] {
        set stronger [[ord::get_db] findMaster $stem$next]
        if {$next <= $upsize_strongest && $stronger ne "NULL" && "$stem$next" ni $dont_use_cells} {
          lappend swaps [list $inst $master]
          $inst swapMaster $stronger
          break
        }
      }
    }
  }
  if {![llength $swaps]} break
  set after [sta::worst_slack_scene $slow max]
  if {$after <= $worst} {
    foreach swap $swaps {
      lassign $swap inst master
      [lindex $swap 0] swapMaster [[ord::get_db] findMaster $master]
    }
    puts [format "Upsize: pass %d, %d cells would leave %.3f ns, undone" $pass [llength $swaps] [expr {1e9 * $after}]]
    break
  }
  incr sized [llength $swaps]
  puts [format "Upsize: pass %d, %d cells stronger, WNS %.3f ns" $pass [llength $swaps] [expr {1e9 * $after}]]
}
puts "Upsize: $sized cells stronger"

if {$sized} {
  detailed_placement
  check_placement -verbose
  route_changes $before upsize
} else {
  global_route -end_incremental
}
save_stage upsize.odb
