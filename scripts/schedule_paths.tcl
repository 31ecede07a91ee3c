proc fail {message} {
  puts "schedule_paths FAIL: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "set $name"
  }
  return $default
}

proc picoseconds {seconds} {
  return [sta::time_sta_ui $seconds]
}

set root [file normalize [file join [file dirname [info script]] ..]]
setting FLOW_HOME
source $root/flow/libraries.tcl
set corner [setting CORNER]
if {$corner ni {SS TT FF}} {
  fail "CORNER is $corner, not SS, TT or FF"
}
set top [setting TOP acu_slice]
set netlist [setting NETLIST]
set spef [setting SPEF]
set sdc_files [setting SDC_FILES "$root/constraints/${top}_func.sdc $root/constraints/$top.sdc"]
foreach file [concat $netlist $spef $sdc_files] {
  if {![file isfile $file]} {
    fail "$file not found"
  }
}

# libraries of the corner, a hardened block from its timing view
set block_libraries [setting BLOCK_LIBERTY none]
if {$block_libraries eq "none"} {
  set block_libraries {}
}
suppress_msg 1212
foreach library [concat $cell_libraries($corner) $sram_libraries $block_libraries] {
  if {![file isfile $library]} {
    fail "$library not found"
  }
  read_liberty $library
}
set block_cells {}
foreach library $block_libraries {
  set file [open $library]
  set found [regexp {cell\s*\(\s*"?([A-Za-z0-9_]+)} [read $file] -> cell_name]
  close $file
  if {!$found} {
    fail "$library holds no cell"
  }
  lappend block_cells $cell_name
}
if {[catch {
  read_verilog $netlist
  link_design $top
} message]} {
  fail "cannot link $top: $message"
}
if {[catch {read_spef $spef} message]} {
  fail "cannot read $spef: $message"
}

# constraints, read after the parasitics since the port budgets count from the built tree
set ::clock_tree_built 1
sta::redirect_string_begin
set status [catch {
  foreach sdc $sdc_files {
    read_sdc $sdc
  }
} message]
set sdc_messages [sta::redirect_string_end]
if {$status} {
  fail "cannot read $sdc_files: $message"
}
if {[regexp -line {^.*(not found|no valid objects).*$} $sdc_messages line]} {
  fail "a constraint matches nothing: $line"
}
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation

# clock trees of the level, stage by stage from each clock port
# A cell whose output is part of the clock network is a stage of the tree,
# any other clock pin is a sink. A stage that is not a buffer or an inverter
# starts a branch of its own. Arrivals are late rising arrivals, as in
# scripts/clock_tree.tcl.
proc spread {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
  return [format "least_ps %.1f mean_ps %.1f most_ps %.1f spread_ps %.1f" \
    [lindex $sorted 0] $mean [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  set sources [get_property $clock sources]
  set nets [get_nets -quiet [lmap source $sources {get_full_name $source}]]
  if {![llength $nets]} {
    fail "no net at the source of $name"
  }
  set frontier [lmap net $nets {list $net root}]
  set stage 0
  set sink_arrivals [dict create]
  set latest [dict create]
  set slowest [dict create]
  set seen [dict create]
  while {[llength $frontier]} {
    incr stage
    set next {}
    set rows [dict create]
    foreach entry $frontier {
      lassign $entry net branch
      foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set instance [get_cells -of_objects $pin]
        set outputs {}
        foreach output [get_pins -of_objects $instance -filter "direction==output"] {
          if {[sta::is_clock $output]} {
            lappend outputs $output
          }
        }
        if {![llength $outputs]} {
          if {[get_property $pin is_register_clock]} {
            dict incr rows $branch,sinks
            set kind $branch
            if {[get_property $instance ref_name] in $::block_cells} {
              set kind "$branch,[get_property $instance ref_name]"
            }
            set arrival [get_property $pin arrival_max_rise]
            set slew [get_property $pin slew_max_rise]
            dict lappend sink_arrivals $kind $arrival
            if {![dict exists $latest $kind] || $arrival > [lindex [dict get $latest $kind] 1]} {
              dict set latest $kind [list [get_full_name $pin] $arrival $slew]
            }
            if {![dict exists $slowest $kind] || $slew > [lindex [dict get $slowest $kind] 2]} {
              dict set slowest $kind [list [get_full_name $pin] $arrival $slew]
            }
          }
          continue
        }
        set key [get_full_name $instance]
        if {[dict exists $seen $key]} {
          continue
        }
        dict set seen $key 1
        set master [get_property $instance ref_name]
        set library_cell [get_lib_cells -of_objects $instance]
        set below $branch
        if {![get_property $library_cell is_buffer] && ![get_property $library_cell is_inverter]} {
          set below $key
        }
        dict lappend rows $branch,masters $master
        foreach output $outputs {
          dict lappend rows $branch,arrivals [get_property $output arrival_max_rise]
          lappend next [list [get_nets -of_objects $output] $below]
        }
      }
    }
    foreach branch [lsort -unique [lmap key [dict keys $rows] {lindex [split $key ,] 0}]] {
      set masters [expr {[dict exists $rows $branch,masters] ? [dict get $rows $branch,masters] : {}}]
      set sinks [expr {[dict exists $rows $branch,sinks] ? [dict get $rows $branch,sinks] : 0}]
      set line [format "%s %s tree %s %s stage %d cells %d sinks %d" $top $corner $name $branch $stage [llength $masters] $sinks]
      if {[llength $masters]} {
        append line " output " [spread [dict get $rows $branch,arrivals]]
        set counts [dict create]
        foreach master $masters {
          dict incr counts $master
        }
        append line " masters " [join [lmap {master count} $counts {format %s:%d $master $count}] " "]
      }
      puts $line
    }
    set frontier $next
  }
  if {![dict size $sink_arrivals]} {
    fail "$name reaches no register"
  }
  dict for {branch arrivals} $sink_arrivals {
    puts [format "%s %s tree %s %s sinks %d %s" $top $corner $name $branch [llength $arrivals] [spread $arrivals]]
    foreach {label pins} [list latest $latest slowest $slowest] {
      lassign [dict get $pins $branch] pin arrival slew
      puts [format "%s %s tree %s %s %s %s arrival_ps %.1f slew_ps %.1f" $top $corner $name $branch $label $pin $arrival $slew]
    }
  }
  set arrivals [concat {*}[dict values $sink_arrivals]]
  puts [format "%s %s tree %s sinks %d %s" $top $corner $name [llength $arrivals] [spread $arrivals]]
}

# the four named paths, by startpoint and endpoint groups
# {name {start cells} {end pins}}, all inside the slice
set slice_groups {
  tag_lookup
    {u_lookup.u_tag*.u_ram}
    {u_lookup.u_tag*.u_ram/wen_in u_lookup.u_tag*.u_ram/waddr_in* u_lookup.u_tag*.u_ram/wdata_in*}
  combine_forward
    {u_combine.written_value* u_combine.forward*}
    {u_combine.u_operands.u_ram/wdata_in* u_combine.written_value*/D}
  operand_rmw
    {u_combine.u_operands.u_ram}
    {u_combine.u_operands.u_ram/wdata_in* u_combine.written_value*/D}
  scan_fanout
    {u_scan.result_* u_scan.old_value* u_output.count* u_output.out_valid*}
    {u_output.slot*/D}
}
set groups {}
if {$top eq "acu_slice"} {
  set groups $slice_groups
}

# hold buffers that repair put in front of an endpoint, walked back from it
proc hold_buffers {pins} {
  set count 0
  foreach pin $pins {
    set net [get_nets -quiet -of_objects $pin]
    while {$net ne ""} {
      set driver ""
      foreach candidate [get_pins -quiet -of_objects $net -filter "direction==output"] {
        set driver $candidate
      }
      if {$driver eq ""} {
        break
      }
      set instance [get_cells -of_objects $driver]
      if {![regexp {^hold[0-9]+$} [get_full_name $instance]]} {
        break
      }
      incr count
      set input [get_pins -of_objects $instance -filter "direction==input"]
      set net [get_nets -quiet -of_objects $input]
    }
  }
  return $count
}

set results {}
foreach {name starts ends} $groups {
  set start_cells [get_cells -quiet $starts]
  if {![llength $start_cells]} {
    fail "$name: no cell matches $starts"
  }
  set end_pins [get_pins -quiet $ends]
  if {![llength $end_pins]} {
    fail "$name: no pin matches $ends"
  }
  set buffers [hold_buffers $end_pins]
  foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -path_delay $side -from $start_cells -to $end_pins -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
      fail "$name: no $check path from $starts to $ends"
    }
    # a path object lasts only until the next timing search
    set path_end [lindex $paths 0]
    if {[$path_end is_unconstrained]} {
      fail "$name: the $check path from $starts to $ends is unconstrained"
    }
    set slack [picoseconds [$path_end slack]]
    set capture [picoseconds [$path_end target_clk_delay]]
    set endpoint [get_full_name [$path_end pin]]
    set pins [[$path_end path] pins]
    set launch_pin ""
    foreach pin $pins {
      if {[get_property $pin is_register_clock]} {
        set launch_pin $pin
        break
      }
    }
    if {$launch_pin eq ""} {
      fail "$name: the $check path to $endpoint starts at no register clock pin"
    }
    set launch [get_property $launch_pin arrival_${side}_rise]
    puts [format "%s %s %s %s slack_ps %.1f launch_ps %.1f capture_ps %.1f from %s to %s" \
      $top $corner $name $check $slack $launch $capture [get_full_name $launch_pin] $endpoint]
    lappend results [format "%s %s %.1f" $name $check $slack]
  }
  puts [format "%s %s %s endpoints %d start_cells %d hold_buffers %d" $top $corner $name \
    [llength $end_pins] [llength $start_cells] $buffers]
}

# the paths in full
foreach {name starts ends} $groups {
  puts "\n$name"
  report_checks -path_delay max -from [get_cells $starts] -to [get_pins $ends] -format full_clock_expanded -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -from [get_cells $starts] -to [get_pins $ends] -format full_clock_expanded -digits 1
}

if {![llength $results]} {
  puts "schedule_paths PASS: $top $corner clock trees only, the named paths lie in acu_slice"
} else {
  puts "schedule_paths PASS: $top $corner [join $results {, }] ps"
}
