module acu_reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    output reg  reset
);

    reg stage;

    // the raw pin is sampled like data, so the release and the assertion both take two edges
    always @(posedge clk) begin
        stage <= ~rst_n_in;
        reset <= stage;
    end

endmodule
