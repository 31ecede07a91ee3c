source flow/libraries.tcl
set level $::env(LEVEL)
source flow/${level}_settings.tcl
set results $::env(RESULTS)
set reports $::env(REPORTS)
set_thread_count $::env(THREADS)

read_db $results/4_place.odb
source $platform_dir/liberty_suppressions.tcl
foreach library [concat $cell_libraries(SS) $sram_libraries $block_libraries] {
  read_liberty $library
}
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set block [ord::get_db_block]

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_dont_use $dont_use_cells

# tree of LVT buffers, the flops' own flavour
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers -sink_clustering_enable -balance_levels
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
check_placement

# insertion delay from each clock port to every register and SRAM clock pin
set file [open $reports/clock_latency.txt w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals {}
  foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    error "cts: no clock pin of $name has an arrival"
  }
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set line [format "%s %s sinks %d latency_min_ps %.1f latency_mean_ps %.1f latency_max_ps %.1f" $level $name \
    [llength $arrivals] [lindex $arrivals 0] $mean [lindex $arrivals end]]
  puts $line
  puts $file $line
}
close $file
report_clock_skew

write_db $results/5_cts.odb
