set clock_ports {core_clk mem_clk}
set scan_enable_clock CORE_CLK

# floorplan
set utilization 0.52
set aspect 1.2
set sram_halo 2.0
set tap_distance 25.0

# placement
set placement_density_margin 0.10
# the exclusive region of the memory side, which new buffers join (flow/groups.tcl)
set fence_groups {memory_side}

# scan, by location after global placement
set scan_chains {{0 core_clk} {1 core_clk} {2 mem_clk}}
set scan_band_um 5.4

# spare cells, one cluster for each 13.5 um square of logic, whose flops join
# the gated CORE_CLK tree as most registers do, and MEM_CLK in the memory fence
set spare_pitch 13.5
set spare_min_fill 0.2
set spare_keep_out 3.0
set spare_clock u_clock_gate.u_cell
set spare_fence_clocks {memory_side mem_clk}

# routing
set routing_layers M2-M6
set clock_routing_layers M4-M6
set top_routing_layer M6
set routing_adjustments {M2-M3 0.5 M4-M6 0.25}
set supply_pin_layer M6

# power grid
set core_strap_pitch 2.7

# hardened blocks
set blocks {}

# clock tree
# SLVT buffers and large clusters keep the gated tree short, because the
# slice's insertion adds to the top's trunk under the 600 ps limit. Clusters
# 60 um across left 66 memory-side flops with 115 ps of clock slew at TT,
# against 60, so they are held to 40 um. Each SRAM gets a buffer of its own
# for its two clock pins, since four SRAMs on one buffer saw 120 to 165 ps.
# (A cluster of one stopped the tree builder with a crash.)
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_cluster_size 30
set clock_cluster_diameter 40
set clock_macro_cluster_size 2
set clock_macro_cluster_diameter 20
set sram_clocks_on_register_tree 0

# CORE_CLK by script, MEM_CLK by the tree builder (flow/slice_clock_tree.tcl)
set own_clock_tree 1
set clock_tree_prefix ctree
set clock_gate_instance u_clock_gate.u_cell
set clock_gate_cell ICGx4_ASAP7_75t_SL
set clock_gate_buffer BUFx24_ASAP7_75t_SL
set clock_tree_root_buffer BUFx24_ASAP7_75t_SL
set clock_branch_buffer BUFx16f_ASAP7_75t_SL
set clock_leaf_buffer BUFx16f_ASAP7_75t_SL
set clock_leaf_size 32
set clock_leaf_diameter 30.0
set clock_gated_depths {2 4}
set clock_branch_fanout 12
set clock_branch_diameter 50.0
set clock_root_offset 1.0
set clock_delay_cell BUFx2_ASAP7_75t_SL
set clock_branch_tolerance 5.0
set clock_delay_limit 12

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

# setup margin of the repairs on the routed database, in ps
# The aim at sign-off is 10, which the top met by 1.4 ps with a margin of 5
# (run 32), so the routed repairs take 12.
set eco_setup_margin 12
# slew aim of the load split, in ps, under the kit's limit of 320
set eco_split_slew 290
