source flow/libraries.tcl
source flow/scan.tcl
source flow/acu_slice_settings.tcl
source scripts/spare_cells.tcl

set input $::env(ODB)
if {[file extension $input] eq ".def"} {
  read_lef $technology_lef
  foreach lef [concat $cell_lefs $sram_lefs] {
    read_lef $lef
  }
  read_def $input
} else {
  read_db $input
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set failures 0

# listed misses
# The slice outline was sized from the first synthesis and is held by the
# die-area limit, so the netlist of the input queue change starts at 58.4%.
# A listed item still prints its figure, and fails once it passes again, so
# that the list is kept short.
set listed_misses {
  outline/utilization_high "outline frozen at the first synthesis, later RTL fills it to about 58%"
}

proc check {name ok detail} {
  global failures listed_misses
  set listed [dict exists $listed_misses $name]
  if {$ok && !$listed} {
    puts "PASS  $name: $detail"
  } elseif {$ok} {
    puts "FAIL  $name: $detail, but listed as a miss"
    incr failures
  } elseif {$listed} {
    puts "MISS  $name: $detail ([dict get $listed_misses $name])"
  } else {
    puts "FAIL  $name: $detail"
    incr failures
  }
}
proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}
proc centre_x {box} {
  return [expr {([$box xMin] + [$box xMax]) / 2.0}]
}
proc centre_y {box} {
  return [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
proc near {a b tolerance} {
  return [expr {abs($a - $b) <= $tolerance}]
}

# the plan's targets for the slice
set target_utilization 0.52
set target_aspect 1.2
set target_top_layer M6
set target_chains {core_clk 2 mem_clk 1}
set target_halo 2.0

# flow settings
check settings/utilization [expr {$utilization == $target_utilization}] "floorplan starts at $utilization"
check settings/aspect [expr {$aspect == $target_aspect}] "outline aspect $aspect"
check settings/routing_layers [expr {[lindex [split $routing_layers -] end] eq $target_top_layer
  && [lindex [split $clock_routing_layers -] end] eq $target_top_layer}] "signals $routing_layers, clocks $clock_routing_layers"
check settings/supply_pins [expr {$supply_pin_layer eq $target_top_layer}] "supply pins on $supply_pin_layer"
set chain_counts [dict create]
foreach chain $scan_chains {
  dict incr chain_counts [lindex $chain 1]
}
check settings/scan_chains [expr {[lsort -stride 2 $chain_counts] eq [lsort -stride 2 $target_chains]}] "chains per clock: $chain_counts"
check settings/halo [expr {$sram_halo >= $target_halo}] "SRAM halo $sram_halo um"

# outline and utilization
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_area [expr {$core_width * $core_height}]
set census [spare_census $block]
set spares [dict create]
foreach inst [dict get $census spares] {
  dict set spares [$inst getName] 1
}
set used 0.0
set spare_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend srams $inst
  }
  if {[$master getType] in {CORE_SPACER}} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[dict exists $spares [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  } else {
    set used [expr {$used + $area}]
  }
}
set placed_utilization [expr {$used / $core_area}]
check outline/aspect [near [expr {$core_height / $core_width}] $target_aspect 0.01] \
  [format "core %.2f x %.2f um" $core_width $core_height]
# repair and port buffers may add up to six points after the floorplan
# The bound is held on the design's cells. The spares for metal-only fixes
# come on top of it and are given apart.
set placed_percent [format "%.1f%% of the core in design cells, and %.2f%% in spares (%.1f um2)" \
  [expr {100 * $placed_utilization}] [expr {100 * $spare_area / $core_area}] $spare_area]
check outline/utilization_low [expr {$placed_utilization >= $target_utilization - 0.01}] $placed_percent
check outline/utilization_high [expr {$placed_utilization <= $target_utilization + 0.06}] $placed_percent

# SRAMs
set by_master [dict create]
foreach inst $srams {
  dict lappend by_master [[$inst getMaster] getName] $inst
  set box [$inst getBBox]
  check sram/inside/[$inst getName] [expr {[$box xMin] >= [$die xMin] && [$box xMax] <= [$die xMax]
    && [$box yMin] >= [$die yMin] && [$box yMax] <= [$die yMax] && [$inst isFixed]}] "[$inst getOrient] at [um [$box xMin]] [um [$box yMin]]"
}
set overlaps {}
foreach first $srams {
  foreach second $srams {
    if {[string compare [$first getName] [$second getName]] >= 0} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
      lappend overlaps "[$first getName]/[$second getName]"
    }
  }
}
check sram/overlap [expr {[llength $overlaps] == 0}] "[llength $overlaps] overlapping pairs [lrange $overlaps 0 1]"
set sram_counts {}
foreach master {fakeram_256x128 fakeregfile_128x64 fakeregfile_32x46} {
  lappend sram_counts [expr {[dict exists $by_master $master] ? [llength [dict get $by_master $master]] : 0}]
}
check sram/count [expr {$sram_counts eq {2 1 4}}] "records, operand and tags: $sram_counts"

