read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set file [open $::env(BOXES) w]

proc box_line {kind box} {
  global dbu
  return [format "%s %.3f %.3f %.3f %.3f" $kind \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

puts $file [box_line die [$block getDieArea]]

# macros and hardened blocks apart from standard cells, spare and clock cells apart again
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $file [box_line macro [$inst getBBox]]
  } elseif {[$master isFiller] || [string match TAPCELL* [$master getName]]} {
    continue
  } elseif {[regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} {
    # a spare that a metal-only change has wired in, apart from those still on their tie net
    set kind spare
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] eq "SIGNAL" && [[$iterm getMTerm] getName] ne "CLK"
          && [$net getName] ne "spare_${cluster}_low"} {
        set kind spare_used
      }
    }
    puts $file [box_line $kind [$inst getBBox]]
  } elseif {[string match "clkbuf*" [$inst getName]] || [string match "ctree*" [$inst getName]] || [string match "ICG*" [$master getName]]} {
    puts $file [box_line clock [$inst getBBox]]
  } else {
    puts $file [box_line cell [$inst getBBox]]
  }
}

# supply straps above the rails
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [[$wire getTechLayer] getName]
      if {$layer in {M5 M6 M7}} {
        puts $file [box_line strap_$layer $wire]
      }
    }
  }
}

# signal pins
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $file [box_line pin $box]
    }
  }
}
close $file
