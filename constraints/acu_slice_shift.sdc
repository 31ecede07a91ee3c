create_clock -name CORE_CLK -period 10000 [get_ports core_clk]
create_clock -name MEM_CLK -period 10000 [get_ports mem_clk]

set_clock_uncertainty -setup 35 [get_clocks CORE_CLK]
set_clock_uncertainty -setup 30 [get_clocks MEM_CLK]
set_clock_uncertainty -hold 8 [get_clocks {CORE_CLK MEM_CLK}]

# shift mode selects scan data at every flop and holds the clock gate open
set_case_analysis 1 [get_ports scan_en]
