# Spare cells for metal-only fixes
# Each cluster is a group of LVT cells with a tie-low cell that ties every
# spare input. Outputs are left without a net. The supply pins are joined
# here, since global_connect passes over a dont_touch cell. The flops are
# clocked as ordinary sinks of the tree, so they are placed before it and left
# free of dont_touch until it is built: a dont_touch sink stops the tree
# builder.

set spare_mix {
  inv INVx2 2
  inv_strong INVx4 1
  buf BUFx4 1
  nand2 NAND2x1 2
  nor2 NOR2x1 2
  and2 AND2x2 1
  or2 OR2x2 1
  xor2 XOR2x2 1
  aoi22 AOI22x1 1
  oai22 OAI22x1 1
  flop SDFHx1 2
}
set spare_flavour _ASAP7_75t_L

# area of one cluster with its flops, in um2
proc spare_cluster_area {block} {
  global spare_mix spare_flavour tie_low tie_high
  set db [ord::get_db]
  set dbu [$block getDefUnits]
  set area 0.0
  foreach {kind cell count} $spare_mix {
    set master [$db findMaster $cell$spare_flavour]
    set area [expr {$area + $count * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  foreach tie [list $tie_low $tie_high] {
    set master [$db findMaster [lindex $tie 0]]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

proc spare_area {block insts} {
  set dbu [$block getDefUnits]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

proc spare_cells {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc spare_flops {block} {
  set found {}
  foreach inst [spare_cells $block] {
    if {[string match spare_*_flop_* [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# free sites of the legalized rows, as {y orient {x0 x1 ...}} by row
# Spares go into the gaps that legalization left, nearest their cluster's
# centre, so that no design cell moves. Inserted ahead of legalization, six
# clusters in the slice's memory-side fence moved 3,266 of its cells by up
# to 27 um and overflowed the global route.
proc spare_free_rows {block} {
  global spare_rows spare_site_width
  set rows [$block getRows]
  set spare_site_width [[[lindex $rows 0] getSite] getWidth]
  set base [[[lindex $rows 0] getBBox] yMin]
  set pitch [[[lindex $rows 0] getBBox] dy]
  foreach row $rows {
    set base [expr {min($base, [[$row getBBox] yMin])}]
  }
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  array set taken {}
  foreach box $boxes {
    set first [expr {int(floor(double([$box yMin] - $base) / $pitch))}]
    set last [expr {int(ceil(double([$box yMax] - $base) / $pitch)) - 1}]
    for {set index $first} {$index <= $last} {incr index} {
      lappend taken($index) [list [$box xMin] [$box xMax]]
    }
  }
  set spare_rows {}
  foreach row $rows {
    set box [$row getBBox]
    set index [expr {([$box yMin] - $base) / $pitch}]
    set gaps {}
    set cursor [$box xMin]
    if {[info exists taken($index)]} {
      foreach interval [lsort -integer -index 0 $taken($index)] {
        lassign $interval start end
        if {$start > $cursor} {
          lappend gaps $cursor [expr {min($start, [$box xMax])}]
        }
        set cursor [expr {max($cursor, $end)}]
      }
    }
    if {$cursor < [$box xMax]} {
      lappend gaps $cursor [$box xMax]
    }
    lappend spare_rows [list [$box yMin] [$row getOrient] [$box xMin] $gaps]
  }
}

# the free site nearest x y for a master, taken out of the map
proc spare_site {block master x y region} {
  global spare_rows spare_site_width
  set width [$master getWidth]
  set best {}
  set best_distance 1e18
  set index 0
  foreach row $spare_rows {
    lassign $row row_y orient origin gaps
    set dy [expr {abs($row_y - $y)}]
    if {$dy < $best_distance} {
      foreach {start end} $gaps {
        set first [expr {$origin + int(ceil(double($start - $origin) / $spare_site_width)) * $spare_site_width}]
        if {$first + $width > $end} {
          continue
        }
        set wanted [expr {$origin + int(round(double($x - $width / 2 - $origin) / $spare_site_width)) * $spare_site_width}]
        set last [expr {$origin + int(floor(double($end - $width - $origin) / $spare_site_width)) * $spare_site_width}]
        set site_x [expr {min(max($wanted, $first), $last)}]
        set distance [expr {abs($site_x + $width / 2 - $x) + $dy}]
        if {$distance < $best_distance && [spare_fence_at $block $site_x $row_y] eq $region
            && [spare_fence_at $block [expr {$site_x + $width}] [expr {$row_y + [$master getHeight]}]] eq $region} {
          set best [list $index $site_x $row_y $orient]
          set best_distance $distance
        }
      }
    }
    incr index
  }
  if {$best eq ""} {
    error "spares: no free site for [$master getName] near [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
  }
  lassign $best index site_x row_y orient
  set row [lindex $spare_rows $index]
  set gaps {}
  foreach {start end} [lindex $row 3] {
    if {$site_x >= $start && $site_x + $width <= $end} {
      if {$site_x > $start} {
        lappend gaps $start $site_x
      }
      if {$end > $site_x + $width} {
        lappend gaps [expr {$site_x + $width}] $end
      }
    } else {
      lappend gaps $start $end
    }
  }
  lset spare_rows $index 3 $gaps
  return [list $site_x $row_y $orient]
}

# the exclusive region that holds a point, or NULL
proc spare_fence_at {block x y} {
  foreach region [$block getRegions] {
    if {[$region getRegionType] ne "EXCLUSIVE"} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        return $region
      }
    }
  }
  return NULL
}

# cluster centres on a grid over the logic
# A point is kept where placed cells fill at least min_fill of the pitch square
# around it, clear of the macros by keep_out.
proc spare_grid {block x0 y0 x1 y1 pitch min_fill keep_out} {
  set dbu [$block getDefUnits]
  set columns [expr {max(1, int(floor(($x1 - $x0) / $pitch)))}]
  set rows [expr {max(1, int(floor(($y1 - $y0) / $pitch)))}]
  set step_x [expr {($x1 - $x0) / $columns}]
  set step_y [expr {($y1 - $y0) / $rows}]
  array set filled {}
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
      lappend macros [list [expr {[$box xMin] / double($dbu) - $keep_out}] [expr {[$box yMin] / double($dbu) - $keep_out}] \
        [expr {[$box xMax] / double($dbu) + $keep_out}] [expr {[$box yMax] / double($dbu) + $keep_out}]]
      continue
    }
    if {[$master isFiller] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    set column [expr {int(floor((([$box xMin] + [$box xMax]) / 2.0 / $dbu - $x0) / $step_x))}]
    set row [expr {int(floor((([$box yMin] + [$box yMax]) / 2.0 / $dbu - $y0) / $step_y))}]
    if {$column < 0 || $column >= $columns || $row < 0 || $row >= $rows} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set key $column,$row
    set filled($key) [expr {[info exists filled($key)] ? $filled($key) + $area : $area}]
  }
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$x0 + ($column + 0.5) * $step_x}]
      set y [expr {$y0 + ($row + 0.5) * $step_y}]
      set key $column,$row
      if {![info exists filled($key)] || $filled($key) < $min_fill * $step_x * $step_y} {
        continue
      }
      set clear 1
      foreach macro $macros {
        lassign $macro mx0 my0 mx1 my1
        if {$x > $mx0 && $x < $mx1 && $y > $my0 && $y < $my1} {
          set clear 0
          break
        }
      }
      if {$clear} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

# one cluster at x y um; with_flops 0 leaves the flops out
proc spare_cluster {block index x y clock_net with_flops} {
  global spare_mix spare_flavour tie_low tie_high
  set db [ord::get_db]
  set dbu [$block getDefUnits]
  set region [spare_fence_at $block [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]]
  set group NULL
  if {$region ne "NULL"} {
    set group [lindex [$region getGroups] 0]
  }
  set cells {}
  foreach {kind cell count} $spare_mix {
    if {$kind eq "flop" && !$with_flops} {
      continue
    }
    for {set n 0} {$n < $count} {incr n} {
      lappend cells [list spare_${index}_${kind}_$n [$db findMaster $cell$spare_flavour] $kind]
    }
  }
  lappend cells [list spare_${index}_tie_low [$db findMaster [lindex $tie_low 0]] tie_low]
  lappend cells [list spare_${index}_tie_high [$db findMaster [lindex $tie_high 0]] tie_high]

  set low [odb::dbNet_create $block spare_${index}_low]
  set made {}
  foreach cell $cells {
    lassign $cell name master kind
    set inst [odb::dbInst_create $block $master $name]
    lassign [spare_site $block $master [expr {int($x * $dbu)}] [expr {int($y * $dbu)}] $region] site_x site_y orient
    $inst setOrient $orient
    $inst setLocation $site_x $site_y
    $inst setPlacementStatus PLACED
    if {$group ne "NULL"} {
      $group addInst $inst
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set pin [$mterm getName]
      if {[$mterm getSigType] eq "POWER"} {
        $iterm connect [$block findNet VDD]
      } elseif {[$mterm getSigType] eq "GROUND"} {
        $iterm connect [$block findNet VSS]
      } elseif {$kind eq "tie_low" && $pin eq [lindex $tie_low 1]} {
        $iterm connect $low
      } elseif {$kind eq "flop" && $pin eq "CLK"} {
        $iterm connect $clock_net
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    if {$kind ne "flop"} {
      $inst setDoNotTouch 1
    }
    lappend made $inst
  }
  return $made
}

# clusters over the logic and, at a top, along the links
# spare_fence_clocks maps an exclusive region to the clock port of its flops.
proc place_spares {block} {
  global spare_pitch spare_min_fill spare_keep_out spare_clock spare_fence_clocks spare_links
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set x0 [expr {[$core xMin] / double($dbu)}]
  set y0 [expr {[$core yMin] / double($dbu)}]
  set x1 [expr {[$core xMax] / double($dbu)}]
  set y1 [expr {[$core yMax] / double($dbu)}]
  if {[info exists ::spare_logic_window]} {
    lassign $::spare_logic_window x0 y0 x1 y1
  }
  set points [spare_grid $block $x0 $y0 $x1 $y1 $spare_pitch $spare_min_fill $spare_keep_out]
  spare_free_rows $block
  set index 0
  set clusters 0
  foreach point $points {
    lassign $point x y
    set region [spare_fence_at $block [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]]
    set clock_net [spare_clock_net $block $spare_clock]
    if {$region ne "NULL" && [dict exists $spare_fence_clocks [$region getName]]} {
      set clock_net [[$block findBTerm [dict get $spare_fence_clocks [$region getName]]] getNet]
    }
    spare_cluster $block $index $x $y $clock_net 1
    incr index
    incr clusters
  }
  set link_clusters 0
  if {[info exists spare_links]} {
    foreach point $spare_links {
      lassign $point x y
      spare_cluster $block $index $x $y NULL 0
      incr index
      incr link_clusters
    }
  }
  set cells [spare_cells $block]
  puts [format "spares: %d clusters over the logic, %d along the links, %d cells, %.1f um2" \
    $clusters $link_clusters [llength $cells] [spare_area $block $cells]]
  return $cells
}

# the net that clocks the spare flops outside any fence: a port or a clock gate's output
proc spare_clock_net {block source} {
  set bterm [$block findBTerm $source]
  if {$bterm ne "NULL"} {
    return [$bterm getNet]
  }
  set inst [$block findInst $source]
  if {$inst eq "NULL"} {
    error "spares: no clock port or gate $source"
  }
  return [[$inst findITerm GCLK] getNet]
}

# the top's logic lies west of the slices, and its links run along the north
# and south margins and the channel between the rows of slices
proc top_spare_places {block margin} {
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set west 1e18
  set columns {}
  set rows {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "acu_slice"} {
      continue
    }
    set box [$inst getBBox]
    set west [expr {min($west, [$box xMin] / double($dbu))}]
    lappend columns [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend rows [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  set columns [lsort -real -unique $columns]
  set rows [lsort -real -index 0 -unique $rows]
  set core_low [expr {[$core yMin] / double($dbu)}]
  set core_high [expr {[$core yMax] / double($dbu)}]
  lassign [lindex $rows 0] south_low south_high
  lassign [lindex $rows end] north_low north_high
  set lines [list [expr {($core_low + $south_low) / 2}] [expr {($south_high + $north_low) / 2}] [expr {($north_high + $core_high) / 2}]]
  set links {}
  foreach y $lines {
    foreach x $columns {
      lappend links [list $x $y]
    }
  }
  set window [list [expr {[$core xMin] / double($dbu)}] $core_low [expr {$west - $margin}] $core_high]
  return [list $window $links]
}
