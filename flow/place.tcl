source flow/libraries.tcl
source flow/groups.tcl
source flow/scan.tcl
source flow/spares.tcl
set level $::env(LEVEL)
source flow/${level}_settings.tcl
set results $::env(RESULTS)
set reports $::env(REPORTS)
set_thread_count $::env(THREADS)

read_db $results/3_pdn.odb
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
if {[regexp {not found|no valid objects} $sdc_messages]} {
  error "place: a constraint matches nothing"
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# wires
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_dont_use $dont_use_cells

# density over the area that rows leave free
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set density [expr {min(0.9, $cell_area / $row_area + $placement_density_margin)}]
if {[info exists placement_density]} {
  set density $placement_density
}
puts [format "place: cells fill %.1f%% of the rows, target density %.2f" [expr {100 * $cell_area / $row_area}] $density]

global_placement -timing_driven -density $density

# scan chains by location
stitch_scan_chains $block $scan_chains $scan_band_um

# port buffers and electrical repair
# case analysis holds scan_en in each mode, which would leave its net and port
# unbuffered, so it is freed for this step.
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock [get_clocks $scan_enable_clock] [get_ports scan_en]
buffer_ports -inputs -outputs
repair_design

# setup repair in functional mode
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -max_passes $::env(REPAIR_PASSES)

join_fence_groups $fence_groups
detailed_placement
# A level whose settings turn mirroring off skips it (flow/acu_settings.tcl).
if {![info exists place_mirroring] || $place_mirroring} {
  optimize_mirroring
}

# spare cells in the free sites, after the chains so that no spare flop joins
# one; no later stage moves them
if {[info exists spare_links] && $spare_links eq "top"} {
  lassign [top_spare_places $block $spare_keep_out] spare_logic_window spare_links
}
set spares [place_spares $block]
foreach inst $spares {
  $inst setPlacementStatus FIRM
}
check_placement -verbose

# supplies reach every placed cell
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# cell counts, with the SLVT share that the specification bounds
set counts [dict create cells 0 flops 0 slvt 0 srams 0 taps 0 spares 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match spare_* [$inst getName]]} {
    dict incr counts spares
  } elseif {[$master isBlock]} {
    dict incr counts srams
  } elseif {[string match TAPCELL* $name]} {
    dict incr counts taps
  } else {
    dict incr counts cells
    if {[regexp {^(SDF|DFF)} $name]} {
      dict incr counts flops
    }
    if {[string match *_ASAP7_75t_SL $name]} {
      dict incr counts slvt
    }
  }
}
set summary [format "%s placed: %d cells, %d flops, %d SRAMs or blocks, %d taps, SLVT %.1f%%; %d spare cells of %.1f um2 apart" $level \
  [dict get $counts cells] [dict get $counts flops] [dict get $counts srams] [dict get $counts taps] \
  [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}] [dict get $counts spares] [spare_area $block $spares]]
puts $summary
file mkdir $reports
set file [open $reports/place_cells.txt w]
puts $file $summary
close $file

write_db $results/4_place.odb
