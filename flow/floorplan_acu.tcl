source flow/libraries.tcl
source flow/scan.tcl
source flow/tracks.tcl
source flow/acu_settings.tcl
set results $::env(RESULTS)
set reports $::env(REPORTS)
set slice_views $::env(SLICE_VIEWS)
set_thread_count $::env(THREADS)

read_lef $technology_lef
foreach lef [concat $cell_lefs $sram_lefs [list $slice_views/acu_slice.lef]] {
  read_lef $lef
}
source $platform_dir/liberty_suppressions.tcl
foreach library [concat $cell_libraries(SS) $sram_libraries] {
  read_liberty $library
}
read_verilog $results/1_synth.v
link_design acu
set block [ord::get_db_block]
set dbu [$block getDefUnits]

swap_scan_flops $block

proc insts_of {block master_name pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
proc master_size {block master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [$block getDefUnits]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# outline
# Two rows of four slices stand at the east end, with channels between them
# and a margin to the north, south and east die edges for the response links,
# events and scan wires. The die is twice as wide as it is tall, and what is
# left at the west holds the top's own logic, its SRAMs and its ports.
lassign [master_size $block acu_slice] slice_width slice_height
set height [snap [expr {2 * $slice_height + $slice_channel + 2 * $edge_margin}] 0.54]
set width [snap [expr {2 * $height}] 0.216]
set slices_west [snap [expr {$width - $edge_margin - 4 * $slice_width - 3 * $slice_channel}] 0.216]
puts [format "floorplan: die %.3f x %.3f um, slices from x %.3f, west region %.3f um wide" \
  $width $height $slices_west $slices_west]
set margin_x 0.108
set margin_y 0.54
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]] -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# slices: north row R0 and south row MX, so that each north edge faces its die edge
proc place_block {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}
set north_y [expr {$height - $edge_margin - $slice_height}]
set south_y $edge_margin
set slice_x {}
for {set column 0} {$column < 4} {incr column} {
  lappend slice_x [expr {$slices_west + $column * ($slice_width + $slice_channel)}]
}
for {set index 0} {$index < 8} {incr index} {
  set inst [$block findInst u_slice$index]
  set x [lindex $slice_x [expr {$index % 4}]]
  if {$index < 4} {
    place_block $inst $x $north_y R0
  } else {
    place_block $inst $x $south_y MX
  }
}

# top SRAMs
# The request buffer stands north of the centre line and the response FIFO
# south of it, near the east side of the west region where the distribution
# bus and the response links meet, with pins facing west to the ports.
lassign [master_size $block fakeregfile_128x64] sram_width sram_height
set sram_pitch [expr {$sram_width + 2 * $sram_halo + 4.32}]
set sram_east [expr {$slices_west - 40.0}]
set centre_y [expr {$height / 2}]
set column 0
foreach inst [insts_of $block fakeregfile_128x64 u_request_queues*] {
  place_block $inst [expr {$sram_east - ($column + 1) * $sram_pitch}] [expr {$centre_y + 10.8}] R0
  incr column
}
set column 0
foreach inst [insts_of $block fakeregfile_128x64 u_response_fifo*] {
  place_block $inst [expr {$sram_east - ($column + 1) * $sram_pitch}] [expr {$centre_y - 10.8 - $sram_height}] R0
  incr column
}

