module fakeregfile_128x64 (
    input  wire         rclk,
    input  wire         ren_in,
    input  wire [6:0]   raddr_in,
    output reg  [63:0]  rdata_out,
    input  wire         wclk,
    input  wire         wen_in,
    input  wire [6:0]   waddr_in,
    input  wire [63:0]  wdata_in,
    input  wire [63:0]  wmask_in
);

    reg [63:0] rows [0:127];

    always @(posedge wclk) begin
        if (wen_in) begin
            rows[waddr_in] <= (rows[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // a disabled read leaves the output unknown, as the macro does not hold it
    always @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= rows[raddr_in];
        end else begin
            rdata_out <= {64{1'bx}};
        end
    end

endmodule
