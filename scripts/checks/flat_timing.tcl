# Flat timing across both levels

set script scripts/checks/flat_timing.tcl
set out build/checks/flat_timing
set modes {func shift bist}
set corners {slow fast}
set insertion_limit 5.1
set skew_limit 0.6
set partition echo_channel
set top echo_engine
file mkdir $out

proc fail {message} {
  puts "FAIL flat_timing: $message"
  exit 1
}

# Find one file of a level's handoff by pattern, unless a variable such as TOP_NETLIST,
# CHANNEL_NETLIST, TOP_SPEF_SLOW or CHANNEL_SPEF_FAST names it
proc handoff_file {level pattern variable} {
  if {[info exists ::env($variable)]} {
    set path $::env($variable)
  } else {
    set found [glob -nocomplain -directory build/flow/$level/handoff $pattern]
    if {[llength $found] != 1} {
      fail "expected one build/flow/$level/handoff/$pattern, found [llength $found]: $found"
    }
    set path [lindex $found 0]
  }
  if {![file exists $path]} {
    fail "$path is missing"
  }
  return $path
}

set top_netlist [handoff_file $top $top.v TOP_NETLIST]
set partition_netlist [handoff_file $partition $partition.v CHANNEL_NETLIST]
# Take each corner's own extraction where the handoff has one, else its single SPEF
proc spef_file {level corner variable} {
  if {![info exists ::env($variable)] && [glob -nocomplain build/flow/$level/handoff/${level}_$corner.spef] eq ""} {
    set path [handoff_file $level $level.spef $variable]
    puts "Note: $path is the only extraction of $level, read at the $corner corner too"
    return $path
  }
  return [handoff_file $level ${level}_$corner.spef $variable]
}
foreach corner $corners {
  set key [string toupper $corner]
  set top_spef($corner) [spef_file $top $corner TOP_SPEF_$key]
  set partition_spef($corner) [spef_file $partition $corner CHANNEL_SPEF_$key]
}
foreach mode $modes {
  if {![file exists constraints/$top/$mode.sdc]} {
    fail "constraints/$top/$mode.sdc is missing"
  }
}

# Run each mode and corner in a session of its own, then judge the results
if {![info exists ::env(FLAT_MODE)]} {
  foreach mode $modes {
    foreach corner $corners {
      set ::env(FLAT_MODE) $mode
      set ::env(FLAT_CORNER) $corner
      set log $out/${mode}_$corner.log
      file delete -force $out/${mode}_$corner.txt
      puts "== $mode at $corner"
      set start [clock seconds]
      if {[catch {exec sta -no_init -no_splash -exit $script |& tee $log | grep -E {^(Reading|Linked|Annotated|Timed|Insertion|FAIL|Error)} >@ stdout} message]} {
        if {![file exists $out/${mode}_$corner.txt]} {
          fail "the $mode session at $corner ended without results ($message), see $log"
        }
      }
      puts "== $mode at $corner took [expr {[clock seconds] - $start}] s"
    }
  }

  set failures 0
  puts [format "%-6s %-5s %9s %10s %9s %10s %9s %9s %8s" mode corner setup_wns setup_tns hold_wns hold_tns ins_max ins_min skew]
  foreach mode $modes {
    foreach corner $corners {
      set path $out/${mode}_$corner.txt
      if {![file exists $path]} {
        puts "FAIL $mode $corner: no results in $path"
        incr failures
        continue
      }
      set handle [open $path]
      set result [dict create {*}[read $handle]]
      close $handle
      foreach key {setup_wns setup_tns hold_wns hold_tns insertion_max insertion_min skew sinks unclocked unannotated partial} {
        if {![dict exists $result $key]} {
          puts "FAIL $mode $corner: $path has no $key"
          incr failures
          dict set result $key NaN
        }
      }
      dict with result {
        puts [format "%-6s %-5s %9.3f %10.3f %9.3f %10.3f %9.3f %9.3f %8.3f" $mode $corner \
          $setup_wns $setup_tns $hold_wns $hold_tns $insertion_max $insertion_min $skew]
        set faults {}
        if {!($setup_wns >= 0)} { lappend faults [format "setup slack %.3f ns" $setup_wns] }
        if {!($hold_wns >= 0)} { lappend faults [format "hold slack %.3f ns" $hold_wns] }
        if {!($insertion_max <= $insertion_limit)} { lappend faults [format "insertion %.3f ns over %.1f" $insertion_max $insertion_limit] }
        if {!($skew <= $skew_limit)} { lappend faults [format "skew %.3f ns over %.1f" $skew $skew_limit] }
        if {$unclocked != 0} { lappend faults "$unclocked of $sinks clock pins unclocked" }
        if {$unannotated != 0} { lappend faults "$unannotated drivers without parasitics" }
        if {$partial != 0} { lappend faults "$partial drivers with partial parasitics" }
      }
      foreach fault $faults {
        puts "FAIL $mode $corner: $fault"
        incr failures
      }
    }
  }
  puts "flat_timing: [expr {[llength $modes] * [llength $corners]}] sessions, $failures faults"
  exit [expr {$failures ? 1 : 0}]
}

