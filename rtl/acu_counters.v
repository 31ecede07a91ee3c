module acu_counters (
    input  wire        clk,
    input  wire        reset,
    input  wire [7:0]  issue,
    input  wire [7:0]  open,
    input  wire [7:0]  merge,
    input  wire [7:0]  update,
    input  wire [7:0]  timeout,
    input  wire [2:0]  read_slice,
    input  wire [2:0]  read_index,
    output wire [31:0] read_value
);

    wire [39:0]   read_select;
    wire [1311:0] read_chain;

    assign read_select = (read_index <= 3'd4) ? (40'd1 << (5 * read_slice + read_index)) : 40'd0;
    assign read_chain[31:0] = 32'd0;

    // five 32-bit event counters per slice, wrapping
    genvar k;
    genvar c;
    generate
        for (k = 0; k < 8; k = k + 1) begin : slice
            wire [4:0] event_pulse;
            reg  [4:0] event_seen;

            assign event_pulse = {timeout[k], update[k], merge[k], open[k], issue[k]};

            // The slices' event pulses come from flops up to 500 um away, so
            // they are registered here before the increment's carry chain.
            always @(posedge clk) begin
                if (reset) begin
                    event_seen <= 5'd0;
                end else begin
                    event_seen <= event_pulse;
                end
            end

            for (c = 0; c < 5; c = c + 1) begin : counter
                reg [31:0] count;

                always @(posedge clk) begin
                    if (reset) begin
                        count <= 32'd0;
                    end else begin
                        count <= count + {31'd0, event_seen[c]};
                    end
                end

                assign read_chain[32*(5*k+c)+63:32*(5*k+c)+32] = read_chain[32*(5*k+c)+31:32*(5*k+c)] | (read_select[5*k+c] ? count : 32'd0);
            end
        end
    endgenerate

    // read port, indexes 5 to 7 read 0
    assign read_value = read_chain[1311:1280];

endmodule
