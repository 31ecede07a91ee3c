proc fail {message} {
  puts "hold_buffers FAIL: $message"
  exit 1
}

set limit_pct 10.0

# a database, or a DEF read over the kit's LEFs
if {[info exists ::env(ODB)]} {
  set design $::env(ODB)
  if {![file isfile $design]} {
    fail "$design not found"
  }
  if {[catch {read_db $design} message]} {
    fail "cannot read $design: $message"
  }
} elseif {[info exists ::env(DEF)]} {
  set design $::env(DEF)
  if {![file isfile $design]} {
    fail "$design not found"
  }
  source [file join [file dirname [file normalize [info script]]] .. flow libraries.tcl]
  if {[catch {
    read_lef $technology_lef
    foreach lef [concat $cell_lefs $sram_lefs] {
      read_lef $lef
    }
    read_def $design
  } message]} {
    fail "cannot read $design: $message"
  }
} else {
  fail "set ODB (or DEF) to the design"
}
set block [ord::get_db_block]
if {$block == "NULL"} {
  fail "$design holds no block"
}
set dbu [$block getDefUnits]

# OpenROAD's repair_timing names every buffer that it inserts for hold
# hold<N> (hold1, hold2, ...), under the parent's path in a hierarchical
# database, so the rule is the last path element matching hold<N>.
set hold_pattern {^(.*/)?hold[0-9]+$}
set hold_area 0.0
set hold_count 0
set hold_masters [dict create]
set cell_area 0.0
set cell_count 0
set macro_count 0
set physical_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set type [$master getType]
  if {$type eq "BLOCK" || [$master isBlock]} {
    incr macro_count
    continue
  }
  if {$type in {CORE_SPACER CORE_WELLTAP ENDCAP} || [regexp {^(DECAP|FILLER|TAPCELL)} $master_name]} {
    incr physical_count
    continue
  }
  if {![string match CORE* $type]} {
    fail "$design: instance [$inst getName] has a master of class $type"
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  if {[regexp $hold_pattern [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr hold_masters $master_name
  }
}
if {$cell_count == 0} {
  fail "$design has no standard cell"
}

# a hold buffer must be a buffer or a delay cell
foreach {master_name count} $hold_masters {
  if {![regexp {^(BUF|HB|DLY)} $master_name]} {
    fail "$design: $count instances named like hold buffers are $master_name, not a buffer"
  }
}

set share [expr {100.0 * $hold_area / $cell_area}]
set summary [format "%s hold_buffer_pct %.2f (%d hold buffers, %.2f of %.2f um2 in %d standard cells; %d macros and %d tap, fill and decap cells left out; rule: instance named hold<N>; limit under %g%%)" \
  [$block getName] $share $hold_count $hold_area $cell_area $cell_count $macro_count $physical_count $limit_pct]
if {$share >= $limit_pct} {
  fail $summary
}
puts "hold_buffers PASS: $summary"