# One session: a mode at a corner
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set cell_suffix(slow) slow_1p08V_125C
set cell_suffix(fast) fast_1p32V_m40C
set sram_suffix(slow) slow_1p08V_125C
set sram_suffix(fast) fast_1p32V_m55C
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Read the cells and every SRAM that the netlists name
puts "Reading $corner Liberty"
read_liberty $platform/lib/sg13g2_stdcell_$cell_suffix($corner).lib
set macros {}
foreach netlist [list $partition_netlist $top_netlist] {
  set handle [open $netlist]
  foreach name [regexp -all -inline {\mRM_IHPSG13_\w+} [read $handle]] {
    if {$name ni $macros} {
      lappend macros $name
    }
  }
  close $handle
}
foreach macro $macros {
  set lib $sram_views/lib/${macro}_$sram_suffix($corner).lib
  if {![file exists $lib]} {
    fail "SRAM view $lib is missing"
  }
  read_liberty $lib
}

# Link the top with the partitions as netlists
puts "Reading $partition_netlist and $top_netlist"
read_verilog $partition_netlist
read_verilog $top_netlist
link_design $top
set instances {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq $partition} {
    lappend instances [get_full_name $cell]
  }
}
if {[llength $instances] != 4} {
  fail "$top holds [llength $instances] instances of $partition as a netlist, not 4"
}
puts "Linked $top with [llength $instances] instances of $partition: [join $instances {, }]"

# Annotate each level's extracted parasitics, the partition's under each instance
read_spef $top_spef($corner)
foreach instance $instances {
  read_spef -path $instance $partition_spef($corner)
}
with_output_to_variable report { report_parasitic_annotation -report_unannotated }
if {![regexp {Found \d+ unannotated drivers} $report] || ![regexp {Found \d+ partially unannotated drivers} $report]} {
  fail "report_parasitic_annotation gave no counts"
}

# Count only drivers whose net reaches another pin, since dummy clock loads drive nothing.
# The report lists each driver with one space, and a partly annotated one's loads with two.
proc loaded {name} {
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
  if {$net eq ""} {
    return 0
  }
  set others [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
  expr {$others > 0}
}
set unannotated 0
set partial 0
set section ""
set examples {}
foreach line [split $report "\n"] {
  if {[regexp {^Found \d+ partially} $line]} {
    set section partial
  } elseif {[regexp {^Found \d+ unannotated} $line]} {
    set section unannotated
  } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> driver] && [loaded $driver]} {
    incr $section
    if {[llength $examples] < 5} {
      lappend examples "$driver ($section)"
    }
  }
}
puts "Annotated $top_spef($corner) and $partition_spef($corner) (x[llength $instances]): $unannotated loaded drivers without parasitics, $partial partly without[expr {[llength $examples] ? ", such as [join $examples {, }]" : ""}]"

# Read the mode's constraints on the built tree
set ::clock_tree_built 1
read_sdc constraints/$top/$mode.sdc
set_propagated_clock [all_clocks]

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
puts [format "Timed %s at %s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" $mode $corner \
  $setup_wns $setup_tns $hold_wns $hold_tns]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $out/${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $out/${mode}_${corner}_hold.rpt

# Measure the clock's arrival at every flop and SRAM clock pin across both levels
set sinks [dict create]
foreach pin [all_registers -clock_pins -edge_triggered] {
  dict set sinks [get_full_name $pin] $pin
}
foreach name {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} {
  foreach pin [get_pins -quiet -hierarchical */$name] {
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
}
set sinks [dict values $sinks]
set unclocked 0
set spread [dict create]
set late_max -1e9
set late_min 1e9
set early_min 1e9
set late_max_pin ""
set late_min_pin ""
foreach pin $sinks {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
    incr unclocked
    continue
  }
  if {$late > $late_max} {
    set late_max $late
    set late_max_pin [get_full_name $pin]
  }
  if {$late < $late_min} {
    set late_min $late
    set late_min_pin [get_full_name $pin]
  }
  set early_min [expr {min($early_min, $early)}]
  set level [expr {[lsearch -exact $instances [lindex [split [get_full_name $pin] /] 0]] >= 0 ? $partition : $top}]
  if {[dict exists $spread $level]} {
    lassign [dict get $spread $level] low high
    dict set spread $level [list [expr {min($low, $late)}] [expr {max($high, $late)}]]
  } else {
    dict set spread $level [list $late $late]
  }
}
# Skew compares late arrivals only, so that the OCV derates do not count as skew
set skew [expr {$late_max - $late_min}]
puts [format "Insertion at %d clock pins: latest %.3f ns (%s), earliest late %.3f ns (%s), earliest early %.3f ns, skew %.3f ns, %d unclocked" \
  [llength $sinks] $late_max $late_max_pin $late_min $late_min_pin $early_min $skew $unclocked]
dict for {level range} $spread {
  puts [format "Insertion in %s: late arrivals %.3f to %.3f ns" $level {*}$range]
}

set handle [open $out/${mode}_$corner.txt w]
puts $handle "setup_wns $setup_wns"
puts $handle "setup_tns $setup_tns"
puts $handle "hold_wns $hold_wns"
puts $handle "hold_tns $hold_tns"
puts $handle "insertion_max $late_max"
puts $handle "insertion_min $early_min"
puts $handle "skew $skew"
puts $handle "sinks [llength $sinks]"
puts $handle "unclocked $unclocked"
puts $handle "unannotated $unannotated"
puts $handle "partial $partial"
close $handle
