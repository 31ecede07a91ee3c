module acu_slice_input (
    input  wire         clk,
    input  wire         reset,
    input  wire         link_up,

    input  wire         in_valid,
    input  wire [157:0] in_data,
    output reg          in_credit,

    input  wire         head_issued,
    input  wire         accept,
    output wire         issue_available,
    output wire [4:0]   issue_set,
    output wire [144:0] head_request,
    output wire         queue_busy
);

    localparam [2:0] DEPTH = 3'd6;

    reg  [149:0] slots [0:5];
    reg  [2:0]   head;
    reg  [2:0]   count;
    reg  [2:0]   granted;
    wire [2:0]   tail;
    wire [2:0]   issue_slot;
    wire [3:0]   claimed;
    wire         grant;

    function [2:0] wrap;
        input [3:0] index;
        begin
            wrap = (index >= {1'b0, DEPTH}) ? index[2:0] - DEPTH : index[2:0];
        end
    endfunction

    assign tail = wrap({1'b0, head} + {1'b0, count});
    assign issue_slot = wrap({1'b0, head} + {3'd0, head_issued});

    // request slots
    // the low address byte is not kept, since an update rebuilds it from the tag
    always @(posedge clk) begin
        if (in_valid) begin
            slots[tail] <= {in_data[157:72], in_data[63:0]};
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            head <= 3'd0;
            count <= 3'd0;
        end else begin
            head <= accept ? wrap({1'b0, head} + 4'd1) : head;
            count <= count + {2'd0, in_valid} - {2'd0, accept};
        end
    end

    // credits, one for each slot that is neither taken nor promised
    // a slot freed by this cycle's accept is granted at once
    assign claimed = {1'b0, count} + {1'b0, granted};
    assign grant = link_up & ((claimed < {1'b0, DEPTH}) | accept);

    always @(posedge clk) begin
        if (reset) begin
            in_credit <= 1'b0;
        end else begin
            in_credit <= grant;
        end
    end

    always @(posedge clk) begin
        if (reset | ~link_up) begin
            granted <= 3'd0;
        end else begin
            granted <= granted + {2'd0, grant} - {2'd0, in_valid & (granted != 3'd0)};
        end
    end

    assign issue_available = count > {2'd0, head_issued};
    assign issue_set = slots[issue_slot][149:145];
    assign head_request = slots[head][144:0];
    assign queue_busy = count != 3'd0;

endmodule
