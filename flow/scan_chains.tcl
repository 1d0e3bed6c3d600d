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

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order a band of flops as a loop: east along its lower half and back west along its
# upper half, so that it starts and ends on the west side. Then put the flop nearest
# to the head pin first and the flop nearest to the tail pin last, since the wires to
# both pins take most of their budgets.
proc loop_order {band head tail} {
  if {![llength $band]} {
    return {}
  }
  set band [lsort -integer -index 2 $band]
  set half [expr {[llength $band] / 2}]
  set order [concat \
    [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 1 [lrange $band $half end]]]
  set order [lmap flop $order { lindex $flop 0 }]
  foreach {box end} [list $head 0 $tail end] {
    set nearest [lindex [lsort -integer -index 1 [lmap inst $order {
      set flop_box [$inst getBBox]
      list $inst [expr {abs([$flop_box xMin] - [$box xMin]) + abs([$flop_box yMin] - [$box yMin])}]
    }]] 0 0]
    set order [lsearch -exact -all -inline -not $order $nearest]
    set order [expr {$end eq "end" ? [concat $order [list $nearest]] : [concat [list $nearest] $order]}]
  }
  return $order
}

# Put each follower right after its leader, so that a synchronizer's first stage feeds
# only its second stage, and no chain ends on it
proc add_followers {order} {
  global followers
  set result {}
  foreach inst $order {
    lappend result $inst
    if {[dict exists $followers [$inst getName]]} {
      lappend result [dict get $followers [$inst getName]]
    }
  }
  return $result
}

# Stitch a net through the flops in order and return the net out of the last
proc stitch {net order chain} {
  foreach inst $order {
    set pin [$inst findITerm SCD]
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
    }
    $pin connect $net
    set net [pin_net [$inst findITerm Q] scan_chain_${chain}_[$inst getName]]
  }
  return $net
}

# Name an instance as the netlist does, without escapes
proc plain {name} {
  string map {\\ ""} $name
}

# Find the pins and ports that a net reaches through the buffers that timing-driven
# placement may have put on it
proc reached {net} {
  set pins {}
  set ports {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      } else {
        lappend pins $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
  }
  return [list $pins $ports]
}

# Read a partition's chains: scan input pin, then scan output pin and ordered flops
proc read_chains {file} {
  set chains [dict create]
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^(\S+) (\S+)$} $line - key value]} continue
    switch $key {
      scan_in {
        set input $value
        set members {}
      }
      flop { lappend members $value }
      scan_out { dict set chains $input [list $value $members] }
    }
  }
  close $handle
  return $chains
}

# Collect the scan flops with their placed centres, and set the followers aside
set flops {}
set followers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  lappend flops [list $inst {*}[centre [$inst getBBox]]]
}
foreach {leader_pattern follower_pattern} $scan_follow {
  set leader [lsearch -inline -glob [lmap flop $flops { [lindex $flop 0] getName }] $leader_pattern]
  set follower_index [lsearch -glob [lmap flop $flops { [lindex $flop 0] getName }] $follower_pattern]
  if {$leader eq "" || $follower_index < 0} {
    error "Scan follower rule $leader_pattern $follower_pattern matches no pair of flops"
  }
  dict set followers $leader [lindex $flops $follower_index 0]
  set flops [lreplace $flops $follower_index $follower_index]
}
set top_flops [expr {[llength $flops] + [dict size $followers]}]

# Connect every scan enable to the scan_en port
set enable_net [pin_net [$block findBTerm scan_en] scan_en]
foreach flop [concat $flops [lmap inst [dict values $followers] { list $inst }]] {
  set inst [lindex $flop 0]
  set pin [$inst findITerm SCE]
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
  }
  $pin connect $enable_net
}

# Find each scan input port wired straight to a partition's scan input, and that
# chain's flops from the partition's own order report
set partition_chains {}
set partition_flops 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] - port] || [$bterm getNet] eq "NULL"} continue
  foreach iterm [lindex [reached [$bterm getNet]] 0] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ni $partitions} continue
    set partition_report build/flow/[[$inst getMaster] getName]/reports/scan_order.txt
    set chains [read_chains $partition_report]
    set pin [[$iterm getMTerm] getName]
    if {![dict exists $chains $pin]} {
      error "$partition_report has no chain from $pin"
    }
    lassign [dict get $chains $pin] out_pin members
    set out_iterm [$inst findITerm $out_pin]
    set out_port [lindex [reached [$out_iterm getNet]] 1 0]
    if {$out_port eq ""} {
      error "[$inst getName]/$out_pin reaches no scan output port"
    }
    lappend partition_chains [list $port $bterm $inst $iterm $out_port $members $out_iterm]
    incr partition_flops [llength $members]
  }
}

# Share all flops evenly among the chains: each partition chain takes a segment of
# top flops ahead of its partition part, and the top's own chains take the rest
set chain_count [expr {[llength $scan_ports] + [llength $partition_chains]}]
set target [expr {int(ceil(double($top_flops + $partition_flops) / $chain_count))}]
set quota [dict create]
foreach chain $partition_chains {
  set segment [expr {max(0, $target - [llength [lindex $chain 5]])}]
  dict incr quota [[lindex $chain 2] getName] $segment
}

