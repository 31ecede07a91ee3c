source flow/libraries.tcl
set level $::env(LEVEL)
source flow/${level}_settings.tcl
set work $::env(WORK)
set reports $::env(REPORTS)
set_thread_count $::env(THREADS)

# a session from the DEF, since making nets special after read_db crashes the router
read_lef $technology_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
foreach name $blocks {
  read_lef [file join $::env(SLICE_VIEWS) $name.lef]
}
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
