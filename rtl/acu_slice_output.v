module acu_slice_output (
    input  wire         clk,
    input  wire         gated_clk,
    input  wire         reset,
    input  wire         link_up,

    input  wire [1:0]   lane_valid,
    input  wire [103:0] lane_first,
    input  wire [103:0] lane_second,
    output wire [2:0]   output_count,

    output reg          out_valid,
    output wire [103:0] out_data,
    input  wire         out_credit,
    output wire         output_busy
);

    localparam [1:0] LINK_CREDITS = 2'd2;

    // output queue, slot 0 drives the link
    reg  [103:0] slot0;
    reg  [103:0] slot1;
    reg  [103:0] slot2;
    reg  [103:0] slot3;
    reg  [2:0]   count;
    wire [2:0]   remaining;
    wire [2:0]   count_next;
    wire         send;

    // link credits, on the free clock
    reg          credit_seen;
    reg  [1:0]   credits;
    wire         credit_available;

    // slot 0 is sent in the cycle that out_valid is high and leaves at its end
    assign remaining = count - {2'd0, out_valid};
    assign count_next = remaining + {2'd0, lane_valid[0]} + {2'd0, lane_valid[1]};
    assign credit_available = (credits != 2'd0) | credit_seen;
    assign send = link_up & (count_next != 3'd0) & credit_available;

    always @(posedge gated_clk) begin
        if (reset) begin
            count <= 3'd0;
            out_valid <= 1'b0;
        end else begin
            count <= count_next;
            out_valid <= send;
        end
    end

    always @(posedge gated_clk) begin
        if (remaining == 3'd0) begin
            slot0 <= lane_first;
        end else if (out_valid) begin
            slot0 <= slot1;
        end
    end

    always @(posedge gated_clk) begin
        if (remaining == 3'd0) begin
            slot1 <= lane_second;
        end else if (remaining == 3'd1) begin
            slot1 <= lane_first;
        end else if (out_valid) begin
            slot1 <= slot2;
        end
    end

    always @(posedge gated_clk) begin
        if (remaining == 3'd1) begin
            slot2 <= lane_second;
        end else if (remaining == 3'd2) begin
            slot2 <= lane_first;
        end else if (out_valid) begin
            slot2 <= slot3;
        end
    end

    always @(posedge gated_clk) begin
        if (remaining == 3'd2) begin
            slot3 <= lane_second;
        end else if (remaining == 3'd3) begin
            slot3 <= lane_first;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            credit_seen <= 1'b0;
        end else begin
            credit_seen <= out_credit;
        end
    end

    always @(posedge clk) begin
        if (~link_up) begin
            credits <= 2'd0;
        end else begin
            credits <= credits + {1'b0, credit_seen} - {1'b0, send};
        end
    end

    assign out_data = slot0;
    assign output_count = count;
    assign output_busy = (count != 3'd0) | (link_up & (credits != LINK_CREDITS));

endmodule
