source flow/libraries.tcl
set level $::env(LEVEL)
source flow/${level}_settings.tcl
set work $::env(WORK)
set reports $::env(REPORTS)
set_thread_count $::env(THREADS)

read_lef $technology_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
foreach name $blocks {
  read_lef [file join $::env(SLICE_VIEWS) $name.lef]
}

if {$::env(STEP) eq "check"} {
  # the splice, every net with regular wiring as in the final database, checked
  # by the router's own rules in the boxes round the new wiring
  read_def $work/spliced.def
  set block [ord::get_db_block]
  set output [open $::env(CHECK_REPORT).part w]
  set index 0
  set total 0
  set file [open $work/check_boxes.txt]
  foreach line [split [string trim [read $file]] "\n"] {
    file delete -force $work/check_box.rpt
    drt::check_drc -box $line -output_file $work/check_box.rpt -marker_name change_$index
    set count [[$block findMarkerCategory change_$index] getMarkerCount]
    puts "check box $index ($line): $count markers"
    if {[file exists $work/check_box.rpt]} {
      set part [open $work/check_box.rpt]
      puts -nonewline $output [read $part]
      close $part
    } elseif {$count > 0} {
      error "check box $index: $count markers and no report"
    }
    incr total $count
    incr index
  }
  close $file
  # the count beside the report, for the route step to compare with the markers that it reads
  puts $output "markers counted $total in $index boxes"
  close $output
  file rename -force $::env(CHECK_REPORT).part $::env(CHECK_REPORT)
  exit
}

# a session from the DEF, since making nets special after read_db crashes the router
read_def $work/held.def

# the change file may keep the new wiring on a range of layers
if {[file exists $work/route_layers.txt]} {
  set layers [string trim [read [open $work/route_layers.txt]]]
  set_routing_layers -signal $layers -clock $layers
} else {
  set_routing_layers -signal $routing_layers -clock $clock_routing_layers
}

global_route -allow_congestion -congestion_report_file $reports/congestion_change.rpt
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

write_def $work/routed.def
