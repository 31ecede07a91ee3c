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

# spare cells, counted apart
source [file join [file dirname [file normalize [info script]]] spare_cells.tcl]
set census [spare_census $block]
set faults [dict get $census faults]
if {[llength $faults]} {
  fail "$design: [llength $faults] cells named like spares are not spares, first [join [lrange $faults 0 2] {, }]"
}
set spare_names [dict create]
foreach inst [dict get $census spares] {
  dict set spare_names [$inst getName] 1
}
set spare_area 0.0

# A metal fix mends hold with spare inverters and buffers, whose names do
# not tell that use from any other, so every one in use counts as a hold buffer.
set used_names [dict create]
foreach inst [dict get $census used] {
  dict set used_names [$inst getName] [lindex [spare_name [$inst getName]] 1]
}
set used_hold 0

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
  if {[dict exists $spare_names [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  if {[regexp $hold_pattern [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr hold_masters $master_name
  } elseif {[dict exists $used_names [$inst getName]] && [dict get $used_names [$inst getName]] in {inv inv_strong buf}} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    incr used_hold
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
set summary [format "%s hold_buffer_pct %.2f (%d hold buffers, %.2f of %.2f um2 in %d standard cells, unused spares not included; %d unused spare cells of %.2f um2, %d macros and %d tap, fill and decap cells left out; %d spares in use counted as design cells, %d of them as hold buffers; rule: instance named hold<N>, or a spare inverter or buffer in use; limit under %g%%)" \
  [$block getName] $share $hold_count $hold_area $cell_area $cell_count \
  [dict size $spare_names] $spare_area $macro_count $physical_count \
  [dict size $used_names] $used_hold $limit_pct]
if {$share >= $limit_pct} {
  fail $summary
}
puts "hold_buffers PASS: $summary"
