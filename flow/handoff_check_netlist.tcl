source flow/libraries.tcl
set level $::env(LEVEL)
set views $::env(VIEWS)

proc fail {message} {
  puts "handoff FAIL: $::level physical netlist: $message"
  exit 1
}

# the masters need no timing here
suppress_message ORD 2011

read_lef $technology_lef
foreach lef [concat $cell_lefs $sram_lefs $::env(BLOCK_LEFS)] {
  read_lef $lef
}
if {[catch {
  read_verilog $views/${level}_physical.v
  link_design $level
} message]} {
  fail $message
}

set instances [[ord::get_db_block] getInsts]
set physical 0
foreach instance $instances {
  if {[[$instance getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
    incr physical
  }
}
set input [open $::env(COUNTS)]
set expected [read $input]
close $input
set found "instances [llength $instances] physical $physical"
if {$found ne [string trim $expected]} {
  fail "$found, the database has [string trim $expected]"
}
puts "handoff PASS: $level physical netlist: $found, as in the database"
