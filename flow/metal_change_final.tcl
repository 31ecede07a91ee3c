source flow/libraries.tcl
set level $::env(LEVEL)
source flow/${level}_settings.tcl
set work $::env(WORK)
set results $::env(RESULTS)
set_thread_count $::env(THREADS)

# the patched database keeps what a DEF cannot hold (dont_touch, LOCKED
# cells, bus order), so the spliced wiring is written into it by the encoder,
# step by step as the DEF reader does
read_db $work/patched.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set encoder [odb::dbWireEncoder]
set input [open $work/wires.txt]
set count 0
foreach line [split [read $input] "\n"] {
  if {$line eq ""} {
    continue
  }
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    net {
      set net [$block findNet [lindex $fields 1]]
      if {$net eq "NULL"} {
        error "metal_change: no net [lindex $fields 1] in the patched database"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      set rule [$net getNonDefaultRule]
      set started 0
    }
    path {
      lassign $fields - name status taper
      set layer [$tech findLayer $name]
      if {!$started} {
        $encoder begin [odb::dbWire_create $net]
        set started 1
      }
      if {$rule ne "NULL" && !$taper} {
        $encoder newPath $layer $status [$rule getLayerRule $layer]
      } else {
        $encoder newPath $layer $status
      }
    }
    point {
      # with three integers the binding takes the overload with an extension
      if {[llength $fields] == 4} {
        $encoder addPoint [lindex $fields 1] [lindex $fields 2] [lindex $fields 3]
      } else {
        $encoder addPoint [lindex $fields 1] [lindex $fields 2]
      }
    }
    via {
      set via [$tech findVia [lindex $fields 1]]
      if {$via ne "NULL"} {
        $encoder addTechVia $via
      } else {
        set via [$block findVia [lindex $fields 1]]
        if {$via eq "NULL"} {
          error "metal_change: no via [lindex $fields 1]"
        }
        $encoder addVia $via
      }
    }
    rect {
      $encoder addRect {*}[lrange $fields 1 4]
    }
    end {
      if {$started} {
        $encoder end
      }
      incr count
    }
    default {
      error "metal_change: unknown wire step $line"
    }
  }
}
close $input
puts "metal_change: wiring of $count nets written"

# the database and DEF are written ahead of extraction, which drops the router's patches
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $results/6_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/6_final.spef
