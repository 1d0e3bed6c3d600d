# Timing views and abstract

# Load one corner only, since with several every view would get the slow corner's clock-to-output
set corner $::env(CORNER)
set corners [list $corner]
source flow/open.tcl
open_database final.odb
set block [ord::get_db_block]
file mkdir $build/handoff
source $platform/setRC.tcl

# Drop the port drivers, which write_timing_model would count into every arc
set handle [open $views_sdc]
set constraints [read $handle]
close $handle
set handle [open $build/handoff/views.sdc w]
foreach line [split $constraints "\n"] {
  if {![string match set_driving_cell* $line]} {
    puts $handle $line
  }
}
close $handle
set ::clock_tree_built 1
read_sdc $build/handoff/views.sdc
read_corner_parasitics $build/final

write_timing_model -library_name ${top}_$corner -cell_name $top $build/handoff/${top}_$corner.lib
puts "Wrote $build/handoff/${top}_$corner.lib"

# Reserve the signal layers over the core for the block's own wiring; the abstract
# adds the wires outside the core as they are, and leaves the edge pins open
if {$corner eq "slow"} {
  set core [$block getCoreArea]
  foreach layer $reserved_layers {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [$core xMin] [$core yMin] [$core xMax] [$core yMax]
  }
  write_abstract_lef $build/handoff/$top.lef
  puts "Wrote $build/handoff/$top.lef"
}
