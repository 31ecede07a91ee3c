    reg          core_clk = 1'b0;
    reg          reg_clk = 1'b0;
    reg          mem_clk = 1'b0;
    reg          core_rst_n = 1'b0;
    reg          mem_rst_n = 1'b0;
    reg          reg_rst_n = 1'b0;
    reg          req_valid = 1'b0;
    wire         req_ready;
    reg  [159:0] req_data = 160'd0;
    wire         rsp_valid;
    reg          rsp_ready = 1'b0;
    wire [103:0] rsp_data;
    reg          csr_req = 1'b0;
    reg          csr_write = 1'b0;
    reg  [15:0]  csr_addr = 16'd0;
    reg  [31:0]  csr_wdata = 32'd0;
    wire         csr_ack;
    wire [31:0]  csr_rdata;
    wire [7:0]   mem_req_valid;
    wire [1023:0] mem_req_data;
    wire [7:0]   mem_req_credit;
    wire [7:0]   mem_rsp_valid;
    wire [575:0] mem_rsp_data;
    wire [7:0]   mem_rsp_credit;
    wire [7:0]   mem_req_up;
    wire [7:0]   mem_rsp_up;
    wire [26:0]  scan_out;
    reg          channel_watch = 1'b0;
    wire [255:0] update_counts;
    wire [255:0] response_counts;
    wire [255:0] violation_counts;

    acu dut (
        .core_clk(core_clk),
        .reg_clk(reg_clk),
        .mem0_clk(mem_clk),
        .mem1_clk(mem_clk),
        .mem2_clk(mem_clk),
        .mem3_clk(mem_clk),
        .mem4_clk(mem_clk),
        .mem5_clk(mem_clk),
        .mem6_clk(mem_clk),
        .mem7_clk(mem_clk),
        .core_rst_n(core_rst_n),
        .mem_rst_n(mem_rst_n),
        .reg_rst_n(reg_rst_n),
        .req_valid(req_valid),
        .req_ready(req_ready),
        .req_data(req_data),
        .rsp_valid(rsp_valid),
        .rsp_ready(rsp_ready),
        .rsp_data(rsp_data),
        .csr_req(csr_req),
        .csr_write(csr_write),
        .csr_addr(csr_addr),
        .csr_wdata(csr_wdata),
        .csr_ack(csr_ack),
        .csr_rdata(csr_rdata),
        .mem0_req_valid(mem_req_valid[0]),
        .mem0_req_data(mem_req_data[127:0]),
        .mem0_req_credit(mem_req_credit[0]),
        .mem0_rsp_valid(mem_rsp_valid[0]),
        .mem0_rsp_data(mem_rsp_data[71:0]),
        .mem0_rsp_credit(mem_rsp_credit[0]),
        .mem0_req_up(mem_req_up[0]),
        .mem0_rsp_up(mem_rsp_up[0]),
        .mem1_req_valid(mem_req_valid[1]),
        .mem1_req_data(mem_req_data[255:128]),
        .mem1_req_credit(mem_req_credit[1]),
        .mem1_rsp_valid(mem_rsp_valid[1]),
        .mem1_rsp_data(mem_rsp_data[143:72]),
        .mem1_rsp_credit(mem_rsp_credit[1]),
        .mem1_req_up(mem_req_up[1]),
        .mem1_rsp_up(mem_rsp_up[1]),
        .mem2_req_valid(mem_req_valid[2]),
        .mem2_req_data(mem_req_data[383:256]),
        .mem2_req_credit(mem_req_credit[2]),
        .mem2_rsp_valid(mem_rsp_valid[2]),
        .mem2_rsp_data(mem_rsp_data[215:144]),
        .mem2_rsp_credit(mem_rsp_credit[2]),
        .mem2_req_up(mem_req_up[2]),
        .mem2_rsp_up(mem_rsp_up[2]),
        .mem3_req_valid(mem_req_valid[3]),
        .mem3_req_data(mem_req_data[511:384]),
        .mem3_req_credit(mem_req_credit[3]),
        .mem3_rsp_valid(mem_rsp_valid[3]),
        .mem3_rsp_data(mem_rsp_data[287:216]),
        .mem3_rsp_credit(mem_rsp_credit[3]),
        .mem3_req_up(mem_req_up[3]),
        .mem3_rsp_up(mem_rsp_up[3]),
        .mem4_req_valid(mem_req_valid[4]),
        .mem4_req_data(mem_req_data[639:512]),
        .mem4_req_credit(mem_req_credit[4]),
        .mem4_rsp_valid(mem_rsp_valid[4]),
        .mem4_rsp_data(mem_rsp_data[359:288]),
        .mem4_rsp_credit(mem_rsp_credit[4]),
        .mem4_req_up(mem_req_up[4]),
        .mem4_rsp_up(mem_rsp_up[4]),
        .mem5_req_valid(mem_req_valid[5]),
        .mem5_req_data(mem_req_data[767:640]),
        .mem5_req_credit(mem_req_credit[5]),
        .mem5_rsp_valid(mem_rsp_valid[5]),
        .mem5_rsp_data(mem_rsp_data[431:360]),
        .mem5_rsp_credit(mem_rsp_credit[5]),
        .mem5_req_up(mem_req_up[5]),
        .mem5_rsp_up(mem_rsp_up[5]),
        .mem6_req_valid(mem_req_valid[6]),
        .mem6_req_data(mem_req_data[895:768]),
        .mem6_req_credit(mem_req_credit[6]),
        .mem6_rsp_valid(mem_rsp_valid[6]),
        .mem6_rsp_data(mem_rsp_data[503:432]),
        .mem6_rsp_credit(mem_rsp_credit[6]),
        .mem6_req_up(mem_req_up[6]),
        .mem6_rsp_up(mem_rsp_up[6]),
        .mem7_req_valid(mem_req_valid[7]),
        .mem7_req_data(mem_req_data[1023:896]),
        .mem7_req_credit(mem_req_credit[7]),
        .mem7_rsp_valid(mem_rsp_valid[7]),
        .mem7_rsp_data(mem_rsp_data[575:504]),
        .mem7_rsp_credit(mem_rsp_credit[7]),
        .mem7_req_up(mem_req_up[7]),
        .mem7_rsp_up(mem_rsp_up[7]),
        .scan_en(1'b0),
        .scan_in(27'd0),
        .scan_out(scan_out)
    );

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : channel
            memory_channel #(
                .ANSWER(ANSWERING[k])
            ) u_model (
                .clk(mem_clk),
                .watch(channel_watch),
                .req_valid(mem_req_valid[k]),
                .req_data(mem_req_data[128*k+127:128*k]),
                .req_credit(mem_req_credit[k]),
                .rsp_valid(mem_rsp_valid[k]),
                .rsp_data(mem_rsp_data[72*k+71:72*k]),
                .rsp_credit(mem_rsp_credit[k]),
                .req_up(mem_req_up[k]),
                .rsp_up(mem_rsp_up[k]),
                .updates(update_counts[32*k+31:32*k]),
                .responses(response_counts[32*k+31:32*k]),
                .violations(violation_counts[32*k+31:32*k])
            );
        end
    endgenerate
