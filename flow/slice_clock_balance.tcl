# free and SRAM branches of the slice's CORE_CLK tree held to its gated registers
# by delay buffers at the branch roots (flow/slice_clock_tree.tcl)

source flow/clock_balance.tcl

# mean late arrival at the sinks below a net, SRAM pins included
proc branch_arrival {root_net prefix} {
  set arrivals {}
  set pending [list $root_net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match ${prefix}* [$inst getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {![string match ICG* [[$inst getMaster] getName]]} {
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        lappend arrivals [get_property $pin arrival_max_rise]
      }
    }
  }
  return [mean $arrivals]
}

# delay buffers ahead of a branch buffer, nearest the root first
proc branch_delays {block branch} {
  set delays {}
  set iterm [[$block findInst $branch] findITerm A]
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ${branch}_delay_* [[$driver getInst] getName]]} {
      break
    }
    set delays [linsert $delays 0 [$driver getInst]]
    set iterm [[$driver getInst] findITerm A]
  }
  return $delays
}

# one more delay buffer next to the branch buffer, or one less
proc delay_add {block branch master} {
  set inst [$block findInst $branch]
  set input [$inst findITerm A]
  set net [$input getNet]
  set index 1
  while {[$block findInst ${branch}_delay_$index] ne "NULL"} {
    incr index
  }
  lassign [$inst getLocation] x y
  set dbu [$block getDefUnits]
  $input disconnect
  set output [spine_buffer $block ${branch}_delay_$index $master \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 1.08}] $net]
  $input connect $output
  return [list $net $output]
}
proc delay_remove {block branch} {
  set last [lindex [branch_delays $block $branch] end]
  set input_net [[$last findITerm A] getNet]
  set output_net [[$last findITerm Y] getNet]
  set branch_input [[$block findInst $branch] findITerm A]
  $branch_input disconnect
  odb::dbInst_destroy $last
  odb::dbNet_destroy $output_net
  $branch_input connect $input_net
  return [list $input_net]
}

# Each branch gets the number of buffers that the measured gap calls for, at
# the delay of one buffer measured on its chain. The nets whose pins change
# are returned.
proc balance_branches {block branches reference master tolerance} {
  set changed {}
  foreach branch $branches {
    set target [branch_arrival [[[$block findInst $reference] findITerm Y] getNet] $::clock_tree_prefix]
    set output [[[$block findInst $branch] findITerm Y] getNet]
    set arrival [branch_arrival $output $::clock_tree_prefix]
    set delays [branch_delays $block $branch]
    set step 16.0
    if {[llength $delays] > 0} {
      set first [get_pins [[lindex $delays 0] getName]/A]
      set last [get_pins [[lindex $delays end] getName]/Y]
      set step [expr {max(5.0, ([get_property $last arrival_max_rise] - [get_property $first arrival_max_rise]) / [llength $delays])}]
    }
    set count 0
    if {abs($target - $arrival) > $tolerance} {
      set count [expr {int(round(($target - $arrival) / $step))}]
      set count [expr {max($count, -[llength $delays])}]
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend changed {*}[delay_add $block $branch $master]
    }
    for {set index 0} {$index < -$count} {incr index} {
      lappend changed {*}[delay_remove $block $branch]
    }
    puts [format "slice clock balance: %s at %.1f ps against %.1f ps, %d delay buffers of %.1f ps, %+d" \
      $branch $arrival $target [llength $delays] $step $count]
  }
  return [lsort -unique $changed]
}