# pins face inward when their mean lies on the side of the macro nearer the core's centre
proc faces_inward {inst core_centre} {
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      set sum [expr {$sum + $x}]
      incr count
    }
  }
  if {$count == 0} {
    return 0
  }
  set pins [expr {$sum / $count - [centre_x $box]}]
  set centre [expr {$core_centre - [centre_x $box]}]
  return [expr {$pins * $centre > 0}]
}
set core_centre_x [$core xCenter]
set core_centre_y [$core yCenter]
# macros are snapped to the M4 tracks, so flush means within 0.1 um
set tolerance [expr {0.1 * $dbu}]
if {[dict exists $by_master fakeram_256x128]} {
  foreach inst [dict get $by_master fakeram_256x128] {
    set box [$inst getBBox]
    set at_edge [expr {abs([$box xMin] - [$core xMin]) <= $tolerance || abs([$box xMax] - [$core xMax]) <= $tolerance}]
    set flush_north [expr {abs([$box yMax] - [$core yMax]) <= $tolerance}]
    check sram/record/[$inst getName] [expr {$at_edge && $flush_north && [faces_inward $inst $core_centre_x]}] \
      "west or east edge, flush north, pins inward ([$inst getOrient])"
  }
}
if {[dict exists $by_master fakeregfile_32x46]} {
  foreach inst [dict get $by_master fakeregfile_32x46] {
    set box [$inst getBBox]
    set south [expr {[$box yMax] - [$core yMin] <= 0.45 * [$core dy]}]
    check sram/tag/[$inst getName] [expr {$south && [faces_inward $inst $core_centre_x]}] \
      "south of 45% of the height, pins towards the lookup channel ([$inst getOrient])"
  }
}
if {[dict exists $by_master fakeregfile_128x64]} {
  foreach inst [dict get $by_master fakeregfile_128x64] {
    set box [$inst getBBox]
    set centred [expr {abs([centre_x $box] - $core_centre_x) <= 0.15 * [$core dx]
      && abs([centre_y $box] - $core_centre_y) <= 0.15 * [$core dy]}]
    check sram/operand/[$inst getName] $centred "centre within 15% of the core's"
  }
}

# keep-outs: no row and no cell within the halo of an SRAM
set halo [expr {int($target_halo * $dbu) - 1}]
foreach inst $srams {
  set box [$inst getBBox]
  set xl [expr {[$box xMin] - $halo}]
  set yl [expr {[$box yMin] - $halo}]
  set xh [expr {[$box xMax] + $halo}]
  set yh [expr {[$box yMax] + $halo}]
  set intruders {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] > $xl && [$row_box xMin] < $xh && [$row_box yMax] > $yl && [$row_box yMin] < $yh} {
      lappend intruders [$row getName]
    }
  }
  foreach other [$block getInsts] {
    if {$other eq $inst || [[$other getMaster] isBlock]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMax] > $xl && [$other_box xMin] < $xh && [$other_box yMax] > $yl && [$other_box yMin] < $yh} {
      lappend intruders [$other getName]
    }
  }
  check keepout/[$inst getName] [expr {[llength $intruders] == 0}] \
    "[llength $intruders] rows or cells inside the halo [lrange $intruders 0 2]"
}

# pin sides
set south_pins {core_clk core_rst_n mem_rst_n scan_en cfg_* slice_index* in_*}
set north_pins {scan_in* scan_out* stat_* out_* mem_*}
set misplaced {}
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr count
  set name [$bterm getName]
  set box [$bterm getBBox]
  set side ""
  foreach pattern $south_pins {
    if {[string match $pattern $name]} {
      set side south
    }
  }
  foreach pattern $north_pins {
    if {[string match $pattern $name] && $name ne "mem_rst_n"} {
      set side north
    }
  }
  set on_south [expr {[$box yMin] <= [$die yMin]}]
  set on_north [expr {[$box yMax] >= [$die yMax]}]
  if {($side eq "south" && !$on_south) || ($side eq "north" && !$on_north) || $side eq ""} {
    lappend misplaced $name
  }
}
check pins/sides [expr {[llength $misplaced] == 0 && $count > 0}] "$count pins, [llength $misplaced] off their edge [lrange $misplaced 0 4]"
set clock_pin [$block findBTerm core_clk]
if {$clock_pin ne "NULL"} {
  set box [$clock_pin getBBox]
  check pins/core_clk [expr {[$box yMin] <= [$die yMin] && [$box xMin] - [$die xMin] <= 0.05 * [$die dx]}] \
    "core_clk at [um [$box xMin]] um from the west end of the south edge"
} else {
  check pins/core_clk 0 "no core_clk pin"
}

