source flow/libraries.tcl
source flow/groups.tcl
source flow/scan.tcl
source flow/spares.tcl
set level $::env(LEVEL)
source flow/${level}_settings.tcl
set results $::env(RESULTS)
set reports $::env(REPORTS)
set_thread_count $::env(THREADS)

read_db $results/4_place.odb
source $platform_dir/liberty_suppressions.tcl
define_corners SS FF
foreach corner {SS FF} {
  foreach library [concat $cell_libraries($corner) $sram_libraries [block_libraries $corner]] {
    read_liberty -corner $corner $library
  }
}
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_dont_use $dont_use_cells

# clock gates at the centre of their registers
# The placer puts a gate next to its enable logic. Its branch is the longer
# part of the tree, so each gate is moved to the mean position of its sinks.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set sinks {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [$iterm getInst]
    }
  }
  if {[llength $sinks] < 2} {
    continue
  }
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    set box [$sink getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  $inst setLocation [expr {int($x / [llength $sinks])}] [expr {int($y / [llength $sinks])}]
  puts [format "cts: %s moved to %.1f %.1f um for %d sinks" [$inst getName] \
    [expr {$x / [llength $sinks] / $dbu}] [expr {$y / [llength $sinks] / $dbu}] [llength $sinks]]
}
join_fence_groups $fence_groups
detailed_placement

# SRAM clock pins off the tree builder's macro tree
# At the top the builder would put the SRAMs on one tree with the slices,
# whose pins it starts about 300 ps early for the slices' own insertion. The
# SRAM clock pins are therefore taken off before the tree is built and given
# leaves of their own on the register tree afterwards.
set detached {}
if {$sram_clocks_on_register_tree} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} {
      continue
    }
    foreach pin {rclk wclk clk} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend detached $iterm [[$iterm getNet] getName]
        $iterm disconnect
      }
    }
  }
}

# slice clock pins off the tree, for the spine built after it
set slice_clock_pins {}
if {[info exists slice_clock_spine] && $slice_clock_spine} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "acu_slice"} {
      set iterm [$inst findITerm core_clk]
      lappend slice_clock_pins $iterm [[$iterm getNet] getName]
      $iterm disconnect
    }
  }
}

# the builder makes the trees of the clocks that no own script builds
# no dummy loads: the tree builder stopped on a dummy inverter that it could not find in the LEFs (CTS-0118)
set built_nets {}
if {[info exists own_clock_tree] && $own_clock_tree} {
  source flow/slice_clock_tree.tcl
  set built_nets [list [[[$block findBTerm mem_clk] getNet] getName]]
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -macro_clustering_size $clock_macro_cluster_size \
  -macro_clustering_max_diameter $clock_macro_cluster_diameter \
  -dont_use_dummy_load {*}[expr {[llength $built_nets] > 0 ? [list -clk_nets $built_nets] : {}}]
# Each SRAM then gets a leaf buffer of its own beside its clock pins, of the
# nearest register leaf's master and on that leaf's input net, so that it
# stands at the leaves' depth. Hung on the register leaf itself, SRAMs 26 to
# 37 um away left that leaf's M2/M3 wire with 131 to 151 ps of clock slew at
# TT, against 60 (top run 20); the new leaf's input net is not a leaf net,
# so its router keeps it on the clock layers.
set sram_leaves [dict create]
foreach {iterm root_net} $detached {
  set sram [[$iterm getInst] getName]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {![dict exists $sram_leaves $sram]} {
    set nearest ""
    set best 1e18
    foreach inst [$block getInsts] {
      if {![regexp "^clkbuf_leaf_\[0-9\]+_${root_net}(_regs)?\$" [$inst getName]]} {
        continue
      }
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $inst
      }
    }
    if {$nearest eq ""} {
      error "cts: no register leaf of $root_net for $sram"
    }
    set index [dict size $sram_leaves]
    set leaf [odb::dbInst_create $block [$nearest getMaster] clkbuf_sram_${index}_$root_net]
    # beside the pin, outside the SRAM's halo; legalization finds the site
    set sram_box [[$iterm getInst] getBBox]
    set leaf_x [expr {$pin_x < ([$sram_box xMin] + [$sram_box xMax]) / 2 ? [$sram_box xMin] - int(4 * $dbu) : [$sram_box xMax] + int(2 * $dbu)}]
    $leaf setLocation $leaf_x $pin_y
    $leaf setPlacementStatus PLACED
    set leaf_net [odb::dbNet_create $block clknet_sram_${index}_$root_net]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect [[$nearest findITerm A] getNet]
    [$leaf findITerm Y] connect $leaf_net
    dict set sram_leaves $sram $leaf_net
    puts [format "cts: %s has leaf %s beside it, fed as %s %.1f um away" $sram [$leaf getName] \
      [$nearest getName] [expr {$best / $dbu}]]
  }
  $iterm connect [dict get $sram_leaves $sram]
}
set_propagated_clock [all_clocks]
if {[info exists slice_clock_spine] && $slice_clock_spine} {
  source flow/clock_spine.tcl
}

# the spare flops are sinks like any other, and kept from the repairs now
# that the tree is built
foreach inst [spare_flops $block] {
  $inst setDoNotTouch 1
}

# port budgets count from the built tree, so the constraints are read again,
# on estimated wires, from which they take their reference registers
estimate_parasitics -placement
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
join_fence_groups $fence_groups
detailed_placement

# scan_en is left free, so that the scan paths of shift get hold repair too.
# It is constant in both modes of sign-off, so its own paths are cut: timed
# from an ideal edge, they drew hold buffers onto every scan enable pin.
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock [get_clocks $scan_enable_clock] [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# setup, then hold at the fast corner
repair_timing -setup -setup_margin 0 -max_passes $::env(REPAIR_PASSES)
# A repair that reaches the buffer limit (RSZ-0060) keeps what it inserted,
# and the misses it leaves stand in the slack report.
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent} message]} {
  puts "hold repair stopped: $message"
}
join_fence_groups $fence_groups
detailed_placement
check_placement

global_connect
source flow/clock_report.tcl
write_db $results/5_cts.odb
