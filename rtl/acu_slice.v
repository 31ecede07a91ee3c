module acu_slice #(
    parameter COMBINE_DEGREE = 4,
    parameter QUEUE_DEPTH = 10
) (
    input  wire         core_clk,
    input  wire         mem_clk,
    input  wire         core_rst_n,
    input  wire         mem_rst_n,
    input  wire         scan_en,
    input  wire [2:0]   scan_in,
    output wire [2:0]   scan_out,

    input  wire         in_valid,
    input  wire [157:0] in_data,
    output wire         in_credit,
    input  wire         in_up,
    output wire         out_valid,
    output wire [103:0] out_data,
    input  wire         out_credit,
    output reg          out_up,

    output wire         mem_req_valid,
    output wire [127:0] mem_req_data,
    input  wire         mem_req_credit,
    input  wire         mem_rsp_valid,
    input  wire [71:0]  mem_rsp_data,
    output wire         mem_rsp_credit,
    output wire         mem_req_up,
    input  wire         mem_rsp_up,

    input  wire         cfg_combine_enable,
    input  wire [7:0]   cfg_timeout,
    input  wire [2:0]   slice_index,

    output reg          stat_open,
    output reg          stat_merge,
    output reg          stat_update,
    output reg          stat_timeout,
    output reg          stat_busy
);

    // resets and clock gate
    wire         core_reset;
    wire         memory_reset;
    wire         core_clear;
    reg          clear_settling;
    wire         core_gclk;
    wire         gate_enable;

    // configuration, registered since it comes from across the top
    reg          combine_enable;
    reg  [7:0]   timeout;

    // links
    reg          in_up_seen;
    wire         link_up;

    // memory side
    wire         update_push;
    wire [120:0] update_data;
    wire [3:0]   update_space;
    wire         response_valid;
    wire [71:0]  response_data;
    wire         response_pop;
    wire         chan_down;
    reg          chan_ack;
    wire         core_pending;

    // input queue
    wire         issue_taken;
    wire         accept;
    wire         reject;
    wire         reject_room;
    wire         reject_victim;
    wire         update_room;
    wire         issue_available;
    wire [4:0]   issue_set;
    wire [144:0] lookup_request;
    wire [41:0]  lookup_key;
    wire         lookup_victim;
    wire         queue_busy;

    // entry table
    wire [4:0]   lookup_set;
    wire [7:0]   way_state;
    wire [7:0]   way_count;
    wire [5:0]   way_order;
    wire [3:0]   stage_way;
    wire [5:0]   stage_order;
    wire         close_pending;
    wire         free_valid;
    wire [6:0]   free_entry;
    wire [6:0]   read_entry;
    wire [1:0]   read_count;
    wire [127:0] expired;
    wire [127:0] waiting;
    wire [127:0] failed;
    wire [31:0]  set_free;
    wire         any_waiting;
    wire         entries_busy;

    // decision register
    wire         stage_valid;
    wire [6:0]   stage_entry;
    wire         stage_record;
    wire [1:0]   stage_index;
    wire         stage_open;
    wire         stage_merge;
    wire         stage_close;
    wire         stage_error;
    wire [1:0]   stage_opcode;
    wire [39:0]  stage_address_tag;
    wire [63:0]  stage_operand;
    wire [23:0]  stage_source;
    wire [14:0]  stage_tag;
    wire [1:0]   later_closes;
    wire         record_write;
    wire [6:0]   record_entry;
    wire [1:0]   record_index;
    wire [104:0] record_data;

    // scan and output queue
    wire [2:0]   output_count;
    wire [1:0]   lane_valid;
    wire [103:0] lane_first;
    wire [103:0] lane_second;

    wire         event_open;
    wire         event_merge;
    wire         event_timeout;
    wire         lookup_busy;
    wire         combine_busy;
    wire         scan_busy;
    wire         output_busy;

    assign scan_out = 3'd0;

    acu_reset_sync u_core_reset_sync (
        .clk(core_clk),
        .rst_n_in(core_rst_n),
        .reset(core_reset)
    );

    acu_reset_sync u_memory_reset_sync (
        .clk(core_clk),
        .rst_n_in(mem_rst_n),
        .reset(memory_reset)
    );

    assign core_clear = core_reset | memory_reset;

    always @(posedge core_clk) begin
        clear_settling <= core_clear;
    end

    // the enable comes from flops of the cycle before the edge, so a request
    // written into the free-running queue at one edge opens the gate for the next
    assign gate_enable = core_clear | clear_settling | queue_busy | entries_busy | lookup_busy | combine_busy | scan_busy | output_busy | core_pending;

    acu_clock_gate u_clock_gate (
        .clk(core_clk),
        .enable(gate_enable),
        .test_enable(scan_en),
        .gated_clk(core_gclk)
    );

    always @(posedge core_clk) begin
        combine_enable <= cfg_combine_enable;
        timeout <= cfg_timeout;
    end

    // link up levels
    always @(posedge core_clk) begin
        if (core_reset) begin
            in_up_seen <= 1'b0;
            out_up <= 1'b0;
        end else begin
            in_up_seen <= in_up;
            out_up <= 1'b1;
        end
    end

    assign link_up = in_up_seen & out_up;

    acu_slice_input #(
        .QUEUE_DEPTH(QUEUE_DEPTH)
    ) u_input (
        .clk(core_clk),
        .reset(core_reset),
        .link_up(link_up),
        .in_valid(in_valid),
        .in_data(in_data),
        .in_credit(in_credit),
        .issue_taken(issue_taken),
        .accept(accept),
        .reject(reject),
        .reject_room(reject_room),
        .reject_victim(reject_victim),
        .update_room(update_room),
        .set_free(set_free),
        .lookup_set(lookup_set),
        .issue_available(issue_available),
        .issue_set(issue_set),
        .lookup_request(lookup_request),
        .lookup_key(lookup_key),
        .lookup_victim(lookup_victim),
        .queue_busy(queue_busy)
    );

    acu_slice_lookup #(
        .COMBINE_DEGREE(COMBINE_DEGREE)
    ) u_lookup (
        .clk(core_gclk),
        .reset(core_reset),
        .combine_enable(combine_enable),
        .chan_down(chan_down),
        .update_space(update_space),
        .later_closes(later_closes),
        .issue_available(issue_available),
        .issue_set(issue_set),
        .lookup_request(lookup_request),
        .lookup_key(lookup_key),
        .lookup_victim(lookup_victim),
        .issue_taken(issue_taken),
        .accept(accept),
        .reject(reject),
        .reject_room(reject_room),
        .reject_victim(reject_victim),
        .update_room(update_room),
        .lookup_set(lookup_set),
        .way_state(way_state),
        .way_count(way_count),
        .way_order(way_order),
        .expired(expired),
        .stage_way(stage_way),
        .stage_order(stage_order),
        .stage_valid(stage_valid),
        .stage_entry(stage_entry),
        .stage_record(stage_record),
        .stage_index(stage_index),
        .stage_open(stage_open),
        .stage_merge(stage_merge),
        .stage_close(stage_close),
        .stage_error(stage_error),
        .stage_opcode(stage_opcode),
        .stage_address_tag(stage_address_tag),
        .stage_operand(stage_operand),
        .stage_source(stage_source),
        .stage_tag(stage_tag),
        .event_open(event_open),
        .event_merge(event_merge),
        .event_timeout(event_timeout),
        .close_pending(close_pending),
        .lookup_busy(lookup_busy)
    );

    acu_slice_entries u_entries (
        .clk(core_gclk),
        .reset(core_reset),
        .cfg_timeout(timeout),
        .chan_down(chan_down),
        .lookup_set(lookup_set),
        .way_state(way_state),
        .way_count(way_count),
        .way_order(way_order),
        .write_valid(stage_valid),
        .write_set(stage_entry[4:0]),
        .write_way(stage_way),
        .write_open(stage_open),
        .write_record(stage_record),
        .write_index(stage_index),
        .write_close(stage_close),
        .write_error(stage_error),
        .write_order(stage_order),
        .free_valid(free_valid),
        .free_entry(free_entry),
        .read_entry(read_entry),
        .read_count(read_count),
        .expired(expired),
        .waiting(waiting),
        .failed(failed),
        .set_free(set_free),
        .any_waiting(any_waiting),
        .entries_busy(entries_busy)
    );

    acu_slice_combine u_combine (
        .clk(core_gclk),
        .reset(core_reset),
        .slice_index(slice_index),
        .chan_down(chan_down),
        .stage_valid(stage_valid),
        .stage_entry(stage_entry),
        .stage_record(stage_record),
        .stage_index(stage_index),
        .stage_open(stage_open),
        .stage_merge(stage_merge),
        .stage_close(stage_close),
        .stage_error(stage_error),
        .stage_opcode(stage_opcode),
        .stage_address_tag(stage_address_tag),
        .stage_operand(stage_operand),
        .stage_source(stage_source),
        .stage_tag(stage_tag),
        .record_write(record_write),
        .record_entry(record_entry),
        .record_index(record_index),
        .record_data(record_data),
        .update_push(update_push),
        .update_data(update_data),
        .later_closes(later_closes),
        .combine_busy(combine_busy)
    );

    acu_slice_scan u_scan (
        .clk(core_gclk),
        .reset(core_reset),
        .chan_down(chan_down),
        .record_write(record_write),
        .record_entry(record_entry),
        .record_index(record_index),
        .record_data(record_data),
        .response_valid(response_valid),
        .response_data(response_data),
        .response_pop(response_pop),
        .waiting(waiting),
        .failed(failed),
        .read_entry(read_entry),
        .read_count(read_count),
        .free_valid(free_valid),
        .free_entry(free_entry),
        .output_count(output_count),
        .lane_valid(lane_valid),
        .lane_first(lane_first),
        .lane_second(lane_second),
        .scan_busy(scan_busy)
    );

    acu_slice_output u_output (
        .clk(core_clk),
        .gated_clk(core_gclk),
        .reset(core_reset),
        .link_up(link_up),
        .lane_valid(lane_valid),
        .lane_first(lane_first),
        .lane_second(lane_second),
        .output_count(output_count),
        .out_valid(out_valid),
        .out_data(out_data),
        .out_credit(out_credit),
        .output_busy(output_busy)
    );

    // channel-down acknowledge
    // no update is pushed while chan_down is high, marked entries are no longer
    // WAIT, no close is still on its way to the entry table, and the response
    // FIFO has been drained. the acknowledge then holds until chan_down falls,
    // because a close made while down would otherwise drop it for a cycle and
    // the memory side would take the fall for the end of the handshake.
    always @(posedge core_clk) begin
        if (core_reset) begin
            chan_ack <= 1'b0;
        end else begin
            chan_ack <= chan_down & (chan_ack | (~any_waiting & ~close_pending & ~response_valid));
        end
    end

    acu_slice_mem u_mem (
        .core_clk(core_clk),
        .core_gclk(core_gclk),
        .core_clear(core_clear),
        .update_push(update_push),
        .update_data(update_data),
        .update_space(update_space),
        .response_valid(response_valid),
        .response_data(response_data),
        .response_pop(response_pop),
        .chan_down(chan_down),
        .chan_ack(chan_ack),
        .core_pending(core_pending),
        .mem_clk(mem_clk),
        .mem_rst_n(mem_rst_n),
        .core_rst_n(core_rst_n),
        .mem_req_valid(mem_req_valid),
        .mem_req_data(mem_req_data),
        .mem_req_credit(mem_req_credit),
        .mem_rsp_valid(mem_rsp_valid),
        .mem_rsp_data(mem_rsp_data),
        .mem_rsp_credit(mem_rsp_credit),
        .mem_req_up(mem_req_up),
        .mem_rsp_up(mem_rsp_up)
    );

    // statistics
    always @(posedge core_clk) begin
        if (core_reset) begin
            stat_open <= 1'b0;
            stat_merge <= 1'b0;
            stat_update <= 1'b0;
            stat_timeout <= 1'b0;
            stat_busy <= 1'b0;
        end else begin
            stat_open <= event_open;
            stat_merge <= event_merge;
            stat_update <= update_push;
            stat_timeout <= event_timeout;
            stat_busy <= gate_enable;
        end
    end

endmodule
