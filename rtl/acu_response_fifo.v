module acu_response_fifo (
    input  wire         clk,
    input  wire         reset,
    input  wire         collect_valid,
    input  wire [103:0] collect_data,
    output reg          collect_room,
    output reg          rsp_valid,
    output reg  [103:0] rsp_data,
    input  wire         rsp_ready
);

    reg  [7:0]   stored;
    reg  [6:0]   write_pointer;
    reg  [6:0]   read_pointer;
    reg          read_pending;
    reg  [1:0]   stage_count;
    reg          stage_read;
    reg          stage_write;
    reg  [103:0] stage_data0;
    reg  [103:0] stage_data1;
    wire [127:0] ram_write_data;
    wire [127:0] ram_read_data;
    wire         ram_empty;
    wire [1:0]   front_count;
    wire [2:0]   front_claimed;
    wire         bypass;
    wire         ram_write;
    wire         launch;
    wire         arrival_valid;
    wire [103:0] arrival_data;
    wire         egress_free;
    wire         stage_valid;
    wire [103:0] stage_head;
    wire         stage_push;
    wire         stage_pop;
    wire         collect_take;

    // the front holds the egress register and two staging entries. Reads are launched on
    // registered counts, kept off rsp_ready, and the third slot covers the read latency.
    assign front_count = {1'b0, rsp_valid} + stage_count;
    assign front_claimed = {1'b0, front_count} + {2'b00, read_pending};

    // rows in the rams, bypassed while they and the read pipeline are empty
    assign ram_empty = (stored == 8'd0);
    // The collector sits beside the slices and learns of a full fifo two cycles
    // late, so it is stopped eight rows short of full and every word it sends is
    // taken.
    always @(posedge clk) begin
        if (reset) begin
            collect_room <= 1'b0;
        end else begin
            collect_room <= (stored < 8'd120);
        end
    end

    assign collect_take = collect_valid;
    assign bypass = collect_take & ram_empty & ~read_pending & (front_count != 2'd3);
    assign ram_write = collect_take & ~bypass;
    assign launch = ~ram_empty & (front_claimed < 3'd3);

    always @(posedge clk) begin
        if (reset) begin
            stored <= 8'd0;
            write_pointer <= 7'd0;
            read_pointer <= 7'd0;
            read_pending <= 1'b0;
        end else begin
            if (ram_write) begin
                write_pointer <= write_pointer + 7'd1;
            end
            if (launch) begin
                read_pointer <= read_pointer + 7'd1;
            end
            if (ram_write & ~launch) begin
                stored <= stored + 8'd1;
            end else if (launch & ~ram_write) begin
                stored <= stored - 8'd1;
            end
            read_pending <= launch;
        end
    end

    assign ram_write_data = {24'd0, collect_data};

    acu_sram_128x64 u_ram0 (
        .clk(clk),
        .read_enable(launch),
        .read_address(read_pointer),
        .read_data(ram_read_data[63:0]),
        .write_enable(ram_write),
        .write_address(write_pointer),
        .write_data(ram_write_data[63:0])
    );

    acu_sram_128x64 u_ram1 (
        .clk(clk),
        .read_enable(launch),
        .read_address(read_pointer),
        .read_data(ram_read_data[127:64]),
        .write_enable(ram_write),
        .write_address(write_pointer),
        .write_data(ram_write_data[127:64])
    );

    // front entry point, one arrival per cycle
    assign arrival_valid = read_pending | bypass;
    assign arrival_data = read_pending ? ram_read_data[103:0] : collect_data;

    assign egress_free = ~rsp_valid | rsp_ready;
    assign stage_valid = (stage_count != 2'd0);
    assign stage_head = stage_read ? stage_data1 : stage_data0;
    assign stage_pop = egress_free & stage_valid;
    assign stage_push = arrival_valid & ~(egress_free & ~stage_valid);

    // egress register
    always @(posedge clk) begin
        if (reset) begin
            rsp_valid <= 1'b0;
        end else if (egress_free) begin
            rsp_valid <= stage_valid | arrival_valid;
        end
    end

    always @(posedge clk) begin
        if (egress_free) begin
            rsp_data <= stage_valid ? stage_head : arrival_data;
        end
    end

    // staging entries
    always @(posedge clk) begin
        if (reset) begin
            stage_count <= 2'd0;
            stage_read <= 1'b0;
            stage_write <= 1'b0;
        end else begin
            if (stage_push) begin
                stage_write <= ~stage_write;
            end
            if (stage_pop) begin
                stage_read <= ~stage_read;
            end
            if (stage_push & ~stage_pop) begin
                stage_count <= stage_count + 2'd1;
            end else if (stage_pop & ~stage_push) begin
                stage_count <= stage_count - 2'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (stage_push & ~stage_write) begin
            stage_data0 <= arrival_data;
        end
    end

    always @(posedge clk) begin
        if (stage_push & stage_write) begin
            stage_data1 <= arrival_data;
        end
    end

endmodule
