module acu_request_queues (
    input  wire         clk,
    input  wire         reset,
    input  wire         write_valid,
    input  wire [2:0]   write_queue,
    input  wire [157:0] write_data,
    input  wire         read_valid,
    input  wire [2:0]   read_queue,
    output wire [157:0] read_data,
    output wire [7:0]   queue_empty,
    output wire [7:0]   queue_full
);

    wire [31:0]  head_all;
    wire [31:0]  tail_all;
    wire [6:0]   write_address;
    wire [6:0]   read_address;
    wire [191:0] ram_write_data;
    wire [191:0] ram_read_data;
    wire [7:0]   push_select;
    wire [7:0]   pop_select;

    assign push_select = write_valid ? (8'd1 << write_queue) : 8'd0;
    assign pop_select = read_valid ? (8'd1 << read_queue) : 8'd0;

    // queue pointers, 16 rows per queue
    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : queue
            reg  [4:0] count;
            reg  [3:0] head;
            reg  [3:0] tail;
            wire       push;
            wire       pop;

            assign push = push_select[k];
            assign pop = pop_select[k];

            always @(posedge clk) begin
                if (reset) begin
                    count <= 5'd0;
                    head <= 4'd0;
                    tail <= 4'd0;
                end else begin
                    if (push) begin
                        tail <= tail + 4'd1;
                    end
                    if (pop) begin
                        head <= head + 4'd1;
                    end
                    if (push & ~pop) begin
                        count <= count + 5'd1;
                    end else if (pop & ~push) begin
                        count <= count - 5'd1;
                    end
                end
            end

            assign head_all[4*k+3:4*k] = head;
            assign tail_all[4*k+3:4*k] = tail;
            assign queue_empty[k] = (count == 5'd0);
            assign queue_full[k] = count[4];
        end
    endgenerate

    assign write_address = {write_queue, tail_all[4*write_queue +: 4]};
    assign read_address = {read_queue, head_all[4*read_queue +: 4]};

    // three 64-bit rams side by side, 158 of 192 bits used
    assign ram_write_data = {34'd0, write_data};
    assign read_data = ram_read_data[157:0];

    acu_sram_128x64 u_ram0 (
        .clk(clk),
        .read_enable(read_valid),
        .read_address(read_address),
        .read_data(ram_read_data[63:0]),
        .write_enable(write_valid),
        .write_address(write_address),
        .write_data(ram_write_data[63:0])
    );

    acu_sram_128x64 u_ram1 (
        .clk(clk),
        .read_enable(read_valid),
        .read_address(read_address),
        .read_data(ram_read_data[127:64]),
        .write_enable(write_valid),
        .write_address(write_address),
        .write_data(ram_write_data[127:64])
    );

    acu_sram_128x64 u_ram2 (
        .clk(clk),
        .read_enable(read_valid),
        .read_address(read_address),
        .read_data(ram_read_data[191:128]),
        .write_enable(write_valid),
        .write_address(write_address),
        .write_data(ram_write_data[191:128])
    );

endmodule
