# CORE_CLK tree of the slice, built from its sinks
# The tree builder gave the gated branch seven buffer levels and the free
# branch a chain of nine delay buffers to match, so the slowest register
# stood 320 ps behind the slice pin. Here the sinks of each branch are split
# by median cuts: a leaf buffer drives each group of at most
# clock_leaf_size sinks, and branch buffers stand at the centres of the
# groups named by clock_branch_depths. The clock gate is moved to the centre
# of its sinks and sized up, and a root buffer at the pin drives the gate
# and the free branch, which delay buffers then hold to the gated arrival.

source flow/slice_clock_balance.tcl

proc centre {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

# halves at the median of the longer extent
proc halves {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
  set middle [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 $middle-1] [lrange $sorted $middle end]]
}

proc split_times {items times} {
  set groups [list $items]
  for {set index 0} {$index < $times} {incr index} {
    set next {}
    foreach group $groups {
      lappend next {*}[halves $group]
    }
    set groups $next
  }
  return $groups
}

proc split_to_size {items size diameter} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $size && ($extent <= $diameter || [llength $items] == 1)} {
    return [list $items]
  }
  set groups {}
  foreach half [halves $items] {
    lappend groups {*}[split_to_size $half $size $diameter]
  }
  return $groups
}

# a buffer at the centre of the sinks under it, for each level below the input net
# Items are {iterm x y}. Depths count median cuts from the branch root.
proc build_branch {block prefix items depths input} {
  global clock_leaf_size clock_leaf_diameter clock_leaf_buffer clock_branch_buffer
  if {[llength $depths] == 0} {
    set leaf_master [[ord::get_db] findMaster $clock_leaf_buffer]
    set index 0
    foreach group [split_to_size $items $clock_leaf_size $clock_leaf_diameter] {
      set net [spine_buffer $block ${prefix}_leaf_$index $leaf_master {*}[centre $group] $input]
      foreach item $group {
        [lindex $item 0] connect $net
      }
      incr index
    }
    return $index
  }
  set branch_master [[ord::get_db] findMaster $clock_branch_buffer]
  set times [lindex $depths 0]
  set rest [lmap depth [lrange $depths 1 end] {expr {$depth - $times}}]
  set leaves 0
  set index 0
  foreach group [split_times $items $times] {
    set net [spine_buffer $block ${prefix}_$index $branch_master {*}[centre $group] $input]
    incr leaves [build_branch $block ${prefix}_$index $group $rest $net]
    incr index
  }
  return $leaves
}

# leaves first, then branch buffers over nearby leaves
# Free registers lie in a band along the south edge with a few far outliers,
# and median cuts by count gave one branch buffer both, with 100 ps of slew.
proc build_from_leaves {block prefix items input} {
  global clock_leaf_size clock_leaf_diameter clock_leaf_buffer clock_branch_buffer clock_branch_fanout clock_branch_diameter
  set leaf_master [[ord::get_db] findMaster $clock_leaf_buffer]
  set branch_master [[ord::get_db] findMaster $clock_branch_buffer]
  set leaves {}
  foreach group [split_to_size $items $clock_leaf_size $clock_leaf_diameter] {
    lappend leaves [list $group {*}[centre $group]]
  }
  set index 0
  set leaf_index 0
  foreach branch [split_to_size $leaves $clock_branch_fanout $clock_branch_diameter] {
    set net [spine_buffer $block ${prefix}_$index $branch_master {*}[centre $branch] $input]
    foreach leaf $branch {
      lassign $leaf group x y
      set leaf_net [spine_buffer $block ${prefix}_${index}_leaf_$leaf_index $leaf_master $x $y $net]
      foreach item $group {
        [lindex $item 0] connect $leaf_net
      }
      incr leaf_index
    }
    incr index
  }
  return $leaf_index
}

