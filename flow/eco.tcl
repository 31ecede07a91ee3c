source flow/libraries.tcl
source flow/groups.tcl
source flow/routing.tcl
set level $::env(LEVEL)
source flow/${level}_settings.tcl
set results $::env(RESULTS)
set reports $::env(REPORTS)
set_thread_count $::env(THREADS)

read_db $::env(ECO_INPUT)
source $platform_dir/liberty_suppressions.tcl
define_corners SS FF
foreach corner {SS FF} {
  foreach library [concat $cell_libraries($corner) $sram_libraries [block_libraries $corner]] {
    read_liberty -corner $corner $library
  }
}

# parasitics of the routed wires, extracted in a session of their own
# They are read ahead of the constraints, whose port budgets take the register
# nearest the mean arrival as their reference. Picked on unextracted wires,
# that register stood 11.4 ps late at FF, so the flow saw 14.7 ps of hold on
# the slice's scan_in[0] path where sign-off saw 3.3 (run 32).
foreach corner {SS FF} {
  read_spef -corner $corner $::env(ECO_SPEF)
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
if {[info exists clock_wire_rc]} {
  set_wire_rc -clock {*}$clock_wire_rc
} else {
  set_wire_rc -clock -layer M5
}
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_dont_use $dont_use_cells


proc slack_lines {stage} {
  set lines {}
  foreach {kind side} {setup max hold min} {
    lappend lines [format "%s %s %s wns_ps %.1f tns_ps %.1f" $::level $stage $kind \
      [sta::time_sta_ui [sta::worst_slack_cmd $side]] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
  }
  return $lines
}
set file [open $reports/eco_slack.txt a]
foreach line [slack_lines "before round $::env(ECO_ROUND)"] {
  puts $line
  puts $file $line
}
close $file

# every cell's master and place, to find what the repairs touch
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# repairs on extracted parasitics, then legalization
# The top's reroutes keep the capacity reserves of its global route. The
# slice's rounds ran without them and closed, so they are left as they were.
remove_fillers
if {[info exists margin_adjustments]} {
  reserve_routing_capacity
}
global_route -start_incremental

# top: the register tree's delay chain is set again from the extracted wires,
# since the placement estimate put the top's registers 91 ps late against the
# routed tree (run 24)
set balanced_nets {}
if {[info exists slice_clock_spine] && $slice_clock_spine} {
  source flow/clock_balance.tcl
  set balanced_nets [balance_chain $block [[ord::get_db] findMaster $spine_delay_cell] $spine_tolerance \
    register_clock_delay_eco$::env(ECO_ROUND)]
}

# slice: the free and SRAM branches are set again from the extracted wires,
# since the global routes put the gated registers 16 ps later against the
# free ones than the tree's placement estimate did (run 29)
if {[info exists own_clock_tree] && $own_clock_tree} {
  source flow/slice_clock_balance.tcl
  set balanced_nets [balance_branches $block [list ${clock_tree_prefix}_free ${clock_tree_prefix}_sram] \
    ${clock_tree_prefix}_gated [[ord::get_db] findMaster $clock_delay_cell] $clock_branch_tolerance]
}

# repair_design has no wire estimate for the routed nets that it does not
# change (EST-0027), so the nets whose extracted wires break the slew limit
# first have the farther half of their loads split off behind a buffer.
source flow/split_loads.tcl
# The split takes nets over the session's slew limit, so it is lowered to the
# project's aim here and the committed constraints keep the specification's.
set_max_transition $eco_split_slew [current_design]
# The slice's rounds closed with a BUFx4 and its drivers as they were, so the
# stronger split buffer and the sizing of weak drivers are the top's.
if {[info exists eco_split_buffer]} {
  set split [eco_split_slow_nets $reports/eco_slew_$::env(ECO_ROUND).txt $eco_split_buffer eco$::env(ECO_ROUND)_split $eco_split_buffer]
} else {
  set split [eco_split_slow_nets $reports/eco_slew_$::env(ECO_ROUND).txt BUFx4_ASAP7_75t_R eco$::env(ECO_ROUND)_split]
}
puts "eco: $split nets split for slew"
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -max_passes $::env(REPAIR_PASSES)
# A repair that reaches the buffer limit (RSZ-0060) keeps what it inserted,
# and the misses it leaves stand in the slack report.
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent} message]} {
  puts "hold repair stopped: $message"
}
join_fence_groups $fence_groups
detailed_placement
check_placement

# wires of every net on a new, resized or moved cell are rerouted
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net $balanced_nets {
  dict set touched [$net getName] $net
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed cells new, resized or moved, [dict size $touched] nets rerouted"
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_eco.rpt {*}[global_route_options]

# The router can stop on a pin without an access point (DRT-1231) on a net
# that the repairs did not touch, as it did on a D pin of the slice's input
# queue with no spare cell near it (run 34). That net's wires are taken off
# too, and the route is repeated.
set freed {}
while {1} {
  set route_log ""
  if {![catch {tee -variable route_log [list detailed_route -output_drc $reports/route_drc.rpt -save_guide_updates -verbose 1]} message]} {
    break
  }
  if {[llength $freed] >= 20 || ![regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $route_log -> inst_name pin_name]} {
    error $message
  }
  set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
  if {[lsearch -exact $freed [$net getName]] >= 0} {
    error "eco: $inst_name/$pin_name still has no access point once its net [$net getName] was freed"
  }
  lappend freed [$net getName]
  global_route -start_incremental
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental -allow_congestion {*}[global_route_options]
  puts "eco: [$net getName] freed for the access of $inst_name/$pin_name"
}
puts "eco: [llength $freed] untouched nets freed for pin access"
filler_placement $fill_cells
check_placement
global_connect
write_db $::env(ECO_OUTPUT)
