module acu_slice_entries (
    input  wire         clk,
    input  wire         reset,
    input  wire [7:0]   cfg_timeout,
    input  wire         chan_down,

    input  wire [4:0]   lookup_set,
    output wire [7:0]   way_state,
    output wire [7:0]   way_count,
    output wire [5:0]   way_order,

    input  wire         write_valid,
    input  wire [4:0]   write_set,
    input  wire [3:0]   write_way,
    input  wire         write_open,
    input  wire         write_record,
    input  wire [1:0]   write_index,
    input  wire         write_close,
    input  wire         write_error,
    input  wire [5:0]   write_order,

    input  wire         free_valid,
    input  wire [6:0]   free_entry,

    input  wire [6:0]   read_entry,
    output wire [1:0]   read_count,

    output wire [127:0] expired,
    output wire [127:0] waiting,
    output wire [127:0] failed,
    output wire [31:0]  set_free,
    output wire         any_waiting,
    output reg          entries_busy
);

    localparam [1:0] FREE = 2'd0;
    localparam [1:0] OPEN = 2'd1;
    localparam [1:0] WAIT = 2'd2;
    localparam [1:0] FAIL = 2'd3;

    wire [255:0] state_vector;
    wire [255:0] count_vector;
    wire [191:0] order_vector;
    wire [31:0]  set_select;
    wire [31:0]  free_set_select;
    wire [127:0] unused;
    wire [3:0]   free_way_select;
    wire [1:0]   written_state;
    wire [4:0]   shift_mask;
    wire [8:0]   rounded;
    reg  [3:0]   epochs;
    wire [3:0]   target;
    reg  [4:0]   tick_count;
    reg  [3:0]   epoch;
    wire         tick;

    genvar e;
    genvar s;
    genvar w;

    assign written_state = write_close ? (write_error ? FAIL : WAIT) : OPEN;

    generate
        for (s = 0; s < 32; s = s + 1) begin : set_decode
            assign set_select[s] = write_set == s;
            assign free_set_select[s] = free_entry[4:0] == s;
        end
    endgenerate

    assign free_way_select[0] = free_valid & (free_entry[6:5] == 2'd0);
    assign free_way_select[1] = free_valid & (free_entry[6:5] == 2'd1);
    assign free_way_select[2] = free_valid & (free_entry[6:5] == 2'd2);
    assign free_way_select[3] = free_valid & (free_entry[6:5] == 2'd3);

    // timeout epochs
    // the epoch advances every P = 2^shift cycles, with P = 1 up to 15, 2 up
    // to 27, 4 up to 55, 8 up to 111, 16 up to 223 and 32 above, so that an
    // entry needs at most 15 epochs. an entry opened now gets the target
    // epoch + ceil((cfg_timeout - 1) / P) + 1, so it times out at least
    // cfg_timeout cycles after it opened, exactly so up to 15, and at most 2P
    // cycles later above that
    assign shift_mask[0] = cfg_timeout > 8'd15;
    assign shift_mask[1] = cfg_timeout > 8'd27;
    assign shift_mask[2] = cfg_timeout > 8'd55;
    assign shift_mask[3] = cfg_timeout > 8'd111;
    assign shift_mask[4] = cfg_timeout > 8'd223;
    assign rounded = {1'b0, cfg_timeout} + {4'd0, shift_mask} - 9'd1;

    always @* begin
        if (shift_mask[4]) begin
            epochs = rounded[8:5];
        end else if (shift_mask[3]) begin
            epochs = rounded[7:4];
        end else if (shift_mask[2]) begin
            epochs = rounded[6:3];
        end else if (shift_mask[1]) begin
            epochs = rounded[5:2];
        end else if (shift_mask[0]) begin
            epochs = rounded[4:1];
        end else begin
            epochs = rounded[3:0];
        end
    end

    assign target = epoch + epochs + 4'd1;
    assign tick = (tick_count & shift_mask) == 5'd0;

    always @(posedge clk) begin
        if (reset) begin
            tick_count <= 5'd0;
            epoch <= 4'd0;
        end else begin
            tick_count <= tick_count + 5'd1;
            epoch <= epoch + {3'd0, tick};
        end
    end

    // entry state, record count and timeout
    generate
        for (e = 0; e < 128; e = e + 1) begin : entry
            reg  [1:0] state;
            reg  [1:0] count;
            reg  [3:0] deadline;
            reg        elapsed;
            wire       reached;
            wire       selected;
            wire       freed;

            assign selected = write_valid & set_select[e % 32] & write_way[e / 32];
            assign freed = free_set_select[e % 32] & free_way_select[e / 32];

            always @(posedge clk) begin
                if (reset) begin
                    state <= FREE;
                end else if (selected) begin
                    state <= written_state;
                end else if (freed) begin
                    state <= FREE;
                end else if (chan_down & (state == WAIT)) begin
                    state <= FAIL;
                end
            end

            always @(posedge clk) begin
                if (selected & write_record) begin
                    count <= write_index;
                end
            end

            assign reached = deadline == epoch;

            always @(posedge clk) begin
                if (selected & write_open) begin
                    deadline <= target;
                end
            end

            always @(posedge clk) begin
                if (selected & write_open) begin
                    elapsed <= 1'b0;
                end else if (reached) begin
                    elapsed <= 1'b1;
                end
            end

            assign state_vector[2 * e +: 2] = state;
            assign count_vector[2 * e +: 2] = count;
            assign expired[e] = (state == OPEN) & (elapsed | reached);
            assign waiting[e] = state == WAIT;
            assign failed[e] = state == FAIL;
            assign unused[e] = state == FREE;
        end
    endgenerate

    // opening order of the ways of each set
    generate
        for (s = 0; s < 32; s = s + 1) begin : set_order
            reg [5:0] order;

            always @(posedge clk) begin
                if (reset) begin
                    order <= 6'd0;
                end else if (write_valid & write_open & set_select[s]) begin
                    order <= write_order;
                end
            end

            assign order_vector[6 * s +: 6] = order;
        end
    endgenerate

    // read ports
    generate
        for (w = 0; w < 4; w = w + 1) begin : way_read
            assign way_state[2 * w +: 2] = state_vector[64 * w + 2 * lookup_set +: 2];
            assign way_count[2 * w +: 2] = count_vector[64 * w + 2 * lookup_set +: 2];
        end
    endgenerate

    // a FREE way in each set, which wakes a request waiting in the input queue
    assign set_free = unused[31:0] | unused[63:32] | unused[95:64] | unused[127:96];

    assign way_order = order_vector[6 * lookup_set +: 6];
    assign read_count = count_vector[2 * read_entry +: 2];
    assign any_waiting = |waiting;

    always @(posedge clk) begin
        if (reset) begin
            entries_busy <= 1'b0;
        end else begin
            entries_busy <= |state_vector;
        end
    end

endmodule
