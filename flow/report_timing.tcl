source flow/libraries.tcl
set level $::env(LEVEL)
source flow/${level}_settings.tcl
set reports $::env(REPORTS)
set mode $::env(MODE)
set_thread_count $::env(THREADS)

read_db $::env(ODB)
source $platform_dir/liberty_suppressions.tcl
foreach library [concat $cell_libraries(SS) $sram_libraries [block_libraries SS]] {
  read_liberty $library
}
sta::redirect_string_begin
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set sdc_messages [sta::redirect_string_end]
puts $sdc_messages

# the flow times shift with scan_en and every scan flop's SE free, so that
# scan_en's paths to the flops, which capture needs, are reported too
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "lib_pin_name == SE"]
  set_input_delay 0 -clock [get_clocks [lindex $scan_enable_clock 0]] [get_ports scan_en]
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_messages [sta::redirect_string_end]

file mkdir $reports
set report [open $reports/timing_$mode.txt w]
puts $report $sdc_messages
puts $report $setup_messages
close $report
sta::redirect_file_append_begin $reports/timing_$mode.txt
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set summary [format "%s %s wns_ps %.1f tns_ps %.1f" $level $mode [expr {min(0.0, $wns) * 1e12}] [expr {$tns * 1e12}]]
puts $summary
set file [open $reports/timing_$mode.summary w]
puts $file $summary
close $file

# unconstrained endpoints and constraints that match nothing fail the stage
if {[regexp {not found|no valid objects} $sdc_messages]} {
  error "timing: a constraint matches nothing"
}
if {[regexp {unconstrained endpoints} $setup_messages]} {
  error "timing: $mode has unconstrained endpoints"
}
