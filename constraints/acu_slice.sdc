set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk mem_clk}]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM views are typical only, so their derate is doubled
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeregfile_32x46}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

source /opt/signoff/sdc.tcl

# links to the top, CORE_CLK
# each link is one CORE_CLK cycle between a register at the top and a port
# register of the slice. The top's share is 700 ps: its register's clock to
# output, about 600 um of buffered wire at 50 ps per 100 um, and the skew
# between the two trees. That leaves the slice 441 ps after uncertainty to
# reach its port registers from the south and north edges.
set core_outside [at_mean_arrival CORE_CLK]
set core_inputs [get_ports {in_valid in_data[*] in_up out_credit cfg_combine_enable cfg_timeout[*] slice_index[*]}]
set core_outputs [get_ports {in_credit out_valid out_data[*] out_up stat_open stat_merge stat_update stat_timeout stat_busy}]
set_input_delay {*}$core_outside -max 700 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 700 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# memory channel, MEM_CLK
# the top's budget is 500 ps outside its memory pins. Its own share, a port
# buffer and about 30 um of wire between the slice's north edge and the die
# edge, is taken as 30 ps, so the slice is held to 530 ps outside. The slice
# has the channel's only MEM_CLK registers, and the top times it through its
# timing view, whose arcs start at the mem_clk pin and carry the slice's own
# MEM_CLK insertion (about 100 ps at SS). Counted from the mean arrival, the
# same budget missed by that much at the top (84 ps on the memory outputs),
# so the slice's share counts from its mem_clk pin: its tree's insertion
# comes out of the 470 ps inside, and its inputs get hold repair for it.
set memory_outside [list -clock [get_clocks MEM_CLK]]
set memory_inputs [get_ports {mem_req_credit mem_rsp_valid mem_rsp_data[*] mem_rsp_up}]
set memory_outputs [get_ports {mem_req_valid mem_req_data[*] mem_rsp_credit mem_req_up}]
set_input_delay {*}$memory_outside -max 530 $memory_inputs
set_input_delay {*}$memory_outside -min 0 $memory_inputs
set_output_delay {*}$memory_outside -max 530 $memory_outputs
set_output_delay {*}$memory_outside -min 0 $memory_outputs

# scan data and enable
# Scan data is used only in shift, so each chain's ports get 5% of their
# clock's period outside: 500 ps at the 10 ns shift clocks, and in func a
# small budget that only keeps the ports constrained. In shift scan_en is
# timed only into the clock gate's SE, and takes the CORE_CLK budget.
set scan_share 0.05
foreach {clock inputs outputs} {CORE_CLK {scan_en scan_in[0] scan_in[1]} {scan_out[0] scan_out[1]} MEM_CLK scan_in[2] scan_out[2]} {
  set outside [at_mean_arrival $clock]
  set budget [expr {$scan_share * [get_property [get_clocks $clock] period]}]
  set_input_delay {*}$outside -max $budget [get_ports $inputs]
  set_input_delay {*}$outside -min 0 [get_ports $inputs]
  set_output_delay {*}$outside -max $budget [get_ports $outputs]
  set_output_delay {*}$outside -min 0 [get_ports $outputs]
}

# raw resets
# both resets are asynchronous pins that only reset synchronizers sample, in
# each clock that uses them. The input delays only give the paths a start,
# and one MEM_CLK period bounds their spread.
set_input_delay 0 -clock CORE_CLK [get_ports core_rst_n]
set_input_delay 0 -clock MEM_CLK [get_ports mem_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n mem_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n mem_rst_n}]

# FIFO pointers, both FIFOs and both ways
# Gray pointers cross into two-flop synchronizers, and one MEM_CLK period
# keeps their bits from skewing by more than one count. Synthesis keeps one
# register for the top bits of each binary and Gray count, under either name,
# so the paths are named by the launching clock.
set memory_pointer_stages [get_pins {u_mem.u_update_fifo.u_write_pointer_sync.stage*/D u_mem.u_response_fifo.u_read_pointer_sync.stage*/D}]
set core_pointer_stages [get_pins {u_mem.u_update_fifo.u_read_pointer_sync.stage*/D u_mem.u_response_fifo.u_write_pointer_sync.stage*/D}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks CORE_CLK] -to $memory_pointer_stages
set_false_path -hold -from [get_clocks CORE_CLK] -to $memory_pointer_stages
set_max_delay 1000 -ignore_clock_latency -from [get_clocks MEM_CLK] -to $core_pointer_stages
set_false_path -hold -from [get_clocks MEM_CLK] -to $core_pointer_stages

# FIFO clears
# each side passes its clear to the other by a four-phase request and
# acknowledge, levels that the other side synchronizes
set memory_clear_stages [get_pins {u_mem.u_update_fifo.u_read_handshake_sync.stage*/D u_mem.u_response_fifo.u_write_handshake_sync.stage*/D}]
set core_clear_stages [get_pins {u_mem.u_update_fifo.u_write_handshake_sync.stage*/D u_mem.u_response_fifo.u_read_handshake_sync.stage*/D}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks CORE_CLK] -to $memory_clear_stages
set_false_path -hold -from [get_clocks CORE_CLK] -to $memory_clear_stages
set_max_delay 1000 -ignore_clock_latency -from [get_clocks MEM_CLK] -to $core_clear_stages
set_false_path -hold -from [get_clocks MEM_CLK] -to $core_clear_stages

# FIFO words
# a word is first read at the third edge of the reading clock after its
# pointer was launched with it, since the pointer takes two edges through the
# synchronizer. The bound of 1800 ps stays below two MEM_CLK periods.
set update_words [get_cells {u_mem.u_update_fifo.storage*}]
set_max_delay 1800 -ignore_clock_latency -from $update_words -to [get_clocks MEM_CLK]
set_false_path -hold -from $update_words -to [get_clocks MEM_CLK]
set response_words [get_cells {u_mem.u_response_fifo.storage*}]
set_max_delay 1800 -ignore_clock_latency -from $response_words -to [get_clocks CORE_CLK]
set_false_path -hold -from $response_words -to [get_clocks CORE_CLK]

# channel handshake and stored flag
# chan_down, chan_ack and the stored-response flag are levels, each held
# until the other side has answered through its synchronizer
set_max_delay 1000 -ignore_clock_latency -from [get_cells {u_mem.down_request*}] -to [get_pins {u_mem.u_down_sync.stage*/D}]
set_false_path -hold -from [get_cells {u_mem.down_request*}] -to [get_pins {u_mem.u_down_sync.stage*/D}]
set_max_delay 1000 -ignore_clock_latency -from [get_cells {chan_ack*}] -to [get_pins {u_mem.u_ack_sync.stage*/D}]
set_false_path -hold -from [get_cells {chan_ack*}] -to [get_pins {u_mem.u_ack_sync.stage*/D}]
set_max_delay 1000 -ignore_clock_latency -from [get_cells {u_mem.response_stored*}] -to [get_pins {u_mem.u_stored_sync.stage*/D}]
set_false_path -hold -from [get_cells {u_mem.response_stored*}] -to [get_pins {u_mem.u_stored_sync.stage*/D}]
