# Spare flop clocks on the upsized database

source flow/open.tcl
open_database upsize.odb
set ::clock_tree_built 1
load_constraints
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Hang each spare flop whose clock comes from farther than the reach on the nearest
# leaf of the register tree with room under the fanout limit. The balancing stages
# can leave a spare flop on a high clock net, whose long wire breaks the slew limit.
# Leaves of other trees arrive earlier, and a spare flop there breaks hold on its
# scan path.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_*_clk_regs [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  lappend leaves [list $inst $net]
}
set before [cell_states]
global_route -start_incremental
set moved 0
foreach inst [$block getInsts] {
  if {![string match spare_*_flop_* [$inst getName]]} continue
  set clock [$inst findITerm CLK]
  set net [$clock getNet]
  lassign [$inst getLocation] x y
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} continue
  lassign [$driver getLocation] dx dy
  set distance [expr {(abs($x - $dx) + abs($y - $dy)) / double($dbu)}]
  if {$distance <= $spare_clock_reach} continue
  set best ""
  set best_distance $distance
  foreach leaf $leaves {
    lassign $leaf buffer leaf_net
    if {[llength [$leaf_net getITerms]] > $spare_clock_fanout} continue
    lassign [$buffer getLocation] lx ly
    set leaf_distance [expr {(abs($x - $lx) + abs($y - $ly)) / double($dbu)}]
    if {$leaf_distance < $best_distance} {
      set best $leaf
      set best_distance $leaf_distance
    }
  }
  if {$best eq ""} {
    puts [format "Spare clocks: %s is %.1f um from its clock driver, and no leaf is nearer" [$inst getName] $distance]
    continue
  }
  lassign $best buffer leaf_net
  $clock disconnect
  $clock connect $leaf_net
  foreach changed [list $net $leaf_net] {
    if {[$changed getWire] ne "NULL"} {
      odb::dbWire_destroy [$changed getWire]
    }
  }
  puts [format "Spare clocks: %s from %s (%.1f um) to %s (%.1f um)" [$inst getName] [$net getName] $distance \
    [$leaf_net getName] $best_distance]
  incr moved
}
puts "Spare clocks: $moved spare flops moved to a nearer leaf"
route_changes $before spare_clocks
save_stage spare_clocks.odb