# Give each partition its own boundary flops first, then the top flops nearest its
# north-west corner, where the chain turns down the channel to its scan pins
set owner [dict create]
foreach {pattern partition} $boundary_groups {
  foreach flop $flops {
    if {[string match $pattern [[lindex $flop 0] getName]]} {
      dict set owner [lindex $flop 0] $partition
    }
  }
}
set candidates [dict create]
dict for {partition count} $quota {
  set box [[$block findInst $partition] getBBox]
  dict set candidates $partition [lmap entry [lsort -integer -index 1 [lmap flop $flops {
    lassign $flop inst x y
    list $inst [expr {abs($x - [$box xMin]) + abs($y - [$box yMax])}]
  }]] { lindex $entry 0 }]
}
set taken [dict create]
set next [dict create]
dict for {partition count} $quota {
  dict set taken $partition 0
  dict set next $partition 0
}
dict for {inst partition} $owner {
  dict incr taken $partition
}
set growing 1
while {$growing} {
  set growing 0
  dict for {partition count} $quota {
    if {[dict get $taken $partition] >= $count} continue
    set list [dict get $candidates $partition]
    for {set index [dict get $next $partition]} {$index < [llength $list]} {incr index} {
      set inst [lindex $list $index]
      if {![dict exists $owner $inst]} {
        dict set owner $inst $partition
        dict incr taken $partition
        set growing 1
        break
      }
    }
    dict set next $partition $index
  }
}

set report [open $build/reports/scan_chains.txt w]
set order_file [open $build/reports/scan_order.txt w]
puts $order_file "# Generated by flow/scan_chains.tcl: each chain from scan_in to scan_out, instance names without escapes"

# Stitch each partition chain: top scan input, the partition's chain, its band of
# the partition's segment flops, and its own scan output. The segment follows the
# partition, so each partition's scan input stays wired to its port as in the RTL.
dict for {partition count} $quota {
  set segment {}
  foreach flop $flops {
    if {[dict exists $owner [lindex $flop 0]] && [dict get $owner [lindex $flop 0]] eq $partition} {
      lappend segment $flop
    }
  }
  set segment [lsort -integer -index 2 $segment]
  set own_chains [lmap chain [lsort -index 0 -integer $partition_chains] {
    if {[[lindex $chain 2] getName] ne $partition} continue
    set chain
  }]
  set start 0
  foreach chain $own_chains {
    lassign $chain port bterm inst iterm out_port members out_iterm
    set size [expr {$chain eq [lindex $own_chains end] ? [llength $segment] - $start : max(0, $target - [llength $members])}]
    set band [lrange $segment $start [expr {$start + $size - 1}]]
    incr start $size
    set port_term [$block findBTerm $out_port]
    set order [add_followers [loop_order $band [$out_iterm getBBox] [$port_term getBBox]]]

    # Cut the partition's scan output from its port and run it through the segment
    set port_net [$out_iterm getNet]
    $out_iterm disconnect
    set net [odb::dbNet_create $block scan_chain_${port}_[$inst getName]_out]
    $out_iterm connect $net
    set last [stitch $net $order $port]
    foreach load [$port_net getITerms] {
      $load disconnect
      $load connect $last
    }
    foreach load [$port_net getBTerms] {
      $load disconnect
      $load connect $last
    }
    odb::dbNet_destroy $port_net
    puts $report "chain $port flops [expr {[llength $order] + [llength $members]}] [$inst getName] [llength $members] top [llength $order]"
    puts "Scan chain $port: [llength $members] in [$inst getName], then [llength $order] top flops"
    puts $order_file "chain chain_$port"
    puts $order_file "scan_in scan_in\[$port\]"
    foreach member $members {
      puts $order_file "flop [$inst getName]/$member"
    }
    foreach member $order {
      puts $order_file "flop [plain [$member getName]]"
    }
    puts $order_file "scan_out $out_port"
  }
}

# Cut the remaining flops into bands of equal count from south to north, one band
# for each of the top's own chains
set remaining [lmap flop $flops {
  if {[dict exists $owner [lindex $flop 0]]} continue
  set flop
}]
set scan_chains [llength $scan_ports]
set length [expr {int(ceil(double([llength $remaining]) / $scan_chains))}]
set by_height [lsort -integer -index 2 $remaining]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set band [lrange $by_height [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set port [lindex $scan_ports $chain]
  set order [add_followers [loop_order $band [[$block findBTerm scan_in\[$port\]] getBBox] \
    [[$block findBTerm scan_out\[$port\]] getBBox]]]
  if {[llength $order] > $scan_max_length} {
    puts "Warning: scan chain $port has [llength $order] flops, over the limit of $scan_max_length"
  }

  # Stitch the scan input through every flop to the scan output
  set previous [stitch [pin_net [$block findBTerm scan_in\[$port\]] scan_in\[$port\]] $order $port]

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
  puts $order_file "chain chain_$port"
  puts $order_file "scan_in scan_in\[$port\]"
  foreach member $order {
    puts $order_file "flop [plain [$member getName]]"
  }
  puts $order_file "scan_out scan_out\[$port\]"
}
close $report
close $order_file
