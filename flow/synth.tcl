# Synthesis

yosys -import

set level $::env(LEVEL)
set build $::env(BUILD)
source flow/$level/config.tcl

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set cell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
file mkdir $build/reports
set files [split [string trim [exec python3 flow/design_files.py designs/$top.json]] "\n"]

# Read cells and every SRAM that the RTL names, also inside a partition, as black boxes
read_liberty -lib $cell_lib
foreach macro [glob -nocomplain -tails -directory $sram_views/lib *_slow_1p08V_125C.lib] {
  set name [string range $macro 0 end-[string length _slow_1p08V_125C.lib]]
  if {![catch {exec grep -lw $name {*}$files}]} {
    read_liberty -lib $sram_views/lib/$macro
  }
}

# Read the RTL
puts "Reading [llength $files] RTL files of $top"
set slang_args [list --threads $::env(NUM_THREADS) -D SYNTHESIS --ignore-assertions --top $top]
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$files
setattr -unset init
hierarchy -check -top $top

# Map register arrays to flops word by word, as the RTL reads, so that each word
# keeps its own name instead of sharing one with a wider port that synthesis forms
memory_collect
memory_map

# Drop the parameters of each partition instance: the partition is hardened with its
# defaults, and OpenSTA reads no parameters on a macro
foreach module $synth_blackboxes {
  tee -q -o $build/blackbox.il dump t:$module
  set handle [open $build/blackbox.il]
  set dump [read $handle]
  close $handle
  foreach {line name} [regexp -all -inline -line {^\s+parameter \\(\S+)} $dump] {
    setparam -unset $name t:$module
  }
}

# Keep the instantiated clock gates and macros
foreach cell $synth_keep_cells {
  setattr -set keep 1 t:$cell
}

# Keep registers that must stay apart although they hold equal values, such as
# each partition's own copy of a broadcast, which flat synthesis would merge
foreach pattern $synth_keep_registers {
  setattr -set keep 1 t:\$*dff* n:$pattern %i
}

# Elaborate and flatten, with fast carry chains and Booth multipliers
synth -top $top -flatten -booth -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

# Name flops after the signals that they drive
splitnets
yosys rename -wire t:*DFF*
opt -purge

# Map flops, then logic
set dont_use {}
foreach cell $synth_dont_use {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use
opt
setundef -zero

set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load"
close $constraints
abc -script $abc_script -liberty $cell_lib {*}$dont_use -constr $build/abc.constr -D $clock_period_ps

# Let the registers that nothing reads go, now that the equal ones have kept their own flops
setattr -unset keep t:sg13g2_dfrbp*

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

# Count cells, with and without the buffers that ABC added
set libs [list -liberty $cell_lib]
foreach macro $macros {
  lappend libs -liberty $sram_views/lib/${macro}_slow_1p08V_125C.lib
}
tee -q -o $build/reports/synth_stat.txt stat {*}$libs
set all_cells [llength [tee -q -s result.string select -list t:*]]
set buffers [llength [tee -q -s result.string select -list t:sg13g2_buf_*]]
set flops [llength [tee -q -s result.string select -list t:sg13g2_dfrbp* t:sg13g2_sdfrbp*]]
set count [open $build/reports/synth_cells.txt w]
puts $count "cells $all_cells"
puts $count "buffers $buffers"
puts $count "cells_without_buffers [expr {$all_cells - $buffers}]"
puts $count "flops $flops"
close $count
puts "Synthesized $top: $all_cells cells, $buffers of them buffers, $flops flops"

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
