proc clock_domains {block clock_ports} {
  set domains [dict create]
  foreach port $clock_ports {
    set queue [list [[$block findBTerm $port] getNet]]
    set seen [dict create]
    while {[llength $queue] > 0} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match {DFF*} $master] || [string match {SDF*} $master] || [[$inst getMaster] isBlock]} {
          dict set domains [$inst getName] $port
        } elseif {[string match {ICG*} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          dict set domains [$inst getName] $port
          lappend queue [[$inst findITerm GCLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend queue [$output getNet]
            }
          }
        }
      }
    }
  }
  return $domains
}

# the scan twins keep D, CLK and QN, so each flop is rebuilt in place with SE on scan_en
proc swap_scan_flops {block} {
  set db [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master -> drive flavour]} {
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach pin {D CLK QN} {
      lappend connections $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFH${drive}${flavour}] $name]
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops"
  return $swapped
}

# start points of a flop's data cone, through gates only
proc data_sources {inst} {
  set sources {}
  set queue [list [[$inst findITerm D] getNet]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      lappend sources port:[$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [$driver getMaster]
      if {[regexp {^(SDF|DFF|ICG)} [$master getName]] || [$master isBlock]} {
        lappend sources [$driver getName]
        continue
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  return $sources
}

# a flop fed from another domain or a port may be a synchronizer's first stage
proc foreign_fed {inst domains clock} {
  foreach source [data_sources $inst] {
    if {[string match port:* $source]} {
      return 1
    }
    if {![dict exists $domains $source] || [dict get $domains $source] ne $clock} {
      return 1
    }
  }
  return 0
}

# chains: list of {scan port index, clock port}; chains of one clock split the flops west to east
proc stitch_scan_chains {block chains band_um} {
  set dbu [$block getDefUnits]
  set clock_ports [lsort -unique [lmap chain $chains {lindex $chain 1}]]
  set domains [clock_domains $block $clock_ports]

  foreach port $clock_ports {
    set flops($port) {}
  }
  foreach inst [$block getInsts] {
    if {[string match {SDFH*} [[$inst getMaster] getName]]} {
      set name [$inst getName]
      if {![dict exists $domains $name]} {
        error "scan: [$inst getName] has no clock from $clock_ports"
      }
      lappend flops([dict get $domains $name]) $inst
    }
  }

  foreach port $clock_ports {
    set indices [lmap chain $chains {expr {[lindex $chain 1] eq $port ? [lindex $chain 0] : [continue]}}]
    set by_x [lsort -integer -index 1 [lmap inst $flops($port) {list $inst [lindex [$inst getLocation] 0]}]]
    set count [llength $by_x]
    set parts [llength $indices]
    for {set part 0} {$part < $parts} {incr part} {
      set first [expr {$part * $count / $parts}]
      set last [expr {($part + 1) * $count / $parts - 1}]
      set members [lmap item [lrange $by_x $first $last] {lindex $item 0}]

      # serpentine over bands from north to south
      set band [expr {int($band_um * $dbu)}]
      set keyed {}
      foreach inst $members {
        lassign [$inst getLocation] x y
        set row [expr {-($y / $band)}]
        set along [expr {$row % 2 == 0 ? $x : -$x}]
        lappend keyed [list $inst $row $along]
      }
      set order [lmap item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $item 0}]

      # a chain must not end on a synchronizer's first stage
      set tail [expr {[llength $order] - 1}]
      while {$tail > 0 && [foreign_fed [lindex $order $tail] $domains $port]} {
        incr tail -1
      }
      if {$tail < 0} {
        error "scan: no flop of $port can end a chain"
      }
      set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]

      set index [lindex $indices $part]
      set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
      foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
      }

      # the tied-off scan output moves onto the last flop's output
      set output [$block findBTerm "scan_out\[$index\]"]
      set old_net [$output getNet]
      $output disconnect
      $output connect $previous
      remove_dead_drivers $old_net
      puts "scan: chain $index on $port has [llength $order] flops, ends at [[lindex $order end] getName]"
    }
  }
}

proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] > 0} {
      return
    }
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
    odb::dbNet_destroy $net
    set net "NULL"
    foreach driver $drivers {
      set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}}]
      odb::dbInst_destroy $driver
      foreach input $inputs {
        if {$input ne "NULL"} {
          set net $input
        }
      }
    }
  }
}
