create_clock -name CORE_CLK -period 10000 [get_ports core_clk]
create_clock -name MEM_CLK -period 10000 [get_ports mem_clk]

# scan_en held at the port, which holds the clock gate's SE at 1 as well
set_case_analysis 1 [get_ports scan_en]
