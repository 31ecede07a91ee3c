module acu_slice_lookup #(
    parameter COMBINE_DEGREE = 4
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         combine_enable,
    input  wire         chan_down,
    input  wire [3:0]   update_space,
    input  wire [1:0]   later_closes,

    input  wire         issue_available,
    input  wire [4:0]   issue_set,
    input  wire [144:0] lookup_request,
    input  wire [41:0]  lookup_key,
    input  wire         lookup_victim,
    output wire         issue_taken,
    output wire         accept,
    output wire         reject,
    output wire         reject_room,
    output wire         reject_victim,
    output wire         update_room,

    output reg  [4:0]   lookup_set,
    input  wire [7:0]   way_state,
    input  wire [7:0]   way_count,
    input  wire [5:0]   way_order,
    input  wire [127:0] expired,
    output reg  [3:0]   stage_way,
    output reg  [5:0]   stage_order,

    output reg          stage_valid,
    output reg  [6:0]   stage_entry,
    output reg          stage_record,
    output reg  [1:0]   stage_index,
    output reg          stage_open,
    output reg          stage_merge,
    output reg          stage_close,
    output reg          stage_error,
    output reg  [1:0]   stage_opcode,
    output reg  [39:0]  stage_address_tag,
    output reg  [63:0]  stage_operand,
    output reg  [23:0]  stage_source,
    output reg  [14:0]  stage_tag,

    output wire         event_open,
    output wire         event_merge,
    output wire         event_timeout,
    output wire         close_pending,
    output wire         lookup_busy
);

    localparam [1:0] FREE = 2'd0;
    localparam [1:0] OPEN = 2'd1;
    localparam integer FILLING = COMBINE_DEGREE - 2;
    localparam [1:0] FILLING_INDEX = FILLING[1:0];

    // lookup stage
    reg          lookup_valid;
    reg          lookup_timeout;
    reg  [1:0]   lookup_way;

    // timeout pick
    reg          pick_valid;
    reg  [6:0]   pick_entry;
    reg  [6:0]   pick_next;
    reg  [7:0]   group_expired;
    reg  [31:0]  group_lowest;
    reg  [2:0]   group_pick;
    wire         timeout_in_lookup;

    // issue
    wire         issue_timeout;
    wire         issue_request;
    wire         issue;
    wire         squash;
    wire [4:0]   read_set;

    // tag rows and forwarding
    reg  [3:0]   forward_way;
    reg  [41:0]  forward_row;
    wire [45:0]  sram_row0;
    wire [45:0]  sram_row1;
    wire [45:0]  sram_row2;
    wire [45:0]  sram_row3;
    wire [167:0] rows;
    wire [45:0]  tag_write_data;

    // request fields
    wire [1:0]   request_opcode;
    wire [39:0]  request_address_tag;

    // entry table write still in the decision register
    reg          pending_match;
    reg          stage_timeout;
    wire [3:0]   pending_way;
    wire [5:0]   order;
    wire [5:0]   order_written;

    // compares and choice
    wire [3:0]   open_way;
    wire [3:0]   free_way;
    wire [3:0]   tag_equal;
    wire [3:0]   opcode_equal;
    wire [3:0]   hit_way;
    wire [3:0]   conflict_way;
    wire [3:0]   fills_way;
    wire [7:0]   way_count_seen;
    wire [3:0]   first_free;
    wire [3:0]   oldest_open;
    wire [3:0]   timeout_way;
    wire [1:0]   hit_count;
    wire [1:0]   hit_index;
    wire         hit;
    wire         conflict;
    wire         any_free;
    wire         any_open;
    wire         hit_fills;

    // decision
    wire         request;
    wire         timeout;
    wire [1:0]   stage_push;
    wire [2:0]   closes_in_flight;
    wire         space_ok;
    wire         merge_closes;
    wire         open_closes;
    wire         do_merge;
    wire         do_open;
    wire         needs_way;
    wire         close_conflict;
    wire         close_victim;
    wire         close_timeout;
    wire         close_only;
    wire         op_close;
    wire         op_valid;
    wire [3:0]   op_way;
    wire [1:0]   op_way_number;
    wire [41:0]  close_row;
    wire [1:0]   op_index;

    genvar w;
    integer k;
    integer g;

    assign request_opcode = lookup_key[41:40];
    assign request_address_tag = lookup_key[39:0];

    // issue into the lookup stage
    // a pending timeout close takes the next slot ahead of a request, so that
    // a request every cycle cannot hold it off
    assign timeout_in_lookup = lookup_valid & lookup_timeout;
    assign issue_timeout = pick_valid & ~timeout_in_lookup;
    assign issue_request = issue_available & ~issue_timeout;
    assign issue = issue_timeout | issue_request;
    assign read_set = issue_timeout ? pick_entry[4:0] : issue_set;

    // an issue of the set of a request sent back now is dropped, since it
    // must wait behind that request, and an issue of another set goes on
    assign squash = reject & (read_set == lookup_set);
    assign issue_taken = issue_request & ~squash;

    always @(posedge clk) begin
        if (reset) begin
            lookup_valid <= 1'b0;
        end else begin
            lookup_valid <= issue & ~squash;
        end
    end

    always @(posedge clk) begin
        lookup_timeout <= issue_timeout;
        lookup_set <= read_set;
        lookup_way <= pick_entry[6:5];
    end

    // timeout pick, lowest expired entry
    // a pick made while a timeout close is in the lookup stage or still on its
    // way to the entry table may name that entry, so it is not used. a pick is
    // at most two cycles old at its lookup, too early for the entry to have
    // been freed and opened again, so an entry still OPEN there is the one
    // that expired
    // The search runs in eight groups of 16 and then between the groups, so
    // that it is two short priority chains and not one of 128.
    always @* begin
        for (g = 0; g < 8; g = g + 1) begin
            group_expired[g] = |expired[16*g +: 16];
            group_lowest[4*g +: 4] = 4'd0;
            for (k = 15; k >= 0; k = k - 1) begin
                if (expired[16*g + k]) begin
                    group_lowest[4*g +: 4] = k[3:0];
                end
            end
        end
    end

    always @* begin
        group_pick = 3'd0;
        for (g = 7; g >= 0; g = g - 1) begin
            if (group_expired[g]) begin
                group_pick = g[2:0];
            end
        end
        pick_next = {group_pick, group_lowest[4*group_pick +: 4]};
    end

    always @(posedge clk) begin
        if (reset) begin
            pick_valid <= 1'b0;
        end else begin
            pick_valid <= (|expired) & ~timeout_in_lookup & ~(stage_valid & stage_timeout);
        end
    end

    always @(posedge clk) begin
        pick_entry <= pick_next;
    end

    // tag SRAMs, one per way
    assign tag_write_data = {4'd0, request_opcode, request_address_tag};

    acu_sram_32x46 u_tag0 (
        .clk(clk),
        .read_enable(issue),
        .read_address(read_set),
        .read_data(sram_row0),
        .write_enable(do_open & first_free[0]),
        .write_address(lookup_set),
        .write_data(tag_write_data)
    );

    acu_sram_32x46 u_tag1 (
        .clk(clk),
        .read_enable(issue),
        .read_address(read_set),
        .read_data(sram_row1),
        .write_enable(do_open & first_free[1]),
        .write_address(lookup_set),
        .write_data(tag_write_data)
    );

    acu_sram_32x46 u_tag2 (
        .clk(clk),
        .read_enable(issue),
        .read_address(read_set),
        .read_data(sram_row2),
        .write_enable(do_open & first_free[2]),
        .write_address(lookup_set),
        .write_data(tag_write_data)
    );

    acu_sram_32x46 u_tag3 (
        .clk(clk),
        .read_enable(issue),
        .read_address(read_set),
        .read_data(sram_row3),
        .write_enable(do_open & first_free[3]),
        .write_address(lookup_set),
        .write_data(tag_write_data)
    );

    // a row written at the edge that read it comes from the forward register,
    // and the set compare is made at that edge to keep it off the loop
    assign rows[41:0] = forward_way[0] ? forward_row : sram_row0[41:0];
    assign rows[83:42] = forward_way[1] ? forward_row : sram_row1[41:0];
    assign rows[125:84] = forward_way[2] ? forward_row : sram_row2[41:0];
    assign rows[167:126] = forward_way[3] ? forward_row : sram_row3[41:0];

    always @(posedge clk) begin
        if (reset) begin
            forward_way <= 4'd0;
        end else begin
            forward_way <= {4{do_open & (read_set == lookup_set)}} & first_free;
        end
    end

    always @(posedge clk) begin
        forward_row <= tag_write_data[41:0];
    end

    // the entry table is written an edge after the decision, so the decision
    // register stands in for its way when the next lookup is of the same set
    always @(posedge clk) begin
        if (reset) begin
            pending_match <= 1'b0;
        end else begin
            pending_match <= op_valid & (read_set == lookup_set);
        end
    end

    assign pending_way = {4{pending_match & stage_valid}} & stage_way;
    assign order = (pending_match & stage_valid & stage_open) ? stage_order : way_order;

    // compares on tag, opcode and state
    // an entry leaves OPEN at the lookup of the request that fills it, so a
    // full entry never matches
    generate
        for (w = 0; w < 4; w = w + 1) begin : way
            assign open_way[w] = pending_way[w] ? ~stage_close : (way_state[2 * w +: 2] == OPEN);
            assign free_way[w] = ~pending_way[w] & (way_state[2 * w +: 2] == FREE);
            assign tag_equal[w] = rows[42 * w +: 40] == request_address_tag;
            assign opcode_equal[w] = rows[42 * w + 40 +: 2] == request_opcode;
            assign way_count_seen[2 * w +: 2] = (pending_way[w] & stage_record) ? stage_index : way_count[2 * w +: 2];
            assign fills_way[w] = way_count_seen[2 * w +: 2] == FILLING_INDEX;
            assign timeout_way[w] = lookup_way == w;
        end
    endgenerate

    assign hit_way = open_way & tag_equal & opcode_equal;
    assign conflict_way = open_way & tag_equal & ~opcode_equal;
    assign hit = |hit_way;
    assign conflict = |conflict_way;
    assign any_free = |free_way;
    assign any_open = |open_way;
    assign hit_fills = |(hit_way & fills_way);

    assign hit_count = ({2{hit_way[0]}} & way_count_seen[1:0]) | ({2{hit_way[1]}} & way_count_seen[3:2]) | ({2{hit_way[2]}} & way_count_seen[5:4]) | ({2{hit_way[3]}} & way_count_seen[7:6]);
    assign hit_index = hit_count + 2'd1;

    // victim: free way first, else the oldest open way
    assign first_free[0] = free_way[0];
    assign first_free[1] = free_way[1] & ~free_way[0];
    assign first_free[2] = free_way[2] & ~free_way[1] & ~free_way[0];
    assign first_free[3] = free_way[3] & ~free_way[2] & ~free_way[1] & ~free_way[0];

    assign oldest_open[0] = open_way[0] & (~open_way[1] | order[0]) & (~open_way[2] | order[1]) & (~open_way[3] | order[2]);
    assign oldest_open[1] = open_way[1] & (~open_way[0] | ~order[0]) & (~open_way[2] | order[3]) & (~open_way[3] | order[4]);
    assign oldest_open[2] = open_way[2] & (~open_way[0] | ~order[1]) & (~open_way[1] | ~order[3]) & (~open_way[3] | order[5]);
    assign oldest_open[3] = open_way[3] & (~open_way[0] | ~order[2]) & (~open_way[1] | ~order[4]) & (~open_way[2] | ~order[5]);

    // update FIFO room for every close still before its push
    assign stage_push = {1'b0, stage_valid & stage_close & ~stage_error};
    assign closes_in_flight = {1'b0, later_closes} + {1'b0, stage_push};
    assign space_ok = chan_down | (update_space > {1'b0, closes_in_flight});

    // decision
    assign request = lookup_valid & ~lookup_timeout;
    assign timeout = lookup_valid & lookup_timeout;
    assign merge_closes = hit_fills | ~combine_enable;
    assign open_closes = ~combine_enable;
    assign do_merge = request & hit & (space_ok | ~merge_closes);
    assign do_open = request & ~hit & ~conflict & any_free & (space_ok | ~open_closes);
    assign accept = do_merge | do_open;
    assign reject = request & ~accept;
    assign close_conflict = request & ~hit & conflict & space_ok;
    assign close_victim = request & ~hit & ~conflict & ~any_free & any_open & ~lookup_victim & space_ok;
    assign close_timeout = timeout & |(timeout_way & open_way) & space_ok;
    assign close_only = close_conflict | close_victim | close_timeout;
    assign op_close = (do_merge & merge_closes) | (do_open & open_closes) | close_only;
    assign op_valid = accept | close_only;

    // A request sent back for lack of update FIFO room waits for room,
    // unless it would still find no way to take or close, and then it waits
    // for a FREE way as any other.
    assign needs_way = ~hit & ~conflict & ~any_free & (~any_open | lookup_victim);
    assign reject_room = ~space_ok & ~needs_way;
    assign reject_victim = close_victim;
    assign update_room = space_ok;

    assign op_way = ({4{do_merge}} & hit_way) | ({4{do_open}} & first_free) | ({4{close_conflict}} & conflict_way) | ({4{close_victim}} & oldest_open) | ({4{close_timeout}} & timeout_way);
    assign op_way_number = {op_way[3] | op_way[2], op_way[3] | op_way[1]};
    assign op_index = do_merge ? hit_index : 2'd0;

    assign close_row = ({42{op_way[0]}} & rows[41:0]) | ({42{op_way[1]}} & rows[83:42]) | ({42{op_way[2]}} & rows[125:84]) | ({42{op_way[3]}} & rows[167:126]);

    // opening order of the set with the opened way last
    // bit pairs (0,1) (0,2) (0,3) (1,2) (1,3) (2,3), where a bit is 1 when
    // the lower way of its pair opened first
    assign order_written[0] = (order[0] & ~first_free[0]) | first_free[1];
    assign order_written[1] = (order[1] & ~first_free[0]) | first_free[2];
    assign order_written[2] = (order[2] & ~first_free[0]) | first_free[3];
    assign order_written[3] = (order[3] & ~first_free[1]) | first_free[2];
    assign order_written[4] = (order[4] & ~first_free[1]) | first_free[3];
    assign order_written[5] = (order[5] & ~first_free[2]) | first_free[3];

    // decision register
    always @(posedge clk) begin
        if (reset) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= op_valid;
        end
    end

    always @(posedge clk) begin
        stage_entry <= {op_way_number, lookup_set};
        stage_way <= op_way;
        stage_order <= order_written;
        stage_timeout <= close_timeout;
        stage_record <= accept;
        stage_index <= op_index;
        stage_open <= do_open;
        stage_merge <= do_merge;
        stage_close <= op_close;
        stage_error <= chan_down;
        stage_opcode <= accept ? request_opcode : close_row[41:40];
        stage_address_tag <= accept ? request_address_tag : close_row[39:0];
        stage_operand <= lookup_request[63:0];
        stage_source <= lookup_request[142:119];
        stage_tag <= lookup_request[118:104];
    end

    assign event_open = do_open;
    assign event_merge = do_merge;
    assign event_timeout = close_timeout;
    assign close_pending = stage_valid & stage_close;
    assign lookup_busy = lookup_valid | stage_valid;

endmodule
