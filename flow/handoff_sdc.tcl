source flow/libraries.tcl
source flow/handoff_slack.tcl
set level $::env(LEVEL)
source flow/${level}_settings.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set views $::env(VIEWS)
set_thread_count $::env(THREADS)

read_db $::env(ODB)
source $platform_dir/liberty_suppressions.tcl
foreach library [concat $cell_libraries($corner) $sram_libraries [block_libraries $corner]] {
  read_liberty $library
}
read_spef $views/$level.spef

# the constraints as the flow applies them to the built tree
sta::redirect_string_begin
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set sdc_messages [sta::redirect_string_end]
puts $sdc_messages
if {[regexp -line {^.*(not found|no valid objects).*$} $sdc_messages line]} {
  error "a constraint matches nothing: $line"
}

# slack on the applied constraints, for the read-back to match
set output [open $::env(REFERENCE) w]
foreach figure [slack_figures] {
  puts $output $figure
}
close $output

set written $::env(WORK)/${level}_${mode}_$corner.written.sdc
write_sdc -digits 4 $written
set input [open $written]
set lines [split [string trimright [read $input]] \n]
close $input

# clock arrival at a reference pin, in ps from the clock's rising edge
proc reference_arrival {pin clock side} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set paths [$vertex path_iterator rise $side]
  set times {}
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
      lappend times [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
    }
  }
  $paths finish
  if {![llength $times]} {
    error "no $side arrival of $clock at $pin"
  }
  return [sta::time_sta_ui [tcl::mathfunc::$side {*}$times]]
}

# port delays from the mean clock arrival
# A delay with a reference pin counts from the clock's arrival at that pin,
# the late arrival for -max and the early one for -min, for outputs too, as
# OpenSTA takes it. Each is written as the number it resolves to at this corner.
set body {}
set arrivals [dict create]
foreach line $lines {
  if {[regexp {^#|^current_design} $line]} {
    continue
  }
  if {![regexp {^set_(input|output)_delay (\S+) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line -> kind delay before pin after]} {
    lappend body $line
    continue
  }
  regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $before -> clock
  set sides [lmap side {min max} {expr {[string match "*-$side *" "$before$after"] ? $side : [continue]}}]
  if {![llength $sides]} {
    set sides {min max}
  }
  set options [regsub -all {\-(min|max) } "$before$after" ""]
  foreach side $sides {
    if {![dict exists $arrivals $clock $pin $side]} {
      dict set arrivals $clock $pin $side [reference_arrival $pin $clock $side]
    }
    set arrival [dict get $arrivals $clock $pin $side]
    set value [expr {$kind eq "input" ? $delay + $arrival : $delay - $arrival}]
    lappend body [format "set_%s_delay %.4f -%s %s" $kind $value $side $options]
  }
}

set notes {}
dict for {clock pins} $arrivals {
  dict for {pin sides} $pins {
    set times [lmap side [lsort -decreasing [dict keys $sides]] {format "%.1f ps %s" [dict get $sides $side] [string map {min early max late} $side]}]
    lappend notes "# The register nearest the mean $clock arrival on the final layout is $pin."
    lappend notes "# Its clock arrives [join $times { and }] at $corner, and the port delays of $clock below include that arrival."
  }
}
set first [lsearch -regexp $body {^set_(input|output)_delay}]
set body [linsert $body $first {*}$notes]

set output [open $views/${level}_${mode}_$corner.sdc w]
puts $output "# $level in $mode mode at $corner, the constraints as applied to the final layout"
puts $output "# times in ps, capacitances in fF"
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr gates
  }
}
if {$gates && $mode eq "shift"} {
  set count [expr {$gates == 1 ? "one clock gate (an ICG cell)" : "$gates clock gates (ICG cells)"}]
  set free [expr {$gates == 1 ? "the gate's SE stays" : "the gates' SE pins stay"}]
  puts $output "# The block has $count. Below, the scan flops' SE pins are held at 1"
  puts $output "# rather than scan_en, so that $free free. The kit's Liberty passes no"
  puts $output "# rising edge through a gate whose SE is held at 1, and its registers would go untimed."
}
puts $output "current_design $level"
puts $output [join $body \n]
close $output
