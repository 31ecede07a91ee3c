module fakeregfile_32x46 (
    input  wire         rclk,
    input  wire         ren_in,
    input  wire [4:0]   raddr_in,
    output reg  [45:0]  rdata_out,
    input  wire         wclk,
    input  wire         wen_in,
    input  wire [4:0]   waddr_in,
    input  wire [45:0]  wdata_in,
    input  wire [45:0]  wmask_in
);

    reg [45:0] rows [0:31];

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
            rdata_out <= {46{1'bx}};
        end
    end

endmodule
