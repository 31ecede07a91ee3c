module acu_async_fifo #(
    parameter WIDTH = 8,
    parameter ADDRESS_BITS = 3
) (
    input  wire                    write_clk,
    input  wire                    write_clear,
    input  wire                    write_push,
    input  wire [WIDTH-1:0]        write_data,
    output wire                    write_full,
    output wire [ADDRESS_BITS:0]   write_count,

    input  wire                    read_clk,
    input  wire                    read_clear,
    input  wire                    read_pop,
    output wire [WIDTH-1:0]        read_data,
    output wire                    read_empty,
    output wire [ADDRESS_BITS:0]   read_count
);

    localparam DEPTH = 1 << ADDRESS_BITS;
    localparam [ADDRESS_BITS:0] DEPTH_COUNT = DEPTH;

    reg  [WIDTH-1:0]        storage [0:DEPTH-1];

    reg                     write_clear_flag;
    wire                    write_remote_clear;
    wire                    write_clearing;
    reg  [ADDRESS_BITS:0]   write_binary;
    reg  [ADDRESS_BITS:0]   write_gray;
    wire [ADDRESS_BITS:0]   write_binary_next;
    wire [ADDRESS_BITS:0]   write_seen_gray;
    wire [ADDRESS_BITS:0]   write_seen_binary;
    wire [ADDRESS_BITS:0]   write_used;
    wire                    write_accept;

    reg                     read_clear_flag;
    wire                    read_remote_clear;
    wire                    read_clearing;
    reg  [ADDRESS_BITS:0]   read_binary;
    reg  [ADDRESS_BITS:0]   read_gray;
    wire [ADDRESS_BITS:0]   read_binary_next;
    wire [ADDRESS_BITS:0]   read_seen_gray;
    wire [ADDRESS_BITS:0]   read_seen_binary;
    wire [ADDRESS_BITS:0]   read_used;
    wire                    read_accept;

    genvar g;

    // clear crossings
    // a clear on either side also clears the other, so the pointers agree after
    // release. each side reads as full or empty while it clears.
    always @(posedge write_clk) begin
        write_clear_flag <= write_clear;
    end

    always @(posedge read_clk) begin
        read_clear_flag <= read_clear;
    end

    acu_sync2 #(
        .WIDTH(1),
        .RESET_VALUE(1'b1)
    ) u_write_clear_sync (
        .clk(write_clk),
        .reset(write_clear),
        .d(read_clear_flag),
        .q(write_remote_clear)
    );

    acu_sync2 #(
        .WIDTH(1),
        .RESET_VALUE(1'b1)
    ) u_read_clear_sync (
        .clk(read_clk),
        .reset(read_clear),
        .d(write_clear_flag),
        .q(read_remote_clear)
    );

    assign write_clearing = write_clear | write_remote_clear;
    assign read_clearing = read_clear | read_remote_clear;

    // write side
    assign write_used = write_binary - write_seen_binary;
    assign write_full = write_clearing | write_used[ADDRESS_BITS];
    assign write_count = write_clearing ? DEPTH_COUNT : write_used;
    assign write_accept = write_push & ~write_full;
    assign write_binary_next = write_binary + {{ADDRESS_BITS{1'b0}}, 1'b1};

    always @(posedge write_clk) begin
        if (write_clearing) begin
            write_binary <= {(ADDRESS_BITS + 1){1'b0}};
            write_gray <= {(ADDRESS_BITS + 1){1'b0}};
        end else if (write_accept) begin
            write_binary <= write_binary_next;
            write_gray <= write_binary_next ^ (write_binary_next >> 1);
        end
    end

    always @(posedge write_clk) begin
        if (write_accept) begin
            storage[write_binary[ADDRESS_BITS-1:0]] <= write_data;
        end
    end

    acu_sync2 #(
        .WIDTH(ADDRESS_BITS + 1),
        .RESET_VALUE({(ADDRESS_BITS + 1){1'b0}})
    ) u_read_pointer_sync (
        .clk(write_clk),
        .reset(write_clearing),
        .d(read_gray),
        .q(write_seen_gray)
    );

    generate
        for (g = 0; g <= ADDRESS_BITS; g = g + 1) begin : write_gray_decode
            assign write_seen_binary[g] = ^(write_seen_gray >> g);
        end
    endgenerate

    // read side
    assign read_used = read_seen_binary - read_binary;
    assign read_empty = read_clearing | (read_used == {(ADDRESS_BITS + 1){1'b0}});
    assign read_count = read_clearing ? {(ADDRESS_BITS + 1){1'b0}} : read_used;
    assign read_accept = read_pop & ~read_empty;
    assign read_binary_next = read_binary + {{ADDRESS_BITS{1'b0}}, 1'b1};
    assign read_data = storage[read_binary[ADDRESS_BITS-1:0]];

    always @(posedge read_clk) begin
        if (read_clearing) begin
            read_binary <= {(ADDRESS_BITS + 1){1'b0}};
            read_gray <= {(ADDRESS_BITS + 1){1'b0}};
        end else if (read_accept) begin
            read_binary <= read_binary_next;
            read_gray <= read_binary_next ^ (read_binary_next >> 1);
        end
    end

    acu_sync2 #(
        .WIDTH(ADDRESS_BITS + 1),
        .RESET_VALUE({(ADDRESS_BITS + 1){1'b0}})
    ) u_write_pointer_sync (
        .clk(read_clk),
        .reset(read_clearing),
        .d(write_gray),
        .q(read_seen_gray)
    );

    generate
        for (g = 0; g <= ADDRESS_BITS; g = g + 1) begin : read_gray_decode
            assign read_seen_binary[g] = ^(read_seen_gray >> g);
        end
    endgenerate

endmodule
