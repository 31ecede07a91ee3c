# CORE_CLK to the slices, built by hand after the register tree
# The tree builder drove four slice pins from one buffer over 400 um of wire
# (550 ps of slew, slice pins 513 ps after the port), then delayed the top's
# registers by 27 buffers to match. Here a buffered spine runs from the port
# up the west edge and east along the centre channel to its midpoint, and a
# balanced two-level branch reaches the four slice columns, where one buffer
# drives the north and the south slice pin of its column. Its nets keep
# double spacing on M6 and M7. The top's register tree is then delayed by a
# chain at its root until its mean arrival matches the slices' registers,
# the slice pin plus the insertion in the slice's view.

source flow/clock_balance.tcl

# non-leaf clock nets are estimated as routed, spaced wide on M6 and M7
set_wire_rc -clock {*}$clock_wire_rc

# a chain of buffers from one point to another, one every step um
proc spine_run {block prefix master from to step input} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $step)))}]
  set net $input
  for {set index 1} {$index <= $count} {incr index} {
    set fraction [expr {double($index) / $count}]
    set along [expr {$fraction * $length}]
    set leg [expr {abs($y1 - $y0)}]
    if {$along <= $leg} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $leg)}]
      set y $y1
    }
    set net [spine_buffer $block ${prefix}_$index $master $x $y $net]
  }
  return $net
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  set dbu [[[$iterm getInst] getBlock] getDefUnits]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set spine_master [[ord::get_db] findMaster $spine_buffer_cell]
set delay_master [[ord::get_db] findMaster $spine_delay_cell]
set port_net [[$block findBTerm core_clk] getNet]
set port_box [[$block findBTerm core_clk] getBBox]
set port_xy [list [expr {double([$port_box xMax]) / $dbu + 2.0}] [expr {double([$port_box yMin]) / $dbu + 2.0}]]

# slice pins by column, west to east
set columns [dict create]
foreach {iterm net_name} $slice_clock_pins {
  lassign [pin_centre $iterm] x y
  dict lappend columns [expr {int(round($x))}] $iterm
}
set column_keys [lsort -integer [dict keys $columns]]
if {[llength $column_keys] != 4} {
  error "clock spine: expected four slice columns, found [llength $column_keys]"
}
set column_x {}
set pin_y {}
foreach key $column_keys {
  set pins [dict get $columns $key]
  lappend column_x [mean [lmap iterm $pins {lindex [pin_centre $iterm] 0}]]
  lappend pin_y {*}[lmap iterm $pins {lindex [pin_centre $iterm] 1}]
}
set channel_y [mean $pin_y]
set centre_x [expr {([lindex $column_x 0] + [lindex $column_x 3]) / 2.0}]
set west_x [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2.0}]
set east_x [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2.0}]

# trunk to the centre of the channel, then a balanced branch to each column
set root_net [spine_buffer $block slice_clock_root $spine_master {*}$port_xy $port_net]
set centre_net [spine_run $block slice_clock_trunk $spine_master $port_xy [list $centre_x $channel_y] $spine_step $root_net]
foreach {side side_x first} [list west $west_x 0 east $east_x 2] {
  set side_net [spine_run $block slice_clock_$side $spine_master [list $centre_x $channel_y] [list $side_x $channel_y] $spine_step $centre_net]
  for {set column $first} {$column < $first + 2} {incr column} {
    set x [lindex $column_x $column]
    set tap_net [spine_run $block slice_clock_column$column $spine_master [list $side_x $channel_y] [list $x $channel_y] $spine_step $side_net]
    foreach iterm [dict get $columns [lindex $column_keys $column]] {
      $iterm connect $tap_net
    }
  }
}
puts [format "clock spine: trunk to %.1f %.1f um, columns at %s um" $centre_x $channel_y [join [lmap x $column_x {format %.1f $x}] " "]]

set slice_insertion [slice_view_insertion]

# delay chain at the root of the register tree
# A strong buffer beside the tree's root drives it, because the chain stands
# at the port and its last BUFx2 drove the wire to the root with 251 ps of slew.
set tree_roots {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [$inst getName] ne "slice_clock_root"} {
    lappend tree_roots $iterm
  }
}
set root_inst [[lindex $tree_roots 0] getInst]
lassign [$root_inst getLocation] root_x root_y
set drive_net [spine_buffer $block register_clock_drive $spine_master \
  [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}] $port_net]
foreach iterm $tree_roots {
  $iterm disconnect
  $iterm connect $drive_net
}
set register_roots [list [[$block findInst register_clock_drive] findITerm A]]
set chain_net $port_net
set chain_count 0
estimate_parasitics -placement
set target [register_target $slice_insertion]
set top_arrival [top_register_arrival]
puts [format "clock spine: target %.1f ps (slice pin plus %.1f, plus %.1f), top registers %.1f ps" $target $slice_insertion $top_register_offset $top_arrival]

# Each round adds most of the buffers that the last measured delay per buffer
# calls for, or takes the last one out after an overshoot, since the slice
# pins move a little with every change of the port's load.
set buffer_delay $spine_delay_estimate
set chain {}
for {set round 0} {$round < $spine_chain_limit} {incr round} {
  set target [register_target $slice_insertion]
  if {abs($top_arrival - $target) <= $spine_tolerance} {
    break
  }
  set before $top_arrival
  if {$top_arrival < $target} {
    set count [expr {max(1, int(0.8 * ($target - $top_arrival) / $buffer_delay))}]
    for {set index 0} {$index < $count} {incr index} {
      incr chain_count
      set chain_net [spine_buffer $block register_clock_delay_$chain_count $delay_master \
        [expr {[lindex $port_xy 0] + 2.0 * $chain_count}] [expr {[lindex $port_xy 1] + 2.0}] $chain_net]
      lappend chain $chain_net
    }
  } elseif {[llength $chain] > 0} {
    set count -1
    set last [$block findInst register_clock_delay_$chain_count]
    set chain [lrange $chain 0 end-1]
    set chain_net [expr {[llength $chain] > 0 ? [lindex $chain end] : $port_net}]
    set last_net [[$last findITerm Y] getNet]
    odb::dbInst_destroy $last
    odb::dbNet_destroy $last_net
    incr chain_count -1
  } else {
    break
  }
  foreach iterm $register_roots {
    $iterm disconnect
    $iterm connect $chain_net
  }
  estimate_parasitics -placement
  set top_arrival [top_register_arrival]
  if {$count > 0} {
    set buffer_delay [expr {max(1.0, ($top_arrival - $before) / $count)}]
  }
}
set target [register_target $slice_insertion]
puts [format "clock spine: %d delay buffers, top registers %.1f ps, target %.1f ps" $chain_count $top_arrival $target]

# wide spacing for the non-leaf clock nets
# Nets whose loads are all buffers get the rule: the spine, the delay chain
# and the inner levels of the register trees. Leaf nets keep the default
# rule for pin access.
create_ndr -name clock_trunk -spacing $clock_ndr
set wide 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads 0
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set leaf 1
      }
    }
  }
  if {$loads > 0 && !$leaf} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr wide
  }
}
puts "clock spine: $wide non-leaf clock nets on the wide-spacing rule"
