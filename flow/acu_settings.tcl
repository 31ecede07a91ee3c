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
# OpenROAD's optimize_mirroring orders nets of equal wire length by their
# address in memory, so the placed top came out with four cells flipped in a
# rebuild (run 37). The clock tree stage legalizes every cell again and keeps
# none of its choices, so the top skips the step and its placed database is
# the same in every run. The slice keeps it.
set place_mirroring 0

# scan, by location after global placement; the slices' chains pass straight through
set scan_chains {{24 core_clk} {25 core_clk} {26 reg_clk}}
set scan_band_um 10.8

# spare cells over the west region's logic, with flops, and gates only along
# the links at each column of slices, whose wires register only at their ends
set spare_pitch 14.0
set spare_min_fill 0.2
set spare_keep_out 3.0
set spare_clock core_clk
set spare_fence_clocks {}
set spare_links top

# routing
set routing_layers M2-M7
set clock_routing_layers M4-M7
set top_routing_layer M7
set routing_adjustments {M2-M3 0.5 M4-M7 0.25}
# The router took M2 (46 ohm/um) for runs of 100 um and more along the
# margins, where it is empty, and the response link of slice 7 lost 118 ps
# to it (run 24). Most of M2 there is held back, so the links go to M4 and M6.
set margin_adjustments {M2 0.9}
# Critical nets go to the layers of least resistance. Without it the global
# route put the response link of slice 7 on M2 and missed setup by 127 ps
# before repair, and with it by 23 ps on another path.
set global_route_options {-resistance_aware}
set supply_pin_layer M7

# hardened blocks
set blocks {acu_slice}

# clock tree
# The builder clocks the top's registers. The slices' pins hang on a spine of
# its own (flow/clock_spine.tcl), and a chain of delay buffers at the port
# sets the register tree to the slices' registers.
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_cluster_size 30
set clock_cluster_diameter 40
set clock_macro_cluster_size 2
set clock_macro_cluster_diameter 20
set slice_clock_spine 1
set spine_buffer_cell BUFx16f_ASAP7_75t_SL
# SLVT, like the trees that the chain is balanced to: an LVT chain matched
# at SS left the top's registers 70 ps ahead of the slices' at FF (run 25)
set spine_delay_cell BUFx2_ASAP7_75t_SL
# a spine buffer every 200 um, about 60 ps a stage at SS after routing
set spine_step 200.0
set spine_delay_estimate 25.0
set spine_tolerance 10.0
# top registers after the slices' mean at SS, in ps. From run 27's routed top,
# the chain and register tree take 0.63 of their SS delay at FF and the
# spine with the slice trees 0.73, which over about 500 ps puts the top's
# registers 31 ps early at FF for each 31 ps late at SS.
set top_register_offset 30.0
set spine_chain_limit 40
set sram_clocks_on_register_tree 1
# Non-leaf clock nets take double spacing on M6 and M7, which brings their
# extracted capacitance to about 0.1 fF per um. Double width broke the rule
# against wires off the preferred direction at an even multiple of the
# minimum width (M6.W.3 and M7.W.3, 136 markers in run 25), and the kit's
# extraction rules give every width the minimum width's resistance. Held to
# M6 and M7, these nets left the global route overflowing after 21 rounds.
set clock_ndr {M6 0.064 M7 0.064}
set clock_wire_rc {-resistance 1.22e-02 -capacitance 1.0e-01}

# hold repair at the fast corner, in ps
# The aim is 10 at sign-off, and a repair on one extraction lost up to 0.7 ps
# on the next (top, run 32), so the flow repairs to 12.
set hold_margin 12
set hold_buffer_percent 8

# fill, decaps first, in each flavour because every implant row needs its own
set fill_cells {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}

# repairs on the routed database
# setup margin in ps, and the buffer that takes the far loads of a net whose
# extracted wire breaks the slew limit
# The aim at sign-off is 10, which the top met by 1.4 ps with a margin of 5
# (run 32), so the routed repairs take 12.
set eco_setup_margin 12
# slew aim of the load split, in ps, under the kit's limit of 320
set eco_split_slew 290
set eco_split_buffer BUFx6f_ASAP7_75t_L
