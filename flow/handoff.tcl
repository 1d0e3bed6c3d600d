# Hand-off netlist, parasitics and constraints

# Read one mode a session, since constraints can't be unset
set mode $::env(MODE)
source flow/open.tcl
open_database final.odb
file mkdir $build/handoff
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/$level/$mode.sdc
read_spef $build/final.spef

# Write the constraints with the tree's reference pins resolved
write_sdc -no_timestamp $build/handoff/${top}_$mode.sdc
puts "Wrote $build/handoff/${top}_$mode.sdc"

if {$mode eq "func"} {
  write_verilog -remove_cells $fill_cells $build/handoff/$top.v
  puts "Wrote $build/handoff/$top.v"
  file copy -force $build/final.spef $build/handoff/$top.spef
  puts "Wrote $build/handoff/$top.spef"
}