proc clock_sinks {net} {
  set items {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set dbu [[[$iterm getInst] getBlock] getDefUnits]
    lappend items [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  return $items
}

set port_net [[$block findBTerm core_clk] getNet]
set gate [$block findInst $clock_gate_instance]
set gated_net [[$gate findITerm GCLK] getNet]
set gated_items [clock_sinks $gated_net]
set free_items {}
foreach item [clock_sinks $port_net] {
  if {[[lindex $item 0] getInst] ne $gate} {
    lappend free_items $item
  }
}
foreach item [concat $gated_items $free_items] {
  [lindex $item 0] disconnect
}

# SRAM clock pins
# Each SRAM gets a leaf of its own beside its pins, fed by a branch buffer
# of their own at the gate. Hung on the nearest branch buffer of the
# registers, they stood 16 ps behind the registers' mean, and on the gate's
# buffer, 40 ps ahead, and slowed the registers by 13 ps.
set sram_items {}
set gated_registers {}
foreach item $gated_items {
  if {[[[[lindex $item 0] getInst] getMaster] isBlock]} {
    lappend sram_items $item
  } else {
    lappend gated_registers $item
  }
}

# root at the pin, the gate and its buffer at the centre of their sinks
set port_box [[$block findBTerm core_clk] getBBox]
set pin_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {[$port_box yMax] / double($dbu)}]
set root_net [spine_buffer $block ${clock_tree_prefix}_root [[ord::get_db] findMaster $clock_tree_root_buffer] \
  {*}[list [expr {$pin_x + $clock_root_offset}] [expr {$pin_y + 1.0}]] $port_net]
lassign [centre $gated_items] gate_x gate_y
$gate setLocation [expr {int($gate_x * $dbu)}] [expr {int($gate_y * $dbu)}]
$gate swapMaster [[ord::get_db] findMaster $clock_gate_cell]
[$gate findITerm CLK] disconnect
[$gate findITerm CLK] connect $root_net

# a strong buffer beside the gate drives the branch buffers, since the gate
# itself drove them with 158 ps of slew
set gate_output [spine_buffer $block ${clock_tree_prefix}_gated [[ord::get_db] findMaster $clock_gate_buffer] \
  [expr {$gate_x + 2.0}] $gate_y $gated_net]
set gated_leaves [build_branch $block ${clock_tree_prefix}_gated $gated_registers $clock_gated_depths $gate_output]
set free_root [spine_buffer $block ${clock_tree_prefix}_free [[ord::get_db] findMaster $clock_branch_buffer] \
  {*}[centre $free_items] $root_net]
set free_leaves [build_from_leaves $block ${clock_tree_prefix}_free $free_items $free_root]

set leaf_master [[ord::get_db] findMaster $clock_leaf_buffer]
# a few microns from the gate, which with its buffer was the slice's worst
# point of static drop (run 27)
set sram_branch [spine_buffer $block ${clock_tree_prefix}_sram [[ord::get_db] findMaster $clock_branch_buffer] \
  [expr {$gate_x - 6.0}] $gate_y $gated_net]
set sram_index 0
foreach item $sram_items {
  set sram [[lindex $item 0] getInst]
  if {![info exists sram_leaf($sram)]} {
    set sram_box [$sram getBBox]
    set x [lindex $item 1]
    set leaf_x [expr {$x < ([$sram_box xMin] + [$sram_box xMax]) / 2.0 / $dbu ? [$sram_box xMin] / double($dbu) - 4.0 : [$sram_box xMax] / double($dbu) + 2.0}]
    set sram_leaf($sram) [spine_buffer $block ${clock_tree_prefix}_sram_$sram_index $leaf_master $leaf_x [lindex $item 2] $sram_branch]
    incr sram_index
  }
  [lindex $item 0] connect $sram_leaf($sram)
}
puts [format "slice clock tree: gate at %.1f %.1f um, %d gated leaves, %d free leaves, %d SRAM leaves" \
  $gate_x $gate_y $gated_leaves $free_leaves $sram_index]

# legal sites for the new buffers, then the free and SRAM branches held to
# the gated registers by delay buffers at their roots
join_fence_groups $fence_groups
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set delay_master [[ord::get_db] findMaster $clock_delay_cell]
for {set round 0} {$round < 3} {incr round} {
  balance_branches $block [list ${clock_tree_prefix}_free ${clock_tree_prefix}_sram] ${clock_tree_prefix}_gated \
    $delay_master $clock_branch_tolerance
  estimate_parasitics -placement
}
