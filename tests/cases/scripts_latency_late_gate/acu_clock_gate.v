module acu_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    reg enable_first;
    reg enable_second;

    // the enable is retimed through two flops, so an idle slice wakes two edges late
    always @(posedge clk) begin
        enable_first <= enable;
        enable_second <= enable_first;
    end

    ICGx1_ASAP7_75t_R u_cell (
        .CLK(clk),
        .ENA(enable_second),
        .SE(test_enable),
        .GCLK(gated_clk)
    );

endmodule