# pins and supply straps keep to the routing layers
set top_level [[[ord::get_db] getTech] findLayer $target_top_layer]
set top_number [$top_level getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$layer getName] ne $supply_pin_layer} {
          lappend high "[$bterm getName]:[$layer getName]"
        }
      } elseif {[$layer getRoutingLevel] > $top_number} {
        lappend high "[$bterm getName]:[$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_number} {
        lappend high "[$net getName]:[$layer getName]"
      }
    }
  }
}
check layers [expr {[llength $high] == 0}] "[llength [lsort -unique $high]] pins or straps above $target_top_layer [lrange [lsort -unique $high] 0 3]"

# spares for metal-only fixes
set domains [clock_domains $block $clock_ports]
set spare_clocks [dict create]
foreach inst [dict get $census flops] {
  set name [$inst getName]
  dict incr spare_clocks [expr {[dict exists $domains $name] ? [dict get $domains $name] : "none"}]
}
# no metal fix has been made at placement, so a spare in use is wired wrongly
set faults [concat [lmap inst [dict get $census used] {format "%s (in use)" [$inst getName]}] [dict get $census faults]]
check spares [expr {[llength $faults] == 0 && ![dict exists $spare_clocks none]}] \
  [format "%d spare cells in %d clusters, %.1f um2, flops by clock: %s; %d in use or misnamed %s" \
    [dict size $spares] [dict get $census clusters] $spare_area [expr {[dict size $spare_clocks] ? $spare_clocks : "none"}] \
    [llength $faults] [join [lrange $faults 0 2] ", "]]

# scan chains
set plain_flops {}
set scan_flops [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $spares [$inst getName]]} {
    continue
  }
  if {[string match {DFF*} $master]} {
    lappend plain_flops [$inst getName]
  } elseif {[string match {SDF*} $master]} {
    dict set scan_flops [$inst getName] 0
  }
}
set spare_flops [llength [dict get $census flops]]
check scan/flops [expr {[llength $plain_flops] == 0 && [dict size $scan_flops] > 0}] \
  "[dict size $scan_flops] scan flops and $spare_flops spare flops apart, [llength $plain_flops] plain [lrange $plain_flops 0 2]"

# the next scan flop on a net, through buffers
proc next_in_chain {net} {
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match {SDF*} $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return ""
}
proc reaches_port {net port} {
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return 0
}

set chain_clocks [dict create]
foreach chain $scan_chains {
  lassign $chain index clock
  set input [$block findBTerm "scan_in\[$index\]"]
  if {$input eq "NULL"} {
    check scan/chain$index 0 "no scan_in\[$index\]"
    continue
  }
  set length 0
  set mixed {}
  set last ""
  set flop [next_in_chain [$input getNet]]
  while {$flop ne ""} {
    set name [$flop getName]
    if {[dict get $scan_flops $name]} {
      break
    }
    dict set scan_flops $name 1
    incr length
    if {![dict exists $domains $name] || [dict get $domains $name] ne $clock} {
      lappend mixed $name
    }
    set last $flop
    set flop [next_in_chain [[$flop findITerm QN] getNet]]
  }
  set ends [expr {$last ne "" && [reaches_port [[$last findITerm QN] getNet] "scan_out\[$index\]"]}]
  set first_stage [expr {$last ne "" && [regexp {\.stage(\\?\[[0-9]+\\?\])?\$} [$last getName]]}]
  check scan/chain$index [expr {$length > 0 && $ends && !$first_stage}] \
    "$length flops from scan_in\[$index\] to scan_out\[$index\], last [expr {$last eq "" ? "none" : [$last getName]}]"
  check scan/chain$index/clock [expr {[llength $mixed] == 0}] "[llength $mixed] flops not on $clock [lrange $mixed 0 2]"
  dict incr chain_clocks $clock
}
set unchained [lmap name [dict keys $scan_flops] {expr {[dict get $scan_flops $name] ? [continue] : $name}}]
check scan/coverage [expr {[llength $unchained] == 0}] \
  "[llength $unchained] scan flops on no chain, spare flops apart ($spare_flops, on none by design) [lrange $unchained 0 2]"

# memory side at the north edge
set north_band [expr {[$core yMax] - 0.25 * [$core dy]}]
set memory_flops 0
set north_flops 0
set memory_spares 0
set north_spares 0
dict for {name clock} $domains {
  set inst [$block findInst $name]
  if {$clock ne "mem_clk" || [[$inst getMaster] isBlock]} {
    continue
  }
  set north [expr {[centre_y [$inst getBBox]] >= $north_band}]
  if {[dict exists $spares $name]} {
    incr memory_spares
    incr north_spares $north
  } else {
    incr memory_flops
    incr north_flops $north
  }
}
check memory_side [expr {$memory_flops > 0 && $north_flops >= 0.9 * $memory_flops}] \
  "$north_flops of $memory_flops MEM_CLK flops in the north quarter, and $north_spares of $memory_spares spare MEM_CLK flops apart"

if {$failures > 0} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed but [dict size $listed_misses] listed miss"
