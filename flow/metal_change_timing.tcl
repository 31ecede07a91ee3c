source flow/libraries.tcl
set level $::env(LEVEL)
source flow/${level}_settings.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

# one corner a session, as sign-off times them
read_db $::env(ODB)
source $platform_dir/liberty_suppressions.tcl
foreach library [concat $cell_libraries($corner) $sram_libraries [block_libraries $corner]] {
  read_liberty $library
}

# parasitics ahead of the constraints, whose port budgets take their
# reference registers from the extracted arrivals, as sign-off does
read_spef $::env(SPEF)
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# setup and hold, overall and through each changed net
set output [open $::env(OUT) w]
foreach {kind side} {setup max hold min} {
  puts $output [format "%s %s %s %s wns_ps %.1f tns_ps %.1f" $::env(NAME) $mode $corner $kind \
    [sta::time_sta_ui [sta::worst_slack_cmd $side]] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
}
set block [ord::get_db_block]
foreach name [split [string trim [read [open $::env(NETS)]]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  foreach {kind property} {setup slack_max hold slack_min} {
    set worst ""
    foreach pin [concat {*}$loads] {
      set slack [get_property $pin $property]
      if {[string is double -strict $slack] && ![string match -nocase *inf* $slack]
          && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
    if {$worst ne ""} {
      puts $output [format "%s %s %s %s net %s loads %d slack_ps %.1f" $::env(NAME) $mode $corner $kind $name \
        [llength $loads] $worst]
    }
  }
}
close $output
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
