yosys -import
source flow/libraries.tcl

set level $::env(LEVEL)
set results $::env(RESULTS)
set reports $::env(REPORTS)
set period_ps $::env(PERIOD_PS)
file mkdir $results $reports

# kit cells and SRAMs stay black boxes
foreach library [concat $cell_libraries(SS) $sram_libraries] {
  read_liberty -lib $library
}

# the slice is hardened on its own and stands as a black box at the top
foreach file $::env(RTL_FILES) {
  if {[file rootname [file tail $file]] in $::env(HARD_BLOCKS)} {
    read_verilog -lib -sv $file
  } else {
    read_verilog -defer -sv $file
  }
}
hierarchy -check -top $level

# The combining loops run from an SRAM read through an adder or a compare to an
# SRAM write. abc sees no SRAM clock-to-output in front of them, so it would keep
# a ripple carry, and these modules are mapped on their own to a tighter target.
set fast_modules {}
foreach module {acu_slice_alu} {
  if {[llength [tee -q -s result.string select -list =$module]]} {
    lappend fast_modules $module
    setattr -mod -set keep_hierarchy 1 $module
  }
}
set fast_ps 400

# coarse synthesis, flattened but for the fast modules
synth -flatten -top $level -noabc -run :fine
opt -full
memory_map
opt -full
techmap -map +/techmap.v -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -fast -full
chformal -remove
delete t:\$print

# registers keep their source names
yosys rename -wire
opt -purge

# flops, with no adder map ahead of them so that ABC sees the carry logic
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $flop_library {*}$dont_use_args
opt

# gates for delay at the slow corner
setundef -zero
set constraints [open $results/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
set liberty_args {}
foreach library $cell_libraries(SS) {
  lappend liberty_args -liberty $library
}
# abc sources a script file as it stands, so the delay target is put in here
set script_in [open flow/abc_delay.script]
set script_out [open $results/abc.script w]
puts -nonewline $script_out [string map [list \{D\} $period_ps] [read $script_in]]
close $script_in
close $script_out
foreach module $fast_modules {
  set script_in [open flow/abc_delay.script]
  set script_out [open $results/abc_$module.script w]
  puts -nonewline $script_out [string map [list \{D\} $fast_ps] [read $script_in]]
  close $script_in
  close $script_out
  abc -D $fast_ps -script $results/abc_$module.script -constr $results/abc.constr {*}$liberty_args {*}$dont_use_args $module
}
abc -D $period_ps -script $results/abc.script -constr $results/abc.constr {*}$liberty_args {*}$dont_use_args $level
foreach module $fast_modules {
  setattr -mod -unset keep_hierarchy $module
}
flatten

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
check -assert -mapped

# reports
tee -o $reports/synth_check.txt check
tee -o $reports/synth_stat.txt stat {*}$liberty_args -liberty [lindex $sram_libraries 0] -liberty [lindex $sram_libraries 1] -liberty [lindex $sram_libraries 2]
set total [llength [split [string trim [tee -q -s result.string select -list t:*]] "\n"]]
set flops [llength [split [string trim [tee -q -s result.string select -list t:DFF* t:SDF*]] "\n"]]
set slvt [llength [split [string trim [tee -q -s result.string select -list t:*_ASAP7_75t_SL]] "\n"]]
set report [open $reports/synth_summary.txt w]
puts $report "cells $total"
puts $report "flops $flops"
puts $report "slvt_pct [format %.1f [expr {100.0 * $slvt / $total}]]"
close $report

write_verilog -noattr -noexpr -nohex -nodec $results/1_synth.v
