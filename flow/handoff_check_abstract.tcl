source flow/libraries.tcl
set level $::env(LEVEL)
set views $::env(VIEWS)

proc fail {message} {
  puts "handoff FAIL: $::level abstract: $message"
  exit 1
}

read_lef $technology_lef
read_lef $views/$level.lef
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL" || ![$master isBlock]} {
  fail "$level.lef holds no block $level"
}
if {![llength [$master getObstructions]]} {
  fail "$level.lef has no obstructions"
}
set lef_pins {}
set supply_pins {}
foreach terminal [$master getMTerms] {
  if {[$terminal getSigType] in {POWER GROUND}} {
    lappend supply_pins [$terminal getName]
  } else {
    lappend lef_pins [$terminal getName]
  }
}
set lef_pins [lsort $lef_pins]

# ports of the netlist, bus by bit
set input [open $views/$level.v]
set text [read $input]
close $input
set netlist_ports {}
foreach {match msb lsb name} [regexp -all -inline -line {^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $text] {
  if {$msb eq ""} {
    lappend netlist_ports $name
    continue
  }
  for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
    lappend netlist_ports "$name\[$bit\]"
  }
}
if {[lsort $netlist_ports] ne $lef_pins} {
  fail "the pins of $level.lef ([llength $lef_pins]) differ from the ports of $level.v ([llength $netlist_ports])"
}

# each timing view, with the pins of the abstract
set views_read 0
foreach library [lsort [glob -nocomplain $views/${level}_*.lib]] {
  read_liberty $library
  set name [file rootname [file tail $library]]
  set cell [get_lib_cells -quiet $name/$level]
  if {$cell eq ""} {
    fail "[file tail $library] has no cell $level"
  }
  # the model writer gives the supply pins as inputs without arcs
  set names {}
  foreach pin [get_lib_pins $name/$level/*] {
    if {[get_name $pin] ni $supply_pins} {
      lappend names [get_name $pin]
    }
  }
  set bits {}
  foreach pin $names {
    if {[lsearch -glob $names "$pin\\\[*"] < 0} {
      lappend bits $pin
    }
  }
  if {[lsort $bits] ne $lef_pins} {
    fail "the pins of [file tail $library] ([llength $bits]) differ from those of $level.lef ([llength $lef_pins])"
  }
  incr views_read
}
if {$views_read < 2} {
  fail "$views_read timing views"
}
puts "handoff PASS: $level abstract: [llength $lef_pins] signal pins and [llength [$master getObstructions]] obstructions, the same pins in $level.v and $views_read timing views"
