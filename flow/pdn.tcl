# Power grid

source flow/open.tcl
open_database floorplan.odb
load_constraints
set block [ord::get_db_block]

# Join the cells' and the SRAMs' supply pins to the two nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails and top straps over the cells
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
foreach {layer width pitch offset} $core_straps {
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset
}
foreach {lower upper} $core_connects {
  add_pdn_connect -grid core -layers [list $lower $upper]
}

# Cross the SRAMs' upright Metal4 supply pins with Metal5 straps, joined to the grid above
if {[llength $macros]} {
  define_pdn_grid -name sram -macro -cells $macros -voltage_domains CORE -grid_over_boundary
  add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset $sram_strap_offset
  add_pdn_connect -grid sram -layers {Metal4 Metal5}
  add_pdn_connect -grid sram -layers [list Metal5 $sram_strap_upper]
}

# Join each partition's supply pins from the layer above
if {[llength $partitions]} {
  define_pdn_grid -name partition -macro -cells $partitions -voltage_domains CORE
  add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
}

pdngen

# Fail on any supply pin left off the grid
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr open_pins
    }
  }
}
if {$open_pins} {
  error "$open_pins supply pins are not connected"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage pdn.odb
