# Cells added by the tree builder and the repairs join no placement group, and
# the legalizer keeps them out of an exclusive region. In the slice's first
# layout the MEM_CLK leaf buffers and the buffers that fed the memory side were
# all set down in a line along the south edge of its fence, so each drove its
# loads over up to 70 um of M2 and M3: the 78 flops over the clock-pin slew
# limit and most of the slew misses of that layout. Before each legalization
# a cell that is in no group joins a fenced group when every load that it
# drives belongs to that group; cells that drive a port stay out. The search
# goes back from each member that joins, so a tree joins level by level.
proc join_fence_groups {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set group [$block findGroup $name]
    if {$group eq "NULL"} {
      error "groups: no placement group $name"
    }
    set pending [$group getInsts]
    set seen [dict create]
    set joined 0
    while {[llength $pending] > 0} {
      set next {}
      foreach member $pending {
        foreach input [$member getITerms] {
          if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
            continue
          }
          foreach driver [[$input getNet] getITerms] {
            if {![$driver isOutputSignal]} {
              continue
            }
            set candidate [$driver getInst]
            set key [$candidate getName]
            if {[dict exists $seen $key] || [$candidate getGroup] ne "NULL" || [[$candidate getMaster] isBlock]
                || [$candidate getPlacementStatus] in {FIRM LOCKED COVER}} {
              continue
            }
            dict set seen $key 1
            set loads 0
            set inside 1
            foreach output [$candidate getITerms] {
              if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
              }
              if {[llength [[$output getNet] getBTerms]] > 0} {
                set inside 0
                break
              }
              foreach load [[$output getNet] getITerms] {
                if {![$load isInputSignal]} {
                  continue
                }
                incr loads
                set load_group [[$load getInst] getGroup]
                if {$load_group eq "NULL" || [$load_group getName] ne $name} {
                  set inside 0
                  break
                }
              }
              if {!$inside} {
                break
              }
            }
            if {$inside && $loads > 0} {
              $group addInst $candidate
              lappend next $candidate
              incr joined
            }
          }
        }
      }
      set pending $next
    }
    set area 0.0
    foreach inst [$group getInsts] {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set dbu [$block getDefUnits]
    set box [lindex [[$group getRegion] getBoundaries] 0]
    set region_area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
    puts [format "groups: %d cells joined %s, now %d cells filling %.1f%% of its fence" $joined $name \
      [llength [$group getInsts]] [expr {100.0 * $area / $region_area}]]
  }
}
