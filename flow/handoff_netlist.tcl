source flow/libraries.tcl
set level $::env(LEVEL)
source flow/${level}_settings.tcl
set views $::env(VIEWS)

read_db $::env(ODB)

# The physical netlist keeps fill, decaps and taps with the supply pins of
# every cell, which they alone connect, for layout against schematic.
write_verilog -include_pwr_gnd $views/${level}_physical.v
write_verilog -remove_cells [concat $fill_cells $tap_master] $views/$level.v

# instance counts that the read-back checks
set physical 0
set instances [[ord::get_db_block] getInsts]
foreach instance $instances {
  if {[[$instance getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
    incr physical
  }
}
set output [open $::env(COUNTS) w]
puts $output "instances [llength $instances] physical $physical"
close $output
