# Scan chains by location

set block [ord::get_db_block]

# Find or make the net on an instance pin or a port
proc pin_net {object name} {
  global block
  set net [$object getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $object connect $net
  }
  return $net
}

# Collect the scan flops with their placed centres
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flop_count [llength $flops]
set scan_chains [llength $scan_ports]
set length [expr {int(ceil(double($flop_count) / $scan_chains))}]
if {$length > $scan_max_length} {
  puts "Warning: $flop_count flops make chains of $length, over the limit of $scan_max_length"
}

# Connect every scan enable to the scan_en port
set enable_net [pin_net [$block findBTerm scan_en] scan_en]
foreach flop $flops {
  set inst [lindex $flop 0]
  set pin [$inst findITerm SCE]
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
  }
  $pin connect $enable_net
}

# Cut the flops into bands of equal count from south to north, one band a chain.
# Each chain runs east along the band's lower half and back west along its upper
# half, so that it starts and ends next to its pins on the west edge.
set by_height [lsort -integer -index 2 $flops]
set report [open $build/reports/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set band [lrange $by_height [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set half [expr {[llength $band] / 2}]
  set order [concat \
    [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 1 [lrange $band $half end]]]
  set order [lmap flop $order { lindex $flop 0 }]

  # Start next to the scan input and end next to the scan output, since the top's
  # wires to both take most of the test pins' budget
  set port [lindex $scan_ports $chain]
  foreach {name end} [list scan_in 0 scan_out end] {
    set box [[$block findBTerm $name\[$port\]] getBBox]
    set nearest [lindex [lsort -integer -index 1 [lmap inst $order {
      set flop_box [$inst getBBox]
      list $inst [expr {abs([$flop_box xMin] - [$box xMin]) + abs([$flop_box yMin] - [$box yMin])}]
    }]] 0 0]
    set order [lsearch -exact -all -inline -not $order $nearest]
    set order [expr {$end eq "end" ? [concat $order [list $nearest]] : [concat [list $nearest] $order]}]
  }

  # End no chain on a synchronizer's first stage
  set last [[lindex $order end] getName]
  foreach pattern $scan_no_end {
    if {[string match $pattern $last]} {
      set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
      break
    }
  }

  # Stitch the scan input through every flop to the scan output
  set previous [pin_net [$block findBTerm scan_in\[$port\]] scan_in\[$port\]]
  foreach inst $order {
    set pin [$inst findITerm SCD]
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
    }
    $pin connect $previous
    set previous [pin_net [$inst findITerm Q] scan_chain_${chain}_[$inst getName]]
  }

  # Take the scan output off its tie cell
  set output [$block findBTerm scan_out\[$port\]]
  set old [$output getNet]
  if {$old ne "NULL"} {
    $output disconnect
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {!$loads && ![llength [$old getBTerms]]} {
      foreach iterm [$old getITerms] {
        set driver [$iterm getInst]
        if {[[$driver getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
          odb::dbInst_destroy $driver
        }
      }
      odb::dbNet_destroy $old
    }
  }
  $output connect $previous
  puts $report "chain $port flops [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
  puts "Scan chain $port: [llength $order] flops"
}
close $report
