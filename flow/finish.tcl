source flow/libraries.tcl
set level $::env(LEVEL)
source flow/${level}_settings.tcl
set results $::env(RESULTS)
set reports $::env(REPORTS)
set_thread_count $::env(THREADS)

read_db $results/6_eco.odb
set block [ord::get_db_block]

# the database and DEF are written ahead of extraction, which drops the router's patches
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $results/6_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/6_final.spef

# slack on the extracted wires, late at SS and early at FF
source $platform_dir/liberty_suppressions.tcl
define_corners SS FF
foreach corner {SS FF} {
  foreach library [concat $cell_libraries($corner) $sram_libraries [block_libraries $corner]] {
    read_liberty -corner $corner $library
  }
}
foreach corner {SS FF} {
  read_spef -corner $corner $results/6_final.spef
}
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set slack_file [open $reports/final_slack.txt w]
foreach {kind side} {setup max hold min} {
  set line [format "%s final func %s wns_ps %.1f tns_ps %.1f" $level $kind \
    [sta::time_sta_ui [sta::worst_slack_cmd $side]] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
  puts $line
  puts $slack_file $line
}
close $slack_file
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1

# route checks that the next stages read
set drc_count 0
if {[file exists $reports/route_drc.rpt]} {
  set input [open $reports/route_drc.rpt]
  foreach line [split [read $input] "\n"] {
    if {[string match {violation type:*} $line]} {
      incr drc_count
    }
  }
  close $input
}
set summary [format "%s routed: router_violations %d" $level $drc_count]
puts $summary
set file [open $reports/route_summary.txt w]
puts $file $summary
close $file
