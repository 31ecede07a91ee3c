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

    // one-hot slot pointers
    reg  [5:0]   head;
    reg  [5:0]   tail;
    reg  [2:0]   count;
    reg  [2:0]   granted;
    wire [5:0]   issue_slot;
    wire [3:0]   claimed;
    wire         grant;
    wire [149:0] slot_data [0:5];
    reg  [144:0] head_select;
    reg  [4:0]   issue_select;

    genvar i;
    integer k;

    // request slots
    // the low address byte is not kept, since an update rebuilds it from the tag
    generate
        for (i = 0; i < 6; i = i + 1) begin : slot
            reg [149:0] request;
            always @(posedge clk) begin
                if (in_valid & tail[i]) begin
                    request <= {in_data[157:72], in_data[63:0]};
                end
            end
            assign slot_data[i] = request;
        end
    endgenerate

    // the request after the one in the lookup stage is the next to issue
    assign issue_slot = head_issued ? {head[4:0], head[5]} : head;

    always @* begin
        head_select = 145'd0;
        issue_select = 5'd0;
        for (k = 0; k < 6; k = k + 1) begin
            head_select = head_select | ({145{head[k]}} & slot_data[k][144:0]);
            issue_select = issue_select | ({5{issue_slot[k]}} & slot_data[k][149:145]);
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            head <= 6'd1;
            tail <= 6'd1;
            count <= 3'd0;
        end else begin
            head <= accept ? {head[4:0], head[5]} : head;
            tail <= in_valid ? {tail[4:0], tail[5]} : tail;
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
    assign issue_set = issue_select;
    assign head_request = head_select;
    assign queue_busy = count != 3'd0;

endmodule
