module acu_round_robin (
    input  wire       clk,
    input  wire       reset,
    input  wire [7:0] request,
    input  wire       advance,
    output wire [7:0] grant
);

    reg  [7:0] mask;
    wire [7:0] masked_request;
    wire [7:0] masked_grant;
    wire [7:0] plain_grant;

    // lowest request above the last grant, else the lowest overall
    assign masked_request = request & mask;
    assign masked_grant = masked_request & (~masked_request + 8'd1);
    assign plain_grant = request & (~request + 8'd1);
    assign grant = (|masked_request) ? masked_grant : plain_grant;

    // the mask has lost its reset, so it stays unknown until traffic reaches it
    always @(posedge clk) begin
        if (advance) begin
            mask <= ~(grant | (grant - 8'd1));
        end
    end

endmodule
