# Spare cells are told apart by name and wiring together. A cell named like
# a spare whose inputs are all on its cluster's tie-low net and whose output
# has no net is an unused spare. One that a metal fix has wired into the logic
# is a spare in use, which the checks count with the design's cells. A name of
# no spare kind, or a master of another kind, is a fault.

# kind, master, tied inputs, output
set spare_kinds {
  inv {^INVx} {A} Y
  inv_strong {^INVx} {A} Y
  buf {^BUFx} {A} Y
  nand2 {^NAND2x} {A B} Y
  nor2 {^NOR2x} {A B} Y
  and2 {^AND2x} {A B} Y
  or2 {^OR2x} {A B} Y
  xor2 {^XOR2x} {A B} Y
  aoi22 {^AOI22x} {A1 A2 B1 B2} Y
  oai22 {^OAI22x} {A1 A2 B1 B2} Y
  flop {^SDFHx} {D SE SI} QN
  tie_low {^TIELOx} {} L
  tie_high {^TIEHIx} {} H
}

# cluster and kind of a spare's name, or an empty list
proc spare_name {name} {
  if {[regexp {^spare_([0-9]+)_(inv_strong|inv|buf|nand2|nor2|and2|or2|xor2|aoi22|oai22|flop)_[0-9]+$} $name -> cluster kind]
      || [regexp {^spare_([0-9]+)_(tie_low|tie_high)$} $name -> cluster kind]} {
    return [list $cluster $kind]
  }
  return {}
}

# unused, used, or the fault of an instance named spare_*
proc spare_state {inst} {
  global spare_kinds
  set parsed [spare_name [$inst getName]]
  if {$parsed eq ""} {
    return "fault: no spare kind in the name"
  }
  lassign $parsed cluster kind
  set master [[$inst getMaster] getName]
  foreach {known pattern inputs output} $spare_kinds {
    if {$known eq $kind} {
      break
    }
  }
  if {![regexp $pattern $master]} {
    return "fault: $kind on $master"
  }
  set tie spare_${cluster}_low
  set state unused
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set on [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {$pin in $inputs && $on ne $tie} {
      set state used
    } elseif {$pin eq $output && $kind eq "tie_low"} {
      if {$on ne $tie || [llength [$net getBTerms]]} {
        set state used
      } else {
        foreach other [$net getITerms] {
          if {![string match spare_${cluster}_* [[$other getInst] getName]]} {
            set state used
          }
        }
      }
    } elseif {$pin eq $output && $on ne ""} {
      set state used
    }
  }
  return $state
}

# unused spares, spares in use and faults of a block
proc spare_census {block} {
  set spares {}
  set used {}
  set faults {}
  set clusters [dict create]
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    set state [spare_state $inst]
    if {$state eq "unused"} {
      lappend spares $inst
    } elseif {$state eq "used"} {
      lappend used $inst
    } else {
      lappend faults "[$inst getName] ([string range $state 7 end])"
      continue
    }
    dict set clusters [lindex [spare_name [$inst getName]] 0] 1
  }
  set flops [lmap inst $spares {expr {[string match spare_*_flop_* [$inst getName]] ? $inst : [continue]}}]
  return [dict create spares $spares used $used flops $flops clusters [dict size $clusters] faults $faults]
}
