source flow/libraries.tcl
source flow/groups.tcl
source flow/routing.tcl
set level $::env(LEVEL)
source flow/${level}_settings.tcl
set results $::env(RESULTS)
set reports $::env(REPORTS)
set_thread_count $::env(THREADS)

read_db $results/5_cts.odb
source $platform_dir/liberty_suppressions.tcl
define_corners SS FF
foreach corner {SS FF} {
  foreach library [concat $cell_libraries($corner) $sram_libraries [block_libraries $corner]] {
    read_liberty -corner $corner $library
  }
}
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock [get_clocks $scan_enable_clock] [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set block [ord::get_db_block]

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_dont_use $dont_use_cells

# global route
# M2 and M3 carry the cells' pin access, so they keep more room in reserve
# than the upper layers.
reserve_routing_capacity
# The slice ended with two single-track overflows on M3 and M5 beside the
# west record SRAM's corner, which the detailed router resolves, so the
# global route goes on with them and the router's count is the judge.
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose \
  {*}[global_route_options]

# repair on global-route parasitics
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
join_fence_groups $fence_groups
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_repair.rpt {*}[global_route_options]
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -max_passes $::env(REPAIR_PASSES)
# A repair that reaches the buffer limit (RSZ-0060) keeps what it inserted,
# and the misses it leaves stand in the slack report.
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent} message]} {
  puts "hold repair stopped: $message"
}
global_route -start_incremental
join_fence_groups $fence_groups
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_final.rpt {*}[global_route_options]
check_placement

estimate_parasitics -global_routing
set slack_file [open $reports/global_route_slack.txt w]
foreach {kind side} {setup max hold min} {
  set line [format "%s global route %s wns_ps %.1f tns_ps %.1f" $level $kind \
    [sta::time_sta_ui [sta::worst_slack_cmd $side]] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
  puts $line
  puts $slack_file $line
}
close $slack_file
write_db $results/5_global_route.odb
