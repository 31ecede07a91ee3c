create_clock -name CORE_CLK -period 1176 [get_ports core_clk]
create_clock -name MEM_CLK -period 1000 [get_ports mem_clk]

set_clock_uncertainty -setup 35 [get_clocks CORE_CLK]
set_clock_uncertainty -setup 30 [get_clocks MEM_CLK]
set_clock_uncertainty -hold 8 [get_clocks {CORE_CLK MEM_CLK}]

# functional mode holds the scan flops and the clock gate's test enable off
set_case_analysis 0 [get_ports scan_en]
