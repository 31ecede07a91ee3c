set clock_ports {core_clk reg_clk}
set scan_enable_clock CORE_CLK

# floorplan
set sram_halo 2.0
set tap_distance 25.0
set slice_channel 12.0
set edge_margin 25.0

# placement
# rows cover the channels and margins too, so the top's logic is held to a
# density of its own and not spread over the whole die
set placement_density_margin 0.10
set placement_density 0.55
# the top's regions are inclusive, so no group takes in new buffers (flow/groups.tcl)
set fence_groups {}

# scan, by location after global placement; the slices' chains pass straight through
set scan_chains {{24 core_clk} {25 core_clk} {26 reg_clk}}
set scan_band_um 10.8

# routing
set routing_layers M2-M7
set clock_routing_layers M4-M7
set top_routing_layer M7
set routing_adjustments {M2-M3 0.5 M4-M7 0.25}
set supply_pin_layer M7

# hardened blocks
set blocks {acu_slice}

# clock tree
# The builder starts the slices' pins early by the insertion that their
# views state, and delays the top's register tree to match them.
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_cluster_size 30
set clock_cluster_diameter 40
set clock_macro_cluster_size 2
set clock_macro_cluster_diameter 20
set slice_clock_spine 1
set spine_buffer_cell BUFx16f_ASAP7_75t_SL
set spine_delay_cell BUFx2_ASAP7_75t_L
set spine_step 100.0
set spine_delay_estimate 25.0
set spine_tolerance 10.0
set spine_chain_limit 40
set sram_clocks_on_register_tree 1

# hold repair at the fast corner, in ps
set hold_margin 10
set hold_buffer_percent 8

# fill, decaps first, in each flavour because every implant row needs its own
set fill_cells {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}

# setup margin of the repairs on the routed database, in ps
set eco_setup_margin 5
