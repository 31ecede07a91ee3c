module credit_case (
    input  wire         clk,
    input  wire         core_reset,
    input  wire         in_up,
    input  wire [7:0]   slice_out_up,
    input  wire [7:0]   slice_out_valid,
    input  wire [831:0] slice_out_data,
    output wire [7:0]   slice_out_credit,
    output wire         collect_valid,
    output wire [103:0] collect_data,
    input  wire         collect_room
);

    reg       link_in_up;
    reg [7:0] slice_up_seen;

    acu_reset_sync u_core_reset_sync (
        .clk(clk),
        .rst_n_in(~core_reset),
        .reset(reset)
    );

    always @(posedge clk) begin
        link_in_up <= in_up;
        slice_up_seen <= reset ? 8'd0 : slice_out_up;
    end

    acu_response_collector u_response_collector (
        .clk(clk),
        .reset(reset),
        .link_in_up(link_in_up),
        .link_out_up(slice_up_seen),
        .slice_out_valid(slice_out_valid),
        .slice_out_data(slice_out_data),
        .slice_out_credit(slice_out_credit),
        .collect_valid(collect_valid),
        .collect_data(collect_data),
        .collect_room(collect_room)
    );

endmodule
