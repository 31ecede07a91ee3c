module acu_csr_registers (
    input  wire        clk,
    input  wire        reset,
    input  wire        cross_request,
    input  wire        cross_write,
    input  wire [15:0] cross_address,
    input  wire [7:0]  cross_wdata,
    output reg         cross_acknowledge,
    output reg  [31:0] cross_rdata,
    input  wire [7:0]  slice_busy,
    output wire [2:0]  counter_slice,
    output wire [2:0]  counter_index,
    input  wire [31:0] counter_value,
    output reg         cfg_combine_enable,
    output reg  [7:0]  cfg_timeout
);

    localparam [31:0] IDENTIFIER = 32'h41435501;

    wire        request;
    wire        start;
    reg         access_pending;
    reg         access_write;
    reg  [15:0] access_address;
    reg  [7:0]  access_wdata;
    wire        word_aligned;
    wire        select_identifier;
    wire        select_control;
    wire        select_timeout;
    wire        select_busy;
    wire        select_counter;
    wire [31:0] read_value;

    acu_sync2 #(
        .WIDTH(1),
        .RESET_VALUE(1'b0)
    ) u_request_sync (
        .clk(clk),
        .reset(reset),
        .d(cross_request),
        .q(request)
    );

    // capture the held access, then perform it in the next cycle
    assign start = request & ~cross_acknowledge & ~access_pending;

    always @(posedge clk) begin
        if (start) begin
            access_write <= cross_write;
            access_address <= cross_address;
            access_wdata <= cross_wdata;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            access_pending <= 1'b0;
            cross_acknowledge <= 1'b0;
        end else begin
            access_pending <= start;
            if (access_pending) begin
                cross_acknowledge <= 1'b1;
            end else if (~request) begin
                cross_acknowledge <= 1'b0;
            end
        end
    end

    // address decode
    assign word_aligned = (access_address[1:0] == 2'd0);
    assign select_identifier = word_aligned & (access_address[15:2] == 14'h0000);
    assign select_control = word_aligned & (access_address[15:2] == 14'h0001);
    assign select_timeout = word_aligned & (access_address[15:2] == 14'h0002);
    assign select_busy = word_aligned & (access_address[15:2] == 14'h0003);
    assign select_counter = word_aligned & (access_address[15:8] == 8'h01);
    assign counter_slice = access_address[7:5];
    assign counter_index = access_address[4:2];

    assign read_value = ({32{select_identifier}} & IDENTIFIER)
                      | ({32{select_control}} & {31'd0, cfg_combine_enable})
                      | ({32{select_timeout}} & {24'd0, cfg_timeout})
                      | ({32{select_busy}} & {24'd0, slice_busy})
                      | ({32{select_counter}} & counter_value);

    always @(posedge clk) begin
        if (access_pending) begin
            cross_rdata <= access_write ? 32'd0 : read_value;
        end
    end

    // register file
    always @(posedge clk) begin
        if (reset) begin
            cfg_combine_enable <= 1'b1;
            cfg_timeout <= 8'h20;
        end else if (access_pending & access_write) begin
            if (select_control) begin
                cfg_combine_enable <= access_wdata[0];
            end
            if (select_timeout) begin
                cfg_timeout <= (access_wdata == 8'd0) ? 8'd1 : access_wdata;
            end
        end
    end

endmodule
