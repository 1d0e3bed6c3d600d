# Hand-off netlist, parasitics and constraints

# Read one mode a session, since constraints can't be unset
set mode $::env(MODE)
source flow/open.tcl
open_database final.odb
file mkdir $build/handoff
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/$level/$mode.sdc
read_corner_parasitics $build/final

# Write the constraints with the tree's reference pins resolved
write_sdc -no_timestamp $build/handoff/${top}_$mode.sdc
puts "Wrote $build/handoff/${top}_$mode.sdc"

if {$mode eq "func"} {
  write_verilog -remove_cells $fill_cells $build/handoff/$top.v
  puts "Wrote $build/handoff/$top.v"
  foreach file [glob $build/final.spef $build/final_*.spef] {
    file copy -force $file $build/handoff/[string map [list final $top] [file tail $file]]
  }
  puts "Wrote $build/handoff/$top.spef and the SPEF of each corner"

  # Pass on the order of every scan chain for pattern generation
  file copy -force $build/reports/scan_order.txt $build/handoff/scan_order.txt
  puts "Wrote $build/handoff/scan_order.txt"
}
