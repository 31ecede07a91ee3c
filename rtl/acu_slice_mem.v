module acu_slice_mem (
    input  wire         core_clk,
    input  wire         core_gclk,
    input  wire         core_clear,
    input  wire         update_push,
    input  wire [120:0] update_data,
    output wire [3:0]   update_space,
    output wire         response_valid,
    output wire [71:0]  response_data,
    input  wire         response_pop,
    output wire         chan_down,
    input  wire         chan_ack,
    output wire         core_pending,

    input  wire         mem_clk,
    input  wire         mem_rst_n,
    input  wire         core_rst_n,
    output reg          mem_req_valid,
    output wire [127:0] mem_req_data,
    input  wire         mem_req_credit,
    input  wire         mem_rsp_valid,
    input  wire [71:0]  mem_rsp_data,
    output reg          mem_rsp_credit,
    output reg          mem_req_up,
    input  wire         mem_rsp_up
);

    localparam [3:0] FIFO_DEPTH = 4'd8;
    localparam [4:0] DOWN_CYCLES = 5'd16;
    localparam [3:0] CREDIT_LIMIT = 4'd15;

    wire         mem_reset;
    wire         core_reset_seen;
    wire         mem_clear;

    reg          request_credit_in;
    reg          response_valid_in;
    reg  [71:0]  response_data_in;
    reg          response_up_in;

    wire         down_cause;
    reg          down;
    reg          down_request;
    reg  [4:0]   down_cycles;
    wire         ack_seen;
    reg          ack_held;
    wire         down_exit;
    wire         up_next;
    wire         link_up;

    wire         update_full;
    wire [3:0]   update_write_count;
    wire         update_empty;
    wire [120:0] update_head;
    wire [3:0]   update_read_count;
    wire         update_write_clearing;
    wire         update_read_clearing;
    wire         update_pop;
    wire         update_send;
    wire         update_discard;
    reg  [120:0] request_data;
    reg  [3:0]   request_credits;

    wire         response_full;
    wire [3:0]   response_write_count;
    wire         response_empty;
    wire [3:0]   response_read_count;
    wire         response_write_clearing;
    wire         response_read_clearing;
    wire         response_accept;
    reg  [3:0]   response_outstanding;
    wire [4:0]   response_claimed;
    wire         response_grant;
    reg          response_stored;
    wire         response_stored_seen;

    // memory-side resets
    acu_reset_sync u_mem_reset_sync (
        .clk(mem_clk),
        .rst_n_in(mem_rst_n),
        .reset(mem_reset)
    );

    acu_reset_sync u_core_reset_sync (
        .clk(mem_clk),
        .rst_n_in(core_rst_n),
        .reset(core_reset_seen)
    );

    assign mem_clear = mem_reset | core_reset_seen;

    // channel inputs
    always @(posedge mem_clk) begin
        if (mem_clear) begin
            request_credit_in <= 1'b0;
            response_valid_in <= 1'b0;
            response_up_in <= 1'b0;
        end else begin
            request_credit_in <= mem_req_credit;
            response_valid_in <= mem_rsp_valid;
            response_up_in <= mem_rsp_up;
        end
    end

    always @(posedge mem_clk) begin
        if (mem_rsp_valid) begin
            response_data_in <= mem_rsp_data;
        end
    end

    // down state and handshake
    // the request to the core side rises again only after the previous
    // acknowledge has fallen, so an old acknowledge is never taken for a new one.
    // a reset outlasts an old acknowledge, so it raises the request at once.
    assign down_cause = mem_clear | ~response_up_in;
    assign down_exit = down & down_request & ~down_cause
                     & ack_seen & ack_held
                     & ~update_read_clearing & ~response_write_clearing & (update_read_count == 4'd0)
                     & (down_cycles == DOWN_CYCLES);
    assign up_next = ~down_cause & ~down & ~down_request & ~ack_seen & ~ack_held;

    // a credit or an update leaves only when the up level beside it is high,
    // since the fabric counts it against the level of the same cycle
    assign link_up = mem_req_up & up_next;

    acu_sync2 #(
        .WIDTH(1),
        .RESET_VALUE(1'b0)
    ) u_ack_sync (
        .clk(mem_clk),
        .reset(mem_clear),
        .d(chan_ack),
        .q(ack_seen)
    );

    // the acknowledge counts only a cycle after it is seen, so that a pointer
    // moved by the last push ahead of it has crossed first
    always @(posedge mem_clk) begin
        if (mem_clear) begin
            ack_held <= 1'b0;
        end else begin
            ack_held <= ack_seen;
        end
    end

    always @(posedge mem_clk) begin
        if (mem_clear) begin
            down <= 1'b1;
        end else if (down_cause) begin
            down <= 1'b1;
        end else if (down_exit) begin
            down <= 1'b0;
        end
    end

    always @(posedge mem_clk) begin
        if (mem_clear) begin
            down_request <= 1'b1;
        end else if (down_exit) begin
            down_request <= 1'b0;
        end else if ((down | down_cause) & ~ack_seen & ~ack_held) begin
            down_request <= 1'b1;
        end
    end

    always @(posedge mem_clk) begin
        if (mem_clear) begin
            down_cycles <= 5'd0;
        end else if (~down) begin
            down_cycles <= 5'd0;
        end else if (down_cycles != DOWN_CYCLES) begin
            down_cycles <= down_cycles + 5'd1;
        end
    end

    always @(posedge mem_clk) begin
        if (mem_clear) begin
            mem_req_up <= 1'b0;
        end else begin
            mem_req_up <= up_next;
        end
    end

    // update FIFO, core to memory
    acu_async_fifo #(
        .WIDTH(121),
        .ADDRESS_BITS(3)
    ) u_update_fifo (
        .write_clk(core_gclk),
        .write_clear(core_clear),
        .write_push(update_push),
        .write_data(update_data),
        .write_full(update_full),
        .write_count(update_write_count),
        .write_clearing(update_write_clearing),
        .read_clk(mem_clk),
        .read_clear(mem_clear),
        .read_pop(update_pop),
        .read_data(update_head),
        .read_empty(update_empty),
        .read_count(update_read_count),
        .read_clearing(update_read_clearing)
    );

    assign update_space = update_full ? 4'd0 : FIFO_DEPTH - update_write_count;

    // request channel
    assign update_send = link_up & (request_credits != 4'd0) & ~update_empty;
    assign update_discard = down & ~update_empty;
    assign update_pop = update_send | update_discard;

    always @(posedge mem_clk) begin
        if (~link_up) begin
            request_credits <= 4'd0;
        end else if (request_credit_in & ~update_send) begin
            if (request_credits != CREDIT_LIMIT) begin
                request_credits <= request_credits + 4'd1;
            end
        end else if (~request_credit_in & update_send) begin
            request_credits <= request_credits - 4'd1;
        end
    end

    always @(posedge mem_clk) begin
        if (mem_clear) begin
            mem_req_valid <= 1'b0;
        end else begin
            mem_req_valid <= update_send;
        end
    end

    always @(posedge mem_clk) begin
        if (update_send) begin
            request_data <= update_head;
        end
    end

    assign mem_req_data = {7'd0, request_data};

    // response FIFO, memory to core
    assign response_accept = response_valid_in & link_up & ~response_full;

    acu_async_fifo #(
        .WIDTH(72),
        .ADDRESS_BITS(3)
    ) u_response_fifo (
        .write_clk(mem_clk),
        .write_clear(mem_clear),
        .write_push(response_accept),
        .write_data(response_data_in),
        .write_full(response_full),
        .write_count(response_write_count),
        .write_clearing(response_write_clearing),
        .read_clk(core_gclk),
        .read_clear(core_clear),
        .read_pop(response_pop),
        .read_data(response_data),
        .read_empty(response_empty),
        .read_count(response_read_count),
        .read_clearing(response_read_clearing)
    );

    assign response_valid = ~response_empty;

    // response credits
    assign response_claimed = {1'b0, response_write_count} + {1'b0, response_outstanding};
    assign response_grant = link_up & (response_claimed < {1'b0, FIFO_DEPTH});

    always @(posedge mem_clk) begin
        if (~link_up) begin
            response_outstanding <= 4'd0;
        end else if (response_grant & ~response_accept) begin
            response_outstanding <= response_outstanding + 4'd1;
        end else if (~response_grant & response_accept & (response_outstanding != 4'd0)) begin
            response_outstanding <= response_outstanding - 4'd1;
        end
    end

    always @(posedge mem_clk) begin
        if (mem_clear) begin
            mem_rsp_credit <= 1'b0;
        end else begin
            mem_rsp_credit <= response_grant;
        end
    end

    // core-side view
    // stored responses are also flagged on the free clock, so that a response
    // arriving at a closed clock gate still opens it
    always @(posedge mem_clk) begin
        if (mem_clear) begin
            response_stored <= 1'b0;
        end else begin
            response_stored <= response_write_count != 4'd0;
        end
    end

    acu_sync2 #(
        .WIDTH(1),
        .RESET_VALUE(1'b0)
    ) u_stored_sync (
        .clk(core_clk),
        .reset(core_clear),
        .d(response_stored),
        .q(response_stored_seen)
    );

    acu_sync2 #(
        .WIDTH(1),
        .RESET_VALUE(1'b1)
    ) u_down_sync (
        .clk(core_clk),
        .reset(core_clear),
        .d(down_request),
        .q(chan_down)
    );

    assign core_pending = update_write_clearing | response_read_clearing
                        | (update_write_count != 4'd0) | (response_read_count != 4'd0)
                        | response_stored_seen | (chan_down ^ chan_ack);

endmodule
