# Test databases with spare clusters and tagged diodes

set level $::env(LEVEL)
set config $::env(CONFIG)
lassign $::env(SPARE_GRID) columns rows
set fault [expr {[info exists ::env(FAULT)] ? $::env(FAULT) : "none"}]
set diode_master sg13g2_antennanp
if {$fault ni {none no_cluster missing_kind far_diode foreign_guard ghost_guard netless_diode}} {
  error "unknown fault $fault"
}

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "$::env(SOURCE_DB) holds [$block getName], not $level"
}
set dbu [$block getDbUnitsPerMicron]

# Read the masters of a cluster from the test settings
set settings [interp create]
$settings eval [list source $config]
set spare_cells [$settings eval {set spare_cells}]
interp delete $settings

# Take out the layout's own spare cells, so that the test clusters stand alone
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}

# Place a grid of spare clusters over the core, each a row of cells centred on its grid point
set core [$block getCoreArea]
set cluster 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + int(($column + 0.5) * [$core dx] / $columns)}]
    set y [expr {[$core yMin] + int(($row + 0.5) * [$core dy] / $rows)}]
    set masters [lmap name [concat $spare_cells sg13g2_tielo] { [ord::get_db] findMaster $name }]
    set x [expr {$x - [tcl::mathop::+ {*}[lmap master $masters { $master getWidth }]] / 2}]
    set kinds [dict create]
    foreach master $masters {
      set name [$master getName]
      if {[string match *df* $name]} {
        set kind flop
      } elseif {[string match *tie* $name]} {
        set kind tie
      } else {
        regsub {^sg13g2_(.*)_[0-9]+$} $name {\1_} kind
      }
      set index [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
      dict set kinds $kind [expr {$index + 1}]
      set inst [odb::dbInst_create $block $master [format spare_c%02d_%s%d $cluster $kind $index]]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr x [$master getWidth]
    }
    incr cluster
  }
}
puts "Placed $cluster spare clusters of [expr {[llength $spare_cells] + 1}] cells"

# Find the pin that a diode guards: the input port of a port diode, else the nearest
# input pin or port on its net, as {name x y}
proc guarded_pin {diode} {
  global diode_master
  set net [[$diode findITerm A] getNet]
  set box [$diode getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set pins {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend pins [list [$bterm getName] [$bterm getBBox]]
    }
  }
  if {![string match port_diode* [$diode getName]] || ![llength $pins]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $diode_master} {
        lappend pins [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$iterm getBBox]]
      }
    }
  }
  set nearest {}
  foreach pin $pins {
    lassign $pin name box
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {![llength $nearest] || $distance < [lindex $nearest 3]} {
      set nearest [list $name $px $py $distance]
    }
  }
  return $nearest
}

# Move each diode onto the pin that it guards, and tag the port diodes and the first
# ten diodes of every other kind with that pin
set moved 0
set tagged {}
set untagged {}
set kinds [dict create]
set diodes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $diode_master} {
    lappend diodes [list [$inst getName] $inst]
  }
}
foreach entry [lsort -dictionary -index 0 $diodes] {
  set diode [lindex $entry 1]
  lassign [guarded_pin $diode] pin px py distance

  # Take out a diode that guards no pin in the source layout, so that the clean case is clean
  if {$pin eq ""} {
    puts "Removed [$diode getName], which guards no pin in the source layout"
    $diode setDoNotTouch 0
    odb::dbInst_destroy $diode
    continue
  }
  if {$distance > 10 * $dbu} {
    $diode setPlacementStatus PLACED
    $diode setLocation [expr {$px - [[$diode getMaster] getWidth] / 2}] [expr {$py - [[$diode getMaster] getHeight] / 2}]
    incr moved
  }
  regsub {_?[0-9]+$} [$diode getName] "" kind
  dict incr kinds $kind
  if {[dict get $kinds $kind] <= 10 || $kind eq "port_diode"} {
    set property [odb::dbStringProperty_find $diode guards]
    if {$property eq "NULL"} {
      odb::dbStringProperty_create $diode guards $pin
    } else {
      $property setValue $pin
    }
    lappend tagged [list $diode $pin]
  } else {
    lappend untagged $diode
  }
}
puts "Moved $moved diodes onto their pins, tagged [llength $tagged] with guards"

# Take a tagged diode that guards an instance pin, for the diode faults
foreach entry $tagged {
  lassign $entry diode pin
  if {[string first / $pin] > 0} break
}
set net [[$diode findITerm A] getNet]
switch $fault {
  no_cluster {
    # Remove the cluster at the south-east corner of the core, which no SRAM covers
    set removed [format c%02d [expr {$columns - 1}]]
    foreach inst [$block getInsts] {
      if {[string match spare_${removed}_* [$inst getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    puts "Removed cluster $removed"
  }
  missing_kind {
    set name [format spare_c%02d_nand2_0 [expr {$cluster / 2}]]
    odb::dbInst_destroy [$block findInst $name]
    puts "Removed $name"
  }
  far_diode {
    lassign [$diode getLocation] x y
    $diode setPlacementStatus PLACED
    set step [expr {$x + 50 * $dbu < [$core xMax] ? 40 * $dbu : -40 * $dbu}]
    $diode setLocation [expr {$x + $step}] $y
    puts "Moved [$diode getName] 40 um farther from $pin"
  }
  foreign_guard {
    foreach entry $tagged {
      lassign $entry other other_pin
      if {[string first / $other_pin] > 0 && [[$other findITerm A] getNet] ne $net} break
    }
    [odb::dbStringProperty_find $diode guards] setValue $other_pin
    puts "Set the guards of [$diode getName] on [$net getName] to $other_pin on [[[$other findITerm A] getNet] getName]"
  }
  ghost_guard {
    [odb::dbStringProperty_find $diode guards] setValue u_no_such_cell/A
    puts "Set the guards of [$diode getName] to u_no_such_cell/A"
  }
  netless_diode {
    set diode [lindex $untagged 0]
    [$diode findITerm A] disconnect
    puts "Took [$diode getName] off its net"
  }
}

write_db $::env(TARGET_DB)
puts "Wrote $::env(TARGET_DB) ($fault)"
