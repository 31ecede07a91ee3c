module acu_response_collector (
    input  wire         clk,
    input  wire         reset,
    input  wire         link_in_up,
    input  wire [7:0]   link_out_up,
    input  wire [7:0]   slice_out_valid,
    input  wire [831:0] slice_out_data,
    output wire [7:0]   slice_out_credit,
    output reg          collect_valid,
    output reg  [103:0] collect_data,
    input  wire         collect_room
);

    wire [7:0]   head_valid;
    wire [831:0] head_data;
    wire [7:0]   request;
    wire [7:0]   grant;
    wire [831:0] granted_data;
    wire         pick;
    reg          room;

    // one skid buffer per slice link
    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : link
            acu_response_skid u_skid (
                .clk(clk),
                .reset(reset),
                .link_up(link_in_up & link_out_up[k]),
                .arrival_valid(slice_out_valid[k]),
                .arrival_data(slice_out_data[104*k+103:104*k]),
                .credit(slice_out_credit[k]),
                .head_valid(head_valid[k]),
                .head_data(head_data[104*k+103:104*k]),
                .head_take(grant[k])
            );

            if (k == 0) begin : first
                assign granted_data[103:0] = grant[0] ? head_data[103:0] : 104'd0;
            end else begin : next
                assign granted_data[104*k+103:104*k] = granted_data[104*k-1:104*k-104] | (grant[k] ? head_data[104*k+103:104*k] : 104'd0);
            end
        end
    endgenerate

    // round robin into an output register
    // The register splits the path from the skid buffers beside the slices to
    // the response fifo in the west region, which is too long for one cycle.
    // The fifo's room flag is registered again here for the same reason.
    always @(posedge clk) begin
        if (reset) begin
            room <= 1'b0;
        end else begin
            room <= collect_room;
        end
    end

    assign request = head_valid & {8{room}};
    assign pick = |request;

    acu_round_robin u_arbiter (
        .clk(clk),
        .reset(reset),
        .request(request),
        .advance(pick),
        .grant(grant)
    );

    always @(posedge clk) begin
        if (reset) begin
            collect_valid <= 1'b0;
        end else begin
            collect_valid <= pick;
        end
    end

    always @(posedge clk) begin
        if (pick) begin
            collect_data <= granted_data[831:728];
        end
    end

endmodule
