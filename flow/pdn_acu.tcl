source flow/libraries.tcl
source flow/acu_settings.tcl
set results $::env(RESULTS)
set_thread_count $::env(THREADS)

read_db $results/2_floorplan.odb

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M1 and M2 follow the rows and M5 straps feed them in the west region and
# the channels. M7 straps cross the whole die and are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 1.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# slices: the top's M7 straps land on the slices' M6 supply pins
# The core grid's straps stop at this halo, and pdngen leaves out a via whose
# enclosure would cross it. At the placement halo itself (2 um) the VSS rail
# along the halo's edge lost its via to the M5 straps, so in the centre
# channel it was fed only from the channel's ends, 90 um apart, and its cells
# dropped 33 mV of VSS (4.7% against 2%, run 21). The grid's halo is
# therefore 0.1 um narrower than the rows' halo, which leaves room for that
# via's enclosure.
set slice_grid_halo [expr {$sram_halo - 0.1}]
define_pdn_grid -name slices -voltage_domains CORE -macro -cells acu_slice -halo [lrepeat 4 $slice_grid_halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMs: the core's M5 straps cross their M4 supply pins
define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo [lrepeat 4 $sram_halo]
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

write_db $results/3_pdn.odb
