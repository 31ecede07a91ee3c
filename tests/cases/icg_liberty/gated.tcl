# Reads gated.v on the Liberty named by LIBERTY, holds the gate's SE at 1 as
# the shift mode does, and counts the timed paths into the register behind the gate.
read_liberty $::env(LIBERTY)
read_verilog $::env(CASE_DIR)/gated.v
link_design gated
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 100 -clock clk [get_ports {enable d}]
set_case_analysis 1 [get_ports scan_enable]
set_propagated_clock [all_clocks]
puts "timed paths to the register: [llength [find_timing_paths -to [get_pins register/D] -path_delay min_max]]"
