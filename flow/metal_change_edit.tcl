source flow/libraries.tcl
set level $::env(LEVEL)
source flow/${level}_settings.tcl
set work $::env(WORK)
set reports $::env(REPORTS)
set_thread_count $::env(THREADS)

read_db $::env(BASE_ODB)
set block [ord::get_db_block]

proc find_iterm {instance pin} {
  set inst [$::block findInst $instance]
  if {$inst eq "NULL"} {
    error "metal_change: no instance $instance"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal_change: $instance ([[$inst getMaster] getName]) has no pin $pin"
  }
  if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    error "metal_change: $instance/$pin is a supply pin"
  }
  return $iterm
}

# dont_touch cells and nets refuse new connections (ODB-0370), so the flag
# is lifted for the one edit and set again
proc with_touch {objects body} {
  set held {}
  foreach object $objects {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  uplevel 1 $body
  foreach object $held {
    $object setDoNotTouch 1
  }
}

# edits, in the order of the change file
set touched [dict create]
set loose [dict create]
set connections {}
set input [open $work/edits.txt]
foreach line [split [read $input] "\n"] {
  if {$line eq ""} {
    continue
  }
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    new_net {
      set name [lindex $fields 1]
      if {[$block findNet $name] ne "NULL"} {
        error "metal_change: net $name exists already"
      }
      set net [odb::dbNet_create $block $name]
      $net setSigType SIGNAL
      dict set touched $name $net
      lappend connections "new net $name"
    }
    disconnect {
      lassign $fields - instance pin
      set iterm [find_iterm $instance $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "metal_change: $instance/$pin is not connected"
      }
      with_touch [list [$iterm getInst] $net] {
        $iterm disconnect
      }
      dict set touched [$net getName] $net
      if {[$iterm isInputSignal]} {
        dict set loose "$instance/$pin" [$net getName]
      }
      lappend connections "disconnect $instance/$pin from [$net getName]"
    }
    connect {
      lassign $fields - instance pin name
      set iterm [find_iterm $instance $pin]
      if {[$iterm getNet] ne "NULL"} {
        error "metal_change: $instance/$pin is on [[$iterm getNet] getName]; disconnect it first"
      }
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial]} {
        error "metal_change: no signal net $name"
      }
      with_touch [list [$iterm getInst] $net] {
        $iterm connect $net
      }
      dict set touched $name $net
      dict unset loose "$instance/$pin"
      lappend connections "connect $instance/$pin to $name"
    }
    layers {
      lassign $fields - bottom top
      set route_layers $bottom-$top
    }
    default {
      error "metal_change: unknown edit $line"
    }
  }
}
close $input

# a pin taken off a net must land on another, and each net keeps one driver
dict for {pin net} $loose {
  error "metal_change: input $pin was taken off $net and left open"
}
dict for {name net} $touched {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers > 1 || ($drivers == 0 && $loads > 0)} {
    error "metal_change: net $name has $drivers drivers and $loads loads"
  }
}

# the changed nets lose their wires, everything else stays as it was
set changed [open $work/changed.txt w]
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $changed $name
}
close $changed
set file [open $reports/connections.txt w]
foreach line $connections {
  puts $file $line
}
close $file
if {[info exists route_layers]} {
  set file [open $work/route_layers.txt w]
  puts $file $route_layers
  close $file
} else {
  file delete $work/route_layers.txt
}
puts "metal_change: [llength $connections] edits, [dict size $touched] nets changed"

write_db $work/patched.odb
write_def $work/patched.def
