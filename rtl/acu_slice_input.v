module acu_slice_input #(
    parameter QUEUE_DEPTH = 10
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         link_up,

    input  wire         in_valid,
    input  wire [157:0] in_data,
    output reg          in_credit,

    input  wire         issue_taken,
    input  wire         accept,
    input  wire         reject,
    input  wire         reject_room,
    input  wire         reject_victim,
    input  wire         update_room,
    input  wire [31:0]  set_free,
    input  wire [4:0]   lookup_set,
    output wire         issue_available,
    output reg  [4:0]   issue_set,
    output reg  [144:0] lookup_request,
    output reg  [41:0]  lookup_key,
    output wire         lookup_victim,
    output wire         queue_busy
);

    localparam integer SLOTS = QUEUE_DEPTH;
    localparam integer COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);
    localparam [COUNT_WIDTH-1:0] DEPTH = QUEUE_DEPTH;

    // slot flags
    // held: sent back, and its lookup has not yet succeeded
    // blocked: an older request of its set is held or blocked
    reg  [SLOTS-1:0]         valid;
    reg  [SLOTS-1:0]         held;
    reg  [SLOTS-1:0]         blocked;
    reg  [SLOTS-1:0]         woken;
    reg  [SLOTS-1:0]         room_wait;
    reg  [SLOTS-1:0]         victim;
    reg  [SLOTS-1:0]         in_lookup;
    reg  [SLOTS-1:0]         arrived;
    reg                      arrived_blocked;
    wire [SLOTS-1:0]         blocked_now;
    reg  [31:0]              set_blocked;
    wire [31:0]              set_decode;
    wire                     lookup_match;

    // bit k * SLOTS + j: slot k arrived before slot j, and slots k and j hold one set
    wire [SLOTS*SLOTS-1:0]   older;
    wire [SLOTS*SLOTS-1:0]   same_set;

    wire [149:0]             slot_data [0:SLOTS-1];
    wire [4:0]               slot_set [0:SLOTS-1];
    wire [4:0]               in_set;
    wire [SLOTS-1:0]         holding;
    wire [SLOTS-1:0]         eligible;
    reg  [SLOTS-1:0]         pick;
    reg  [SLOTS-1:0]         free_slot;
    wire [SLOTS-1:0]         arrive;
    reg  [4:0]               arrived_set;
    reg  [41:0]              picked_key;
    wire [SLOTS-1:0]         match;
    wire [SLOTS-1:0]         send_back;
    wire [SLOTS-1:0]         leave;
    reg  [SLOTS-1:0]         behind_holding;
    reg  [SLOTS-1:0]         behind_lookup;
    reg  [SLOTS-1:0]         slot_free;
    wire                     arrival_blocked;

    reg  [COUNT_WIDTH-1:0]   count;
    reg  [COUNT_WIDTH-1:0]   granted;
    wire [COUNT_WIDTH:0]     claimed;
    wire                     grant;

    genvar i;
    genvar j;
    integer k;
    integer m;

    assign in_set = in_data[157:153];

    // request slots
    // The low address byte is not kept, since an update rebuilds it from the
    // tag. The lowest free slot and its relations are written in every cycle,
    // with or without a request, so that in_valid does not reach their enables.
    generate
        for (i = 0; i < SLOTS; i = i + 1) begin : slot
            reg [149:0] request;

            always @(posedge clk) begin
                if (free_slot[i]) begin
                    request <= {in_data[157:72], in_data[63:0]};
                end
            end

            assign slot_data[i] = request;
            assign slot_set[i] = request[149:145];
            assign match[i] = request[149:145] == arrived_set;
        end
    endgenerate

    // Arrival order of every pair of slots is written when either arrives.
    // Their set relation is taken from the slots' own sets in the cycle after,
    // and written then, which keeps in_data to the set compare and relations.
    generate
        for (i = 0; i < SLOTS; i = i + 1) begin : row
            assign older[i * SLOTS + i] = 1'b0;
            assign same_set[i * SLOTS + i] = 1'b0;

            for (j = i + 1; j < SLOTS; j = j + 1) begin : pair
                reg earlier;
                reg same;

                always @(posedge clk) begin
                    if (free_slot[i]) begin
                        earlier <= 1'b0;
                    end else if (free_slot[j]) begin
                        earlier <= 1'b1;
                    end
                end

                always @(posedge clk) begin
                    if (arrived[i]) begin
                        same <= match[j];
                    end else if (arrived[j]) begin
                        same <= match[i];
                    end
                end

                assign older[i * SLOTS + j] = earlier;
                assign older[j * SLOTS + i] = ~earlier;
                assign same_set[i * SLOTS + j] = arrived[i] ? match[j] : (arrived[j] ? match[i] : same);
                assign same_set[j * SLOTS + i] = same_set[i * SLOTS + j];
            end
        end
    endgenerate

    // The flag of a slot written at the last edge is kept in a flop of its
    // own, so that the arrival's compare drives one flop and not every slot.
    assign blocked_now = (blocked & ~arrived) | (arrived & {SLOTS{arrived_blocked}});

    // issue: the oldest slot that is neither in the lookup nor waiting
    assign holding = valid & (held | blocked_now) & ~in_lookup;
    assign eligible = valid & ~blocked_now & (~held | woken) & ~in_lookup;

    always @* begin
        for (k = 0; k < SLOTS; k = k + 1) begin
            pick[k] = eligible[k];
            for (m = 0; m < SLOTS; m = m + 1) begin
                if (eligible[m] & older[m * SLOTS + k]) begin
                    pick[k] = 1'b0;
                end
            end
        end
    end

    always @* begin
        issue_set = 5'd0;
        picked_key = 42'd0;
        arrived_set = 5'd0;
        lookup_request = 145'd0;
        for (k = 0; k < SLOTS; k = k + 1) begin
            issue_set = issue_set | ({5{pick[k]}} & slot_set[k]);
            picked_key = picked_key | ({42{pick[k]}} & {slot_data[k][144:143], slot_data[k][103:64]});
            arrived_set = arrived_set | ({5{arrived[k]}} & slot_set[k]);
            lookup_request = lookup_request | ({145{in_lookup[k]}} & slot_data[k][144:0]);
        end
    end

    // Opcode and address tag of the issued request are registered for the
    // lookup's compares, which would otherwise wait on the slot mux.
    always @(posedge clk) begin
        if (issue_available) begin
            lookup_key <= picked_key;
        end
    end

    assign issue_available = |eligible;
    assign lookup_victim = |(in_lookup & victim);

    // blocked flags for the next cycle
    // A slot is blocked behind an older slot of its set that holds the set
    // and is not in the lookup, or that is in the lookup and sent back now.
    always @* begin
        for (k = 0; k < SLOTS; k = k + 1) begin
            behind_holding[k] = 1'b0;
            behind_lookup[k] = 1'b0;
            for (m = 0; m < SLOTS; m = m + 1) begin
                if (older[m * SLOTS + k] & same_set[m * SLOTS + k]) begin
                    behind_holding[k] = behind_holding[k] | holding[m];
                    behind_lookup[k] = behind_lookup[k] | in_lookup[m];
                end
            end
        end
    end

    // blocked sets, for arrivals
    // A set is blocked from a send-back until the lookup of that request
    // succeeds, and that request is the only one of a blocked set to issue.
    // Every lookup of a request thus writes its set's flag with its send-back,
    // and an arrival takes the same rule as a waiting slot from that flag.
    generate
        for (i = 0; i < 32; i = i + 1) begin : set_select
            assign set_decode[i] = lookup_set == i;
        end
    endgenerate

    assign lookup_match = (|in_lookup) & (lookup_set == in_set);
    assign arrival_blocked = lookup_match ? reject : set_blocked[in_set];

    always @(posedge clk) begin
        if (reset) begin
            set_blocked <= 32'd0;
        end else if (|in_lookup) begin
            set_blocked <= (set_blocked & ~set_decode) | (set_decode & {32{reject}});
        end
    end

    // arrivals take the lowest free slot
    always @* begin
        free_slot = {SLOTS{1'b0}};
        for (k = SLOTS - 1; k >= 0; k = k - 1) begin
            if (~valid[k]) begin
                free_slot = {SLOTS{1'b0}};
                free_slot[k] = 1'b1;
            end
        end
    end

    assign arrive = {SLOTS{in_valid}} & free_slot;
    assign send_back = in_lookup & {SLOTS{reject}};
    assign leave = in_lookup & {SLOTS{accept}};

    // wake-up: a FREE way of the set, or update FIFO room for a request that
    // closed nothing for lack of it, read from a cycle when the slot was held
    // and not in the lookup, so never in the cycle after a send-back
    always @* begin
        for (k = 0; k < SLOTS; k = k + 1) begin
            slot_free[k] = set_free[slot_set[k]];
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            valid <= {SLOTS{1'b0}};
            held <= {SLOTS{1'b0}};
            blocked <= {SLOTS{1'b0}};
            arrived <= {SLOTS{1'b0}};
            arrived_blocked <= 1'b0;
            woken <= {SLOTS{1'b0}};
            in_lookup <= {SLOTS{1'b0}};
        end else begin
            valid <= (valid & ~leave) | arrive;
            held <= (held | send_back) & ~leave & ~free_slot;
            blocked <= behind_holding | (behind_lookup & {SLOTS{reject}});
            arrived <= free_slot;
            arrived_blocked <= arrival_blocked;
            woken <= held & ~in_lookup & ((room_wait & {SLOTS{update_room}}) | (~room_wait & slot_free));
            in_lookup <= pick & {SLOTS{issue_taken}};
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            room_wait <= {SLOTS{1'b0}};
            victim <= {SLOTS{1'b0}};
        end else begin
            room_wait <= (room_wait & ~send_back) | (send_back & {SLOTS{reject_room}});
            victim <= (victim | (send_back & {SLOTS{reject_victim}})) & ~free_slot;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            count <= {COUNT_WIDTH{1'b0}};
        end else begin
            count <= count + {{(COUNT_WIDTH-1){1'b0}}, in_valid} - {{(COUNT_WIDTH-1){1'b0}}, accept};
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
            granted <= {COUNT_WIDTH{1'b0}};
        end else begin
            granted <= granted + {{(COUNT_WIDTH-1){1'b0}}, grant} - {{(COUNT_WIDTH-1){1'b0}}, in_valid & (granted != {COUNT_WIDTH{1'b0}})};
        end
    end

    assign queue_busy = |valid;

endmodule
