module acu_response_skid (
    input  wire         clk,
    input  wire         reset,
    input  wire         link_up,
    input  wire         arrival_valid,
    input  wire [103:0] arrival_data,
    output reg          credit,
    output reg          head_valid,
    output reg  [103:0] head_data,
    input  wire         head_take
);

    reg         tail_valid;
    reg [103:0] tail_data;
    reg [1:0]   granted;
    wire        head_free;
    wire [2:0]  committed;
    wire        credit_next;
    wire        granted_used;

    assign head_free = ~head_valid | head_take;

    // two entries, the head always in front
    always @(posedge clk) begin
        if (reset) begin
            head_valid <= 1'b0;
            tail_valid <= 1'b0;
        end else if (head_free) begin
            head_valid <= tail_valid | arrival_valid;
            tail_valid <= tail_valid & arrival_valid;
        end else begin
            tail_valid <= tail_valid | arrival_valid;
        end
    end

    always @(posedge clk) begin
        if (head_free) begin
            head_data <= tail_valid ? tail_data : arrival_data;
        end
    end

    always @(posedge clk) begin
        if (arrival_valid & (tail_valid == head_free)) begin
            tail_data <= arrival_data;
        end
    end

    // one credit per free slot not yet granted, at most one a cycle
    assign committed = {2'b00, head_valid} + {2'b00, tail_valid} + {1'b0, granted};
    assign credit_next = link_up & (committed < 3'd2);
    assign granted_used = arrival_valid & (granted != 2'd0);

    always @(posedge clk) begin
        if (reset) begin
            credit <= 1'b0;
            granted <= 2'd0;
        end else if (~link_up) begin
            credit <= 1'b0;
            granted <= 2'd0;
        end else begin
            credit <= credit_next;
            granted <= granted + {1'b0, credit_next} - {1'b0, granted_used};
        end
    end

endmodule
