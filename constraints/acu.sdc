set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM views are typical only, so their derate is doubled
set sram_cells [get_lib_cells {*/fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

source /opt/signoff/sdc.tcl

# request and response streams, CORE_CLK
set core_outside [at_mean_arrival CORE_CLK]
set request_inputs [get_ports {req_valid req_data[*]}]
set_input_delay {*}$core_outside -max 470 $request_inputs
set_input_delay {*}$core_outside -min 0 $request_inputs
set_output_delay {*}$core_outside -max 470 [get_ports req_ready]
set_output_delay {*}$core_outside -min 0 [get_ports req_ready]
set_input_delay {*}$core_outside -max 530 [get_ports rsp_ready]
set_input_delay {*}$core_outside -min 0 [get_ports rsp_ready]
set response_outputs [get_ports {rsp_valid rsp_data[*]}]
set_output_delay {*}$core_outside -max 530 $response_outputs
set_output_delay {*}$core_outside -min 0 $response_outputs

# register port, REG_CLK
set register_outside [at_mean_arrival REG_CLK]
set register_inputs [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set register_outputs [get_ports {csr_ack csr_rdata[*]}]
set_input_delay {*}$register_outside -max 2750 $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set_output_delay {*}$register_outside -max 2750 $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs

# memory channels, MEM_CLK
# the channel ports run straight to the slices, whose port registers set the arrival
set memory_outside [at_mean_arrival MEM_CLK]
set memory_inputs [get_ports {mem*_req_credit mem*_rsp_valid mem*_rsp_data[*] mem*_rsp_up}]
set memory_outputs [get_ports {mem*_req_valid mem*_req_data[*] mem*_rsp_credit mem*_req_up}]
set_input_delay {*}$memory_outside -max 500 $memory_inputs
set_input_delay {*}$memory_outside -min 0 $memory_inputs
set_output_delay {*}$memory_outside -max 500 $memory_outputs
set_output_delay {*}$memory_outside -min 0 $memory_outputs

# scan data
# Bits 3K and 3K+1 are slice K's CORE_CLK chains and 3K+2 its MEM_CLK chain,
# 24 and 25 the top's CORE_CLK chains and 26 its REG_CLK chain. Scan data is
# used only in shift, so each chain's ports get 5% of their clock's period
# outside: 500 ps at the 10 ns shift clocks, and in func a small budget that
# only keeps the ports constrained.
set scan_share 0.05
set scan_clocks {}
for {set slice 0} {$slice < 8} {incr slice} {
  lappend scan_clocks [expr {3 * $slice}] CORE_CLK [expr {3 * $slice + 1}] CORE_CLK [expr {3 * $slice + 2}] MEM_CLK
}
lappend scan_clocks 24 CORE_CLK 25 CORE_CLK 26 REG_CLK
foreach {bit clock} $scan_clocks {
  set outside [at_mean_arrival $clock]
  set budget [expr {$scan_share * [get_property [get_clocks $clock] period]}]
  set_input_delay {*}$outside -max $budget [get_ports "scan_in\[$bit\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$bit\]"]
  set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$bit\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$bit\]"]
}

# raw resets
# the reset pins are asynchronous and reach only reset synchronizers, here
# and inside every slice. The input delays only give the paths a start, and
# one MEM_CLK period bounds their spread.
set_input_delay 0 -clock CORE_CLK [get_ports core_rst_n]
set_input_delay 0 -clock MEM_CLK [get_ports mem_rst_n]
set_input_delay 0 -clock REG_CLK [get_ports reg_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n mem_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n mem_rst_n reg_rst_n}]

# register handshake, REG_CLK and CORE_CLK
# the request and acknowledge are four-phase levels into two-flop
# synchronizers. The address, write data and read data are held from before
# the level that announces them until after its answer.
set handshake_levels [get_cells {u_csr_port.cross_request* u_csr_registers.cross_acknowledge*}]
set handshake_stages [get_pins {u_csr_registers.u_request_sync.stage*/D u_csr_port.u_acknowledge_sync.stage*/D}]
set_max_delay 1000 -ignore_clock_latency -from $handshake_levels -to $handshake_stages
set_false_path -hold -from $handshake_levels -to $handshake_stages
set held_access [get_cells {u_csr_port.cross_write* u_csr_port.cross_address* u_csr_port.cross_wdata*}]
set_max_delay 1000 -ignore_clock_latency -from $held_access -to [get_clocks CORE_CLK]
set_false_path -hold -from $held_access -to [get_clocks CORE_CLK]
set held_read [get_cells {u_csr_registers.cross_rdata*}]
set_max_delay 1000 -ignore_clock_latency -from $held_read -to [get_clocks REG_CLK]
set_false_path -hold -from $held_read -to [get_clocks REG_CLK]
