# CORE_CLK balance between the slices' registers and the top's own
# The slices' registers stand at their clock pin plus the insertion that the
# slice's view states. The top's register tree hangs behind a chain of delay
# buffers at the port, which sets its arrival to theirs.

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc spine_buffer {block name master x y input} {
  set dbu [$block getDefUnits]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $net
}

# the slice's own insertion at SS, from its view
proc slice_view_insertion {} {
  set view [open [file join $::env(SLICE_VIEWS) acu_slice_SS.lib]]
  set text [read $view]
  close $view
  if {![regexp {pin\("core_clk"\).*?timing_type : max_clock_tree_path;.*?values\("([0-9.]+)"\)} $text -> insertion]} {
    error "clock balance: no max_clock_tree_path for core_clk in the slice's view"
  }
  return $insertion
}

# mean arrival, late at SS
proc slice_register_arrival {insertion} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "acu_slice"} {
      set pin [get_pins [$inst getName]/core_clk]
      lappend arrivals [expr {[get_property $pin arrival_max_rise] + $insertion}]
    }
  }
  return [mean $arrivals]
}
# The chain's buffers speed up more from SS to FF than the spine's wires and
# the slices' trees do, so the top's registers are set after the slices'
# by top_register_offset at SS and stand about as far before them at FF.
proc register_target {insertion} {
  return [expr {[slice_register_arrival $insertion] + $::top_register_offset}]
}
proc top_register_arrival {} {
  set arrivals {}
  foreach pin [get_pins -quiet [all_registers -clock [get_clocks CORE_CLK] -clock_pins]] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      lappend arrivals $arrival
    }
  }
  return [mean $arrivals]
}

# the chain, first buffer at the port first
proc chain_buffers {block} {
  set chain {}
  set iterm [[$block findInst register_clock_drive] findITerm A]
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match register_clock_delay_* [[$driver getInst] getName]]} {
      break
    }
    set chain [linsert $chain 0 [$driver getInst]]
    set iterm [[$driver getInst] findITerm A]
  }
  return $chain
}

# Buffers are added and taken out at the port's end of the chain, where every
# net is a few microns long, so the chain's long wire to the register tree is
# never rebuilt. New buffers go in the row above the chain. The nets whose
# pins change are returned.
proc chain_add {block master count prefix} {
  set first [lindex [chain_buffers $block] 0]
  set first_input [$first findITerm A]
  set port_net [$first_input getNet]
  lassign [$first getLocation] x y
  set dbu [$block getDefUnits]
  set net $port_net
  set changed [list $port_net]
  for {set index 1} {$index <= $count} {incr index} {
    set net [spine_buffer $block ${prefix}_$index $master \
      [expr {double($x) / $dbu + 2.0 * ($index - 1)}] [expr {double($y) / $dbu + 1.08}] $net]
    lappend changed $net
  }
  $first_input disconnect
  $first_input connect $net
  return $changed
}
proc chain_remove {block count} {
  set changed {}
  for {set index 0} {$index < $count} {incr index} {
    set chain [chain_buffers $block]
    if {[llength $chain] < 2} {
      break
    }
    lassign $chain first second
    set port_net [[$first findITerm A] getNet]
    set output_net [[$first findITerm Y] getNet]
    set second_input [$second findITerm A]
    $second_input disconnect
    odb::dbInst_destroy $first
    odb::dbNet_destroy $output_net
    $second_input connect $port_net
    set changed [list $port_net]
  }
  return $changed
}

# the chain set again on a routed database, from its extracted wires
# Every chain buffer first takes the given master.
proc balance_chain {block master tolerance prefix} {
  foreach inst [chain_buffers $block] {
    if {[$inst getMaster] ne $master} {
      $inst swapMaster $master
    }
  }
  set insertion [slice_view_insertion]
  set target [register_target $insertion]
  set before [top_register_arrival]
  set chain [chain_buffers $block]
  set first [get_pins [[lindex $chain 0] getName]/A]
  set last [get_pins [[lindex $chain end] getName]/Y]
  set delay [expr {([get_property $last arrival_max_rise] - [get_property $first arrival_max_rise]) / [llength $chain]}]
  set count [expr {int(round(($target - $before) / $delay))}]
  set changed {}
  if {abs($target - $before) > $tolerance && $count > 0} {
    set changed [chain_add $block $master $count $prefix]
  } elseif {abs($target - $before) > $tolerance && $count < 0} {
    set changed [chain_remove $block [expr {-$count}]]
  } else {
    set count 0
  }
  set after [top_register_arrival]
  puts [format "clock balance: target %.1f ps, top registers %.1f ps, chain of %d buffers of %.1f ps, %+d buffers, top registers now %.1f ps" \
    $target $before [llength $chain] $delay $count $after]
  return $changed
}
