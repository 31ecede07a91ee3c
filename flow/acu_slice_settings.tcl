set clock_ports {core_clk mem_clk}
set scan_enable_clock CORE_CLK

# floorplan
set utilization 0.52
set aspect 1.2
set sram_halo 2.0
set tap_distance 25.0

# placement
set placement_density_margin 0.10

# scan, by location after global placement
set scan_chains {{0 core_clk} {1 core_clk} {2 mem_clk}}
set scan_band_um 5.4

# routing
set routing_layers M2-M6
set clock_routing_layers M4-M6
set supply_pin_layer M6

# hardened blocks
set block_libraries {}
