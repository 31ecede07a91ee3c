module acu_distribution #(
    parameter SLICE_CREDITS = 10
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         link_in_up,
    input  wire [7:0]   link_out_up,
    input  wire [7:0]   slice_in_credit,
    input  wire         ingress_valid,
    input  wire [152:0] ingress_data,
    output wire         ingress_take,
    output wire         queue_write_valid,
    output wire [2:0]   queue_write_queue,
    output wire [157:0] queue_write_data,
    output wire         queue_read_valid,
    output wire [2:0]   queue_read_queue,
    input  wire [157:0] queue_read_data,
    input  wire [7:0]   queue_empty,
    input  wire [7:0]   queue_full,
    output reg  [7:0]   dist_valid,
    output reg  [157:0] dist_data
);

    wire [47:0]  address;
    wire [7:0]   hash;
    wire [2:0]   target;
    wire [4:0]   set;
    wire [7:0]   target_select;
    wire [157:0] slice_request;
    wire [7:0]   link_up;
    wire [7:0]   credit_ok;
    wire [7:0]   eligible;
    wire [7:0]   grant;
    wire         launch;
    wire         bypass;
    wire         target_blocked;
    wire [7:0]   spend;
    reg          read_pending;

    // the counter holds every credit of a slice input queue
    localparam integer CREDIT_WIDTH = $clog2(SLICE_CREDITS + 1);
    localparam [CREDIT_WIDTH-1:0] CREDIT_ONE = 1;
    reg  [7:0]   read_select;

    // hash and route
    assign address = ingress_data[111:64];
    assign hash = address[7:0] ^ address[15:8] ^ address[23:16] ^ address[31:24] ^ address[39:32] ^ address[47:40];
    assign target = hash[2:0];
    assign set = hash[7:3];
    assign target_select = 8'd1 << target;
    assign slice_request = {set, ingress_data};

    // per-slice request credits
    assign link_up = {8{link_in_up}} & link_out_up;

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : link
            reg [CREDIT_WIDTH-1:0] credit;

            always @(posedge clk) begin
                if (reset) begin
                    credit <= {CREDIT_WIDTH{1'b0}};
                end else if (~link_up[k]) begin
                    credit <= {CREDIT_WIDTH{1'b0}};
                end else if (slice_in_credit[k] & ~spend[k]) begin
                    credit <= credit + CREDIT_ONE;
                end else if (spend[k] & ~slice_in_credit[k]) begin
                    credit <= credit - CREDIT_ONE;
                end
            end

            assign credit_ok[k] = link_up[k] & (credit != {CREDIT_WIDTH{1'b0}});
        end
    endgenerate

    // queued heads go first, round robin over slices with a credit
    assign eligible = ~queue_empty & credit_ok;
    assign launch = |eligible;

    acu_round_robin u_head_arbiter (
        .clk(clk),
        .reset(reset),
        .request(eligible),
        .advance(launch),
        .grant(grant)
    );

    assign queue_read_valid = launch;
    assign queue_read_queue = {|(grant & 8'hf0), |(grant & 8'hcc), |(grant & 8'haa)};

    // an arriving request bypasses only an idle queue and an idle head path
    assign bypass = ingress_valid & (|(target_select & queue_empty & credit_ok)) & ~launch & ~read_pending;

    // a full queue still takes a request in the cycle its head is read
    assign target_blocked = |(target_select & queue_full & ~grant);
    assign queue_write_valid = ingress_valid & ~bypass & ~target_blocked;
    assign queue_write_queue = target;
    assign queue_write_data = slice_request;
    assign ingress_take = bypass | queue_write_valid;

    assign spend = grant | (bypass ? target_select : 8'd0);

    // distribution register
    always @(posedge clk) begin
        if (reset) begin
            read_pending <= 1'b0;
            read_select <= 8'd0;
            dist_valid <= 8'd0;
        end else begin
            read_pending <= launch;
            read_select <= grant;
            dist_valid <= bypass ? target_select : read_select;
        end
    end

    // the bus also loads a request that goes to its queue, with no valid, so that the
    // bypass decision stays off the 158 load enables
    always @(posedge clk) begin
        if (read_pending | ingress_valid) begin
            dist_data <= read_pending ? queue_read_data : slice_request;
        end
    end

endmodule
