# Partition views

# Load one corner only, since with several every view would get the slow corner's clock-to-output
set corner $::env(CORNER)
set corners [list $corner]
source flow/open.tcl
open_database place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build/views
source $platform/setRC.tcl

# Drop the port drivers, which write_timing_model would count into every arc
set handle [open $views_sdc]
set constraints [read $handle]
close $handle
set handle [open $build/views/views.sdc w]
foreach line [split $constraints "\n"] {
  if {![string match set_driving_cell* $line]} {
    puts $handle $line
  }
}
close $handle
read_sdc $build/views/views.sdc
estimate_parasitics -placement

write_timing_model -library_name ${top}_$corner -cell_name $top $build/views/${top}_$corner.lib
puts "Wrote $build/views/${top}_$corner.lib"

# Reserve the signal layers over the core for the partition's own routing, since
# they are still empty before routing, and leave the edge pins open to the top
if {$corner eq "slow"} {
  set core [$block getCoreArea]
  foreach layer $reserved_layers {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [$core xMin] [$core yMin] [$core xMax] [$core yMax]
  }
  write_abstract_lef $build/views/$top.lef
  puts "Wrote $build/views/$top.lef"
}
