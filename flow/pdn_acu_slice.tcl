source flow/libraries.tcl
source flow/acu_slice_settings.tcl
set results $::env(RESULTS)
set_thread_count $::env(THREADS)

read_db $results/2_floorplan.odb

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M1 and M2 follow the rows, M5 and M6 straps carry the supply, and the M6
# straps are the block's supply pins for the top's M7 straps. Most of the
# drop is in the 18 nm rails between M5 straps, so the M5 pitch was halved to
# 2.7 um when the input queue's flops took the drop to 0.97% (run 27).
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $core_strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs
# M5 straps cross the M4 supply pins of every SRAM. The record SRAMs stand
# flush with the slice edges, which leaves no room for a ring around them, and
# the smaller SRAMs are fed the same way. With only the core's straps, 5.4 um
# apart, the tag SRAMs dropped 22 mV (3.2%) behind a few vias each, so the
# straps over the SRAMs are five times as dense.
define_pdn_grid -name srams -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeregfile_128x64 fakeregfile_32x46} -halo [lrepeat 4 $sram_halo]
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

write_db $results/3_pdn.odb
