module acu_ingress (
    input  wire         clk,
    input  wire         reset,
    input  wire         req_valid,
    output reg          req_ready,
    input  wire [152:0] req_data,
    output reg          ingress_valid,
    output reg  [152:0] ingress_data,
    input  wire         ingress_take
);

    reg         skid_valid;
    reg [152:0] skid_data;
    wire        accept;
    wire        ingress_free;
    wire        skid_valid_next;

    assign accept = req_valid & req_ready;
    assign ingress_free = ~ingress_valid | ingress_take;
    assign skid_valid_next = (skid_valid | accept) & ~ingress_free;

    // ingress register, which has lost its reset
    always @(posedge clk) begin
        if (ingress_free) begin
            ingress_valid <= skid_valid | accept;
        end
    end

    always @(posedge clk) begin
        if (ingress_free) begin
            ingress_data <= skid_valid ? skid_data : req_data;
        end
    end

    // skid register, loaded while empty so that a stalled request lands in it
    always @(posedge clk) begin
        if (reset) begin
            skid_valid <= 1'b0;
        end else begin
            skid_valid <= skid_valid_next;
        end
    end

    always @(posedge clk) begin
        if (~skid_valid) begin
            skid_data <= req_data;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            req_ready <= 1'b0;
        end else begin
            req_ready <= ~skid_valid_next;
        end
    end

endmodule
