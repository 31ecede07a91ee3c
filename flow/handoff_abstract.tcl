source flow/libraries.tcl
set level $::env(LEVEL)
source flow/${level}_settings.tcl
set corner $::env(CORNER)
set views $::env(VIEWS)
set_thread_count $::env(THREADS)

read_db $::env(ODB)
source $platform_dir/liberty_suppressions.tcl
foreach library [concat $cell_libraries($corner) $sram_libraries [block_libraries $corner]] {
  read_liberty $library
}

# The model would add the clock ports' driving cell to every arc, so the
# clock ports are left out of the driving cells of the constraints it is
# written from.
set model_sdc $::env(WORK)/${level}_model_$corner.sdc
set output [open $model_sdc w]
foreach sdc $::env(SDC_FILES) {
  set input [open $sdc]
  foreach line [split [read $input] "\n"] {
    if {[regexp {^set_driving_cell .*\[get_ports \{[a-z_ 0-9]*clk[a-z_ 0-9]*\}\]} $line]} {
      continue
    }
    if {[regexp {^set_driving_cell } $line]} {
      set line [string map {{[all_inputs]} {[all_inputs -no_clocks]}} $line]
    }
    puts $output $line
  }
  close $input
}
close $output
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
read_spef $views/$level.spef

write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
