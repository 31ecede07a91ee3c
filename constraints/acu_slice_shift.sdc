create_clock -name CORE_CLK -period 10000 [get_ports core_clk]
create_clock -name MEM_CLK -period 10000 [get_ports mem_clk]

set_clock_uncertainty -setup 35 [get_clocks CORE_CLK]
set_clock_uncertainty -setup 30 [get_clocks MEM_CLK]
set_clock_uncertainty -hold 8 [get_clocks {CORE_CLK MEM_CLK}]

# shift mode selects scan data at every flop
# The scan flops' SE pins are held rather than scan_en, so that the clock gate's
# SE stays free. The kit's Liberty of the gate passes no rising edge once its
# SE is held at 1, and every register behind it would go untimed.
set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "lib_pin_name == SE"]
