# worst setup and hold slack in ps, overall, by path group and at every signal port
proc slack_figures {} {
  set figures {}
  foreach {check side} {setup max hold min} {
    lappend figures [list $check all [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]]
    foreach group [lsort [sta::path_group_names]] {
      set worst [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1 -endpoint_path_count 1]
      if {[llength $worst]} {
        set slack [format %.3f [sta::time_sta_ui [[lindex $worst 0] slack]]]
        lappend figures [list $check group:[string map {" " _} $group] $slack]
      }
    }
    set ports [dict create]
    foreach port [get_ports *] {
      if {[get_property $port direction] in {power ground}} {
        continue
      }
      dict set ports [get_full_name $port] $port
    }
    foreach name [lsort [dict keys $ports]] {
      set slack [get_property [dict get $ports $name] slack_$side]
      set slack [expr {[string is double -strict $slack] && abs($slack) < 1e20 ? [format %.3f $slack] : "none"}]
      lappend figures [list $check port:$name $slack]
    }
  }
  return $figures
}

# register data pins that no case analysis holds and no setup check reaches
proc untimed_register_pins {} {
  set pins {}
  foreach pin [all_registers -data_pins] {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) >= 1e20} {
      lappend pins [get_full_name $pin]
    }
  }
  return $pins
}