# response collector
# The placer spread the skid buffers along their links, which put 450 ps of
# wire on the path from the room flag through the arbiter and the 104-bit
# select to the output register. The collector's registers are therefore
# held in a region beside the response FIFO, so that only the one-cycle link
# wires from the slices stay long. The region holds three times the
# registers' area at 60% density, for the select logic between them.
set collector_flops {}
set collector_area 0.0
foreach inst [$block getInsts] {
  if {[string match u_response_collector.* [$inst getName]]} {
    lappend collector_flops $inst
    set master [$inst getMaster]
    set collector_area [expr {$collector_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set collector_west [expr {$sram_east - 2 * $sram_pitch - 10.0}]
set collector_east [expr {$sram_east + 30.0}]
set collector_top [expr {$centre_y - 2.0}]
set collector_height [expr {3.0 * $collector_area / 0.6 / ($collector_east - $collector_west)}]
set region [odb::dbRegion_create $block response_collector]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {int($collector_west * $dbu)}] [expr {int(($collector_top - $collector_height) * $dbu)}] \
  [expr {int($collector_east * $dbu)}] [expr {int($collector_top * $dbu)}]
set group [odb::dbGroup_create $region response_collector]
foreach inst $collector_flops {
  $group addInst $inst
}
puts [format "floorplan: response collector %d registers, %.1f um2, held in %.1f x %.1f um" \
  [llength $collector_flops] $collector_area [expr {$collector_east - $collector_west}] $collector_height]

# link anchors
# The slices' die-facing links (responses, events, scan data) run west along
# the die's north and south margins, since the slices leave only vertical M7
# above them. Straight from a slice pin to the collector, the placer's wire
# estimate and the repair buffers on it crossed the slices: in the first top
# run 873 nets routed through slice area without capacity, and their detours
# cost up to 870 ps after global routing. Each such link therefore passes a
# pair of inverters in a region at the west end of its margin, so that both
# of its wires lie where the router can take them: along the margin, and
# within the west region. Inverters, because the timing repair removes
# buffers that it finds in the way of a straight wire, and a buffer that it
# may not touch stops its repair of the net (RSZ-3006).
set anchor_master [[ord::get_db] findMaster INVx3_ASAP7_75t_R]
set anchor_width 24.0
set anchor_regions [dict create]
foreach {side y_low y_high} [list north [expr {$height - $edge_margin + 1.0}] [expr {$height - $margin_y - 1.0}] \
                                  south [expr {$margin_y + 1.0}] [expr {$edge_margin - 1.0}]] {
  set region [odb::dbRegion_create $block link_anchors_$side]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {int(($slices_west - $anchor_width - 2.0) * $dbu)}] [expr {int($y_low * $dbu)}] \
    [expr {int(($slices_west - 2.0) * $dbu)}] [expr {int($y_high * $dbu)}]
  dict set anchor_regions $side [list [odb::dbGroup_create $region link_anchors_$side] \
    [expr {int(($slices_west - 2.0 - $anchor_width / 2) * $dbu)}] [expr {int(($y_low + $y_high) / 2 * $dbu)}]]
}
proc anchor_inverter {block master name group x y input output} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $group addInst $inst
}
set anchors 0
for {set index 0} {$index < 8} {incr index} {
  set inst [$block findInst u_slice$index]
  set side [expr {$index < 4 ? "north" : "south"}]
  lassign [dict get $anchor_regions $side] group anchor_x anchor_y
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {$side eq "north" ? ($pin_y < [$box yMax] - 2 * $dbu) : ($pin_y > [$box yMin] + 2 * $dbu)} {
      continue
    }
    # a memory channel joins its own ports beside the slice
    if {[llength [lsearch -all -inline -glob [lmap bterm [$net getBTerms] {$bterm getName}] mem*]] > 0} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    # the top's side keeps the old net, whose name may be a port's; the new
    # nets' names differ from the inverters', which share one namespace in Verilog
    set name link_anchor_$anchors
    set middle [odb::dbNet_create $block ${name}_between]
    set slice_net [odb::dbNet_create $block ${name}_pin]
    $iterm disconnect
    $iterm connect $slice_net
    if {[$iterm isOutputSignal]} {
      anchor_inverter $block $anchor_master ${name}_slice $group $anchor_x $anchor_y $slice_net $middle
      anchor_inverter $block $anchor_master ${name}_west $group $anchor_x $anchor_y $middle $net
    } else {
      anchor_inverter $block $anchor_master ${name}_west $group $anchor_x $anchor_y $net $middle
      anchor_inverter $block $anchor_master ${name}_slice $group $anchor_x $anchor_y $middle $slice_net
    }
    incr anchors
  }
}
puts "floorplan: $anchors link anchors at the west ends of the margins"

tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

repair_tie_fanout -separation 0 [lindex $tie_high 0]/[lindex $tie_high 1]
repair_tie_fanout -separation 0 [lindex $tie_low 0]/[lindex $tie_low 1]

# pins
# Request, response, register, reset and test ports stand on the west edge,
# with core_clk at its south end. Each memory channel leaves beside its slice,
# on the north edge for slices 0 to 3 and on the south edge for 4 to 7.
proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}
set pin_size {0.4 0.024}
# The location is the pin's centre, so it stands half its length inside the
# edge, and on an M4 track, or the router finds no access to it.
place_pin -pin_name core_clk -layer M4 -location [list [expr {[lindex $pin_size 0] / 2}] [nearest_track $block M4 [expr {$margin_y + 1.0}]]] \
  -pin_size $pin_size
set west_pins [concat reg_clk reg_rst_n csr_req csr_write [bus csr_addr 16] [bus csr_wdata 32] csr_ack [bus csr_rdata 32] \
  req_valid req_ready [bus req_data 160] rsp_valid rsp_ready [bus rsp_data 104] \
  core_rst_n mem_rst_n scan_en [bus scan_in 27] [bus scan_out 27]]
set_io_pin_constraint -pin_names $west_pins -region left:[expr {$edge_margin}]-[expr {$height - $edge_margin}] -group -order
for {set index 0} {$index < 8} {incr index} {
  set channel [concat mem${index}_clk mem${index}_rsp_up mem${index}_req_up mem${index}_req_valid mem${index}_req_credit \
    [bus mem${index}_req_data 128] mem${index}_rsp_valid mem${index}_rsp_credit [bus mem${index}_rsp_data 72]]
  set x [lindex $slice_x [expr {$index % 4}]]
  set side [expr {$index < 4 ? "top" : "bottom"}]
  set_io_pin_constraint -pin_names $channel -region $side:[expr {$x + 2.0}]-[expr {$x + $slice_width - 2.0}] -group -order
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

file mkdir $reports
report_design_area
write_db $results/2_floorplan.odb
