module acu_sram_32x46 (
    input  wire        clk,
    input  wire        read_enable,
    input  wire [4:0]  read_address,
    output wire [45:0] read_data,
    input  wire        write_enable,
    input  wire [4:0]  write_address,
    input  wire [45:0] write_data
);

    fakeregfile_32x46 u_ram (
        .rclk(clk),
        .ren_in(read_enable),
        .raddr_in(read_address),
        .rdata_out(read_data),
        .wclk(clk),
        .wen_in(write_enable),
        .waddr_in(write_address),
        .wdata_in(write_data),
        .wmask_in({46{1'b1}})
    );

endmodule
