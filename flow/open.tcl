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

# Delay each partition's clock pin with tree buffers until its registers, behind the
# partition's own tree as its view gives it, meet the clock at the mean arrival of
# this level's registers, and return the count of buffers. The tree builder balances
# the pins against the registers only roughly.
proc balance_partition_clocks {estimate} {
  global partitions macros partition_views clock_pin clock_balance_step clock_buffers
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set internal [dict create]
  foreach partition $partitions {
    set handle [open $partition_views/${partition}_slow.lib]
    regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} [read $handle] - latency
    close $handle
    dict set internal $partition $latency
  }
  set delayed 0
  for {set pass 0} {$pass < 3} {incr pass} {
    if {$estimate} {
      estimate_parasitics -placement
    }
    set arrivals {}
    foreach pin [sta::all_registers -clock_pins] {
      if {[[[$pin instance] cell] name] in [concat $partitions $macros]} continue
      lappend arrivals [get_property $pin arrival_max_rise]
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set added 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {$master ni $partitions} continue
      set pin [get_pins [$inst getName]/$clock_pin]
      set short [expr {$mean - [dict get $internal $master] - [get_property $pin arrival_max_rise]}]
      set box [[$inst findITerm $clock_pin] getBBox]
      set location [list [expr {[$box xMin] / double($dbu)}] [expr {[[$inst getBBox] yMax] / double($dbu) + 8.0}]]
      puts [format "Partition clock %s: %.3f ns early against the registers' mean of %.3f ns" [$inst getName] $short $mean]
      for {set count 0} {$count < round($short / $clock_balance_step)} {incr count} {
        set name [format "clkbuf_partition_%s_%d" [$inst getName] [llength [lsearch -all -glob [lmap other [$block getInsts] { $other getName }] clkbuf_partition_*]]]
        insert_buffer -buffer_cell [lindex $clock_buffers 0] -net [get_nets -of_objects $pin] -load_pins $pin \
          -location $location -buffer_name $name -net_name [string map {clkbuf clknet} $name]
        incr added
      }
    }
    if {!$added} break
    incr delayed $added
    detailed_placement
  }
  return $delayed
}

# Extract the routed wires into one SPEF at the rules' nominal values and one for
# each corner, scaled as sign-off scales them. Extraction drops the router's patches
# from the database, so a stage saves its database first.
proc write_corner_parasitics {stem} {
  global platform rc_scale
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $stem.spef
  set applied 1.0
  foreach {corner scale} $rc_scale {
    rcx::adjust_rc 1.0 [expr {$scale / $applied}] [expr {$scale / $applied}]
    set applied $scale
    write_spef ${stem}_$corner.spef
  }
  puts "Wrote $stem.spef and the SPEF of each corner"
}

# Read each loaded corner's SPEF, or the nominal one for a corner without its own
proc read_corner_parasitics {stem} {
  global corners
  foreach corner $corners {
    set file [expr {[file exists ${stem}_$corner.spef] ? "${stem}_$corner.spef" : "$stem.spef"}]
    read_spef -corner $corner $file
  }
}

# Delay the early leaf nets of this level's registers with tree buffers until every
# leaf arrives within the settings' spread of the latest register, and return the
# count of buffers. The tree builder leaves the branches behind clock gates up to
# 0.5 ns apart from the free ones.
proc balance_register_clocks {estimate} {
  global partitions macros clock_buffers clock_balance_step clock_balance_spread
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ::clock_balance_count 0
  set delayed 0
  for {set pass 0} {$pass < 3} {incr pass} {
    if {$estimate} {
      estimate_parasitics -placement
    }

    # Group the registers by their leaf net
    set groups [dict create]
    set latest 0.0
    foreach pin [sta::all_registers -clock_pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[[$inst getMaster] getName] in [concat $partitions $macros]} continue
      set arrival [get_property $pin arrival_max_rise]
      set latest [expr {max($latest, $arrival)}]
      set key [[[sta::sta_to_db_pin $pin] getNet] getName]
      if {[dict exists $groups $key]} {
        lassign [dict get $groups $key] earliest last loads
        dict set groups $key [list [expr {min($earliest, $arrival)}] [expr {max($last, $arrival)}] [lappend loads $pin]]
      } else {
        dict set groups $key [list $arrival $arrival [list $pin]]
      }
    }

    # Delay each early group by whole buffers, never past the latest register
    set target [expr {$latest - $clock_balance_spread}]
    set added 0
    dict for {key figures} $groups {
      lassign $figures earliest last loads
      set count [expr {min(int(($target - $earliest) / $clock_balance_step + 0.5), int(($latest - $last) / $clock_balance_step))}]
      if {$count <= 0} continue
      set driver [lmap iterm [[$block findNet $key] getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
      if {![llength $driver]} continue
      set box [[lindex $driver 0] getBBox]
      set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
      for {set step 0} {$step < $count} {incr step} {
        while {[$block findInst [set buffer_name clkbuf_balance_[incr ::clock_balance_count]]] ne "NULL"} {}
        set net [get_nets -of_objects [lindex $loads 0]]
        insert_buffer -buffer_cell [lindex $clock_buffers 0] -net $net -load_pins $loads \
          -location $location -buffer_name $buffer_name -net_name [string map {clkbuf clknet} $buffer_name]
        incr added
      }
    }
    puts [format "Register clocks: latest %.3f ns, %d groups, %d buffers added in pass %d" $latest [dict size $groups] $added $pass]
    if {!$added} break
    incr delayed $added
    detailed_placement
  }
  return $delayed
}
