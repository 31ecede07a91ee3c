module acu_csr_port (
    input  wire        clk,
    input  wire        reset,
    input  wire        csr_req,
    input  wire        csr_write,
    input  wire [15:0] csr_addr,
    input  wire [7:0]  csr_wdata,
    output reg         csr_ack,
    output reg  [31:0] csr_rdata,
    output reg         cross_request,
    output reg         cross_write,
    output reg  [15:0] cross_address,
    output reg  [7:0]  cross_wdata,
    input  wire        cross_acknowledge,
    input  wire [31:0] cross_rdata
);

    localparam IDLE = 2'd0;
    localparam WAIT = 2'd1;
    localparam RELEASE = 2'd2;

    reg  [1:0] state;
    wire       acknowledge;
    wire       start;

    // reads as busy out of reset until the core side's real level has come through
    acu_sync2 #(
        .WIDTH(1),
        .RESET_VALUE(1'b1)
    ) u_acknowledge_sync (
        .clk(clk),
        .reset(reset),
        .d(cross_acknowledge),
        .q(acknowledge)
    );

    assign start = (state == IDLE) & csr_req & ~acknowledge;

    // four-phase handshake to the core side
    always @(posedge clk) begin
        if (reset) begin
            state <= IDLE;
            cross_request <= 1'b0;
            csr_ack <= 1'b0;
            csr_rdata <= 32'd0;
        end else begin
            csr_ack <= 1'b0;
            csr_rdata <= 32'd0;
            case (state)
                IDLE: begin
                    if (start) begin
                        cross_request <= 1'b1;
                        state <= WAIT;
                    end
                end
                WAIT: begin
                    if (acknowledge) begin
                        cross_request <= 1'b0;
                        csr_ack <= 1'b1;
                        csr_rdata <= cross_write ? 32'd0 : cross_rdata;
                        state <= RELEASE;
                    end
                end
                default: begin
                    if (~csr_req) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // address and data stay put from the request until the next access
    always @(posedge clk) begin
        if (start) begin
            cross_write <= csr_write;
            cross_address <= csr_addr;
            cross_wdata <= csr_wdata;
        end
    end

endmodule
