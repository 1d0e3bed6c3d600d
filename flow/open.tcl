# Stage session setup

set level $::env(LEVEL)
set build $::env(BUILD)
source flow/$level/config.tcl

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set partition_views build/flow/echo_channel/handoff

# Read the timing views, slow corner first; a session may narrow the list
if {![info exists corners]} {
  set corners {slow fast}
}
set corner_suffix(slow) slow_1p08V_125C
set corner_suffix(fast) fast_1p32V_m40C
set corner_suffix(typ) typ_1p20V_25C
set sram_suffix(slow) slow_1p08V_125C
set sram_suffix(fast) fast_1p32V_m55C
set sram_suffix(typ) typ_1p20V_25C

define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$corner_suffix($corner).lib
  foreach macro $macros {
    read_liberty -corner $corner $sram_views/lib/${macro}_$sram_suffix($corner).lib
  }
  foreach partition $partitions {
    read_liberty -corner $corner $partition_views/${partition}_$corner.lib
  }
}

# Open the previous stage's database, or the technology and cell views for the first
proc open_database {name} {
  global build platform sram_views partition_views macros partitions
  if {$name ne ""} {
    puts "Reading $build/$name"
    read_db $build/$name
    return
  }
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach macro $macros {
    read_lef $sram_views/lef/$macro.lef
  }
  foreach partition $partitions {
    read_lef $partition_views/$partition.lef
  }
}

# Set wire parasitics, routing layers and the flow constraints
proc load_constraints {} {
  global platform flow_sdc min_routing_layer max_routing_layer layer_adjustment
  source $platform/setRC.tcl
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
  puts "Reading $flow_sdc"

  # Fail on any name in the constraints that matches nothing
  set queries {get_ports get_pins get_cells get_nets get_clocks}
  foreach query $queries {
    rename ::$query ::loose_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [loose_QUERY {*}$args]
      if {![llength $found]} {
        error "QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $flow_sdc} message]
  foreach query $queries {
    rename ::$query {}
    rename ::loose_$query ::$query
  }
  if {$failed} {
    error $message
  }
}

# Write a stage's database with a line for the log
proc save_stage {name} {
  global build
  write_db $build/$name
  puts "Wrote $build/$name"
}
