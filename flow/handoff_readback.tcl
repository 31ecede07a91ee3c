source flow/libraries.tcl
source flow/handoff_slack.tcl
set level $::env(LEVEL)
source flow/${level}_settings.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set views $::env(VIEWS)
set tolerance_ps $::env(TOLERANCE_PS)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$views/${level}_${mode}_$corner.sdc"}]
set label "$level $mode $corner"

proc fail {message} {
  puts "handoff FAIL: $::label: $message"
  exit 1
}

# the SDC stands alone
set input [open $sdc]
set text [read $input]
close $input
if {[regexp -line {^\s*source\s.*$|^.*(/opt/|/var/|/work/|/home/|-reference_pin).*$} $text line]} {
  fail "$sdc needs more than itself: $line"
}

suppress_msg 1212
foreach library [concat $cell_libraries($corner) $sram_libraries [block_libraries $corner]] {
  read_liberty $library
}
if {[catch {
  read_verilog $views/$level.v
  link_design $level
  read_spef $views/$level.spef
} message]} {
  fail $message
}

# every net with a load has parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing {}
foreach line [split $annotation \n] {
  if {[regexp {^ (\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq "" || [llength [get_fanout -from $pin -flat -pin_levels 1]] >= 2} {
      lappend missing $name
    }
  }
}
if {[llength $missing]} {
  fail [format "%d nets without parasitics, first %s" [llength $missing] [lrange $missing 0 4]]
}

sta::redirect_string_begin
set status [catch {read_sdc $sdc} message]
set sdc_messages [sta::redirect_string_end]
puts $sdc_messages
if {$status} {
  fail "cannot read $sdc: $message"
}
if {[regexp -line {^.*(Warning|Error|not found|no valid objects).*$} $sdc_messages line]} {
  fail "$sdc: $line"
}

# every register timed
# The slack comparison below cannot see a register that both sessions leave
# untimed, as the kit's clock gate does once its SE is held at 1.
set untimed [untimed_register_pins]
if {[llength $untimed]} {
  fail [format "%d register data pins untimed, first %s" [llength $untimed] [join [lrange $untimed 0 4] {, }]]
}

# slack against the applied constraints
set input [open $::env(REFERENCE)]
set expected [dict create]
foreach line [split [string trim [read $input]] \n] {
  dict set expected [lrange $line 0 1] [lindex $line 2]
}
close $input
set found [dict create]
foreach figure [slack_figures] {
  dict set found [lrange $figure 0 1] [lindex $figure 2]
}
set worst 0.0
set misses {}
dict for {key value} $expected {
  if {![dict exists $found $key]} {
    lappend misses "$key missing"
    continue
  }
  set read [dict get $found $key]
  if {$read eq $value} {
    continue
  }
  if {$read ne "none" && $value ne "none"} {
    set difference [expr {abs($read - $value)}]
    set worst [expr {max($worst, $difference)}]
    if {$difference > $tolerance_ps} {
      lappend misses "$key $read ps against $value"
    }
  } elseif {$read ne $value} {
    lappend misses "$key $read against $value"
  }
}
dict for {key value} $found {
  if {![dict exists $expected $key]} {
    lappend misses "$key not in the reference"
  }
}

set result [format "%s setup wns_ps %s (applied %s), hold wns_ps %s (applied %s), %d figures, largest difference %.3f ps" \
  $label [dict get $found {setup all}] [dict get $expected {setup all}] [dict get $found {hold all}] [dict get $expected {hold all}] \
  [dict size $expected] $worst]
if {[llength $misses]} {
  fail "$result; [llength $misses] beyond $tolerance_ps ps, first [join [lrange $misses 0 4] {, }]"
}
puts "handoff PASS: $result"
