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
    output wire                    write_clearing,

    input  wire                    read_clk,
    input  wire                    read_clear,
    input  wire                    read_pop,
    output wire [WIDTH-1:0]        read_data,
    output wire                    read_empty,
    output wire [ADDRESS_BITS:0]   read_count,
    output wire                    read_clearing
);

    localparam DEPTH = 1 << ADDRESS_BITS;
    localparam [ADDRESS_BITS:0] DEPTH_COUNT = DEPTH;

    reg  [WIDTH-1:0]        storage [0:DEPTH-1];

    reg                     write_request;
    reg                     write_ack;
    wire                    write_seen_request;
    wire                    write_seen_ack;
    wire                    write_pointer_clear;
    reg  [ADDRESS_BITS:0]   write_binary;
    reg  [ADDRESS_BITS:0]   write_gray;
    wire [ADDRESS_BITS:0]   write_binary_next;
    wire [ADDRESS_BITS:0]   write_seen_gray;
    wire [ADDRESS_BITS:0]   write_seen_binary;
    wire [ADDRESS_BITS:0]   write_used;
    wire                    write_accept;

    reg                     read_request;
    reg                     read_ack;
    wire                    read_seen_request;
    wire                    read_seen_ack;
    wire                    read_pointer_clear;
    reg  [ADDRESS_BITS:0]   read_binary;
    reg  [ADDRESS_BITS:0]   read_gray;
    wire [ADDRESS_BITS:0]   read_binary_next;
    wire [ADDRESS_BITS:0]   read_seen_gray;
    wire [ADDRESS_BITS:0]   read_seen_binary;
    wire [ADDRESS_BITS:0]   read_used;
    wire                    read_accept;

    genvar g;

    // clear handshake
    // a clear on either side is passed to the other by a four-phase request and
    // acknowledge. a side resets its pointers only while it sees the other side
    // clearing, so neither side can see a pointer go back, and each side reads
    // as full or empty until the whole handshake has ended.
    always @(posedge write_clk) begin
        write_request <= write_clear | (write_request & ~write_seen_ack);
        write_ack <= write_seen_request;
    end

    always @(posedge read_clk) begin
        read_request <= read_clear | (read_request & ~read_seen_ack);
        read_ack <= read_seen_request;
    end

    acu_sync2 #(
        .WIDTH(2),
        .RESET_VALUE(2'b00)
    ) u_write_handshake_sync (
        .clk(write_clk),
        .reset(1'b0),
        .d({read_request, read_ack}),
        .q({write_seen_request, write_seen_ack})
    );

    acu_sync2 #(
        .WIDTH(2),
        .RESET_VALUE(2'b00)
    ) u_read_handshake_sync (
        .clk(read_clk),
        .reset(1'b0),
        .d({write_request, write_ack}),
        .q({read_seen_request, read_seen_ack})
    );

    assign write_pointer_clear = write_seen_request | write_seen_ack;
    assign write_clearing = write_clear | write_request | write_pointer_clear;
    assign read_pointer_clear = read_seen_request | read_seen_ack;
    assign read_clearing = read_clear | read_request | read_pointer_clear;

    // write side
    assign write_used = write_binary - write_seen_binary;
    assign write_full = write_clearing | write_used[ADDRESS_BITS];
    assign write_count = write_clearing ? DEPTH_COUNT : write_used;
    assign write_accept = write_push & ~write_full;
    assign write_binary_next = write_binary + {{ADDRESS_BITS{1'b0}}, 1'b1};

    always @(posedge write_clk) begin
        if (write_pointer_clear) begin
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
        if (read_pointer_clear) begin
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
