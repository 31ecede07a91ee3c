module acu (
    input  wire         core_clk,
    input  wire         reg_clk,
    input  wire         mem0_clk,
    input  wire         mem1_clk,
    input  wire         mem2_clk,
    input  wire         mem3_clk,
    input  wire         mem4_clk,
    input  wire         mem5_clk,
    input  wire         mem6_clk,
    input  wire         mem7_clk,
    input  wire         core_rst_n,
    input  wire         mem_rst_n,
    input  wire         reg_rst_n,
    input  wire         req_valid,
    output wire         req_ready,
    input  wire [159:0] req_data,
    output wire         rsp_valid,
    input  wire         rsp_ready,
    output wire [103:0] rsp_data,
    input  wire         csr_req,
    input  wire         csr_write,
    input  wire [15:0]  csr_addr,
    input  wire [31:0]  csr_wdata,
    output wire         csr_ack,
    output wire [31:0]  csr_rdata,
    output wire         mem0_req_valid,
    output wire [127:0] mem0_req_data,
    input  wire         mem0_req_credit,
    input  wire         mem0_rsp_valid,
    input  wire [71:0]  mem0_rsp_data,
    output wire         mem0_rsp_credit,
    output wire         mem0_req_up,
    input  wire         mem0_rsp_up,
    output wire         mem1_req_valid,
    output wire [127:0] mem1_req_data,
    input  wire         mem1_req_credit,
    input  wire         mem1_rsp_valid,
    input  wire [71:0]  mem1_rsp_data,
    output wire         mem1_rsp_credit,
    output wire         mem1_req_up,
    input  wire         mem1_rsp_up,
    output wire         mem2_req_valid,
    output wire [127:0] mem2_req_data,
    input  wire         mem2_req_credit,
    input  wire         mem2_rsp_valid,
    input  wire [71:0]  mem2_rsp_data,
    output wire         mem2_rsp_credit,
    output wire         mem2_req_up,
    input  wire         mem2_rsp_up,
    output wire         mem3_req_valid,
    output wire [127:0] mem3_req_data,
    input  wire         mem3_req_credit,
    input  wire         mem3_rsp_valid,
    input  wire [71:0]  mem3_rsp_data,
    output wire         mem3_rsp_credit,
    output wire         mem3_req_up,
    input  wire         mem3_rsp_up,
    output wire         mem4_req_valid,
    output wire [127:0] mem4_req_data,
    input  wire         mem4_req_credit,
    input  wire         mem4_rsp_valid,
    input  wire [71:0]  mem4_rsp_data,
    output wire         mem4_rsp_credit,
    output wire         mem4_req_up,
    input  wire         mem4_rsp_up,
    output wire         mem5_req_valid,
    output wire [127:0] mem5_req_data,
    input  wire         mem5_req_credit,
    input  wire         mem5_rsp_valid,
    input  wire [71:0]  mem5_rsp_data,
    output wire         mem5_rsp_credit,
    output wire         mem5_req_up,
    input  wire         mem5_rsp_up,
    output wire         mem6_req_valid,
    output wire [127:0] mem6_req_data,
    input  wire         mem6_req_credit,
    input  wire         mem6_rsp_valid,
    input  wire [71:0]  mem6_rsp_data,
    output wire         mem6_rsp_credit,
    output wire         mem6_req_up,
    input  wire         mem6_rsp_up,
    output wire         mem7_req_valid,
    output wire [127:0] mem7_req_data,
    input  wire         mem7_req_credit,
    input  wire         mem7_rsp_valid,
    input  wire [71:0]  mem7_rsp_data,
    output wire         mem7_rsp_credit,
    output wire         mem7_req_up,
    input  wire         mem7_rsp_up,
    input  wire         scan_en,
    input  wire [26:0]  scan_in,
    output wire [26:0]  scan_out
);

    wire         core_reset;
    wire         reg_reset;
    reg          link_in_up;
    wire         ingress_valid;
    wire [152:0] ingress_data;
    wire         ingress_take;
    wire         queue_write_valid;
    wire [2:0]   queue_write_queue;
    wire [157:0] queue_write_data;
    wire         queue_read_valid;
    wire [2:0]   queue_read_queue;
    wire [157:0] queue_read_data;
    wire [7:0]   queue_empty;
    wire [7:0]   queue_full;
    wire [7:0]   dist_valid;
    wire [157:0] dist_data;
    wire [7:0]   slice_in_credit;
    wire [7:0]   slice_out_valid;
    wire [831:0] slice_out_data;
    wire [7:0]   slice_out_credit;
    wire [7:0]   slice_out_up;
    reg  [7:0]   slice_up_seen;
    wire [7:0]   stat_open;
    wire [7:0]   stat_merge;
    wire [7:0]   stat_update;
    wire [7:0]   stat_timeout;
    wire [7:0]   stat_busy;
    wire         collect_valid;
    wire [103:0] collect_data;
    wire         collect_room;
    wire         cross_request;
    wire         cross_write;
    wire [15:0]  cross_address;
    wire [7:0]   cross_wdata;
    wire         cross_acknowledge;
    wire [31:0]  cross_rdata;
    wire [2:0]   counter_slice;
    wire [2:0]   counter_index;
    wire [31:0]  counter_value;
    wire         cfg_combine_enable;
    wire [7:0]   cfg_timeout;

    // resets
    acu_reset_sync u_core_reset_sync (
        .clk(core_clk),
        .rst_n_in(core_rst_n),
        .reset(core_reset)
    );

    acu_reset_sync u_reg_reset_sync (
        .clk(reg_clk),
        .rst_n_in(reg_rst_n),
        .reset(reg_reset)
    );

    // the top end of every slice link is up once its core side is out of reset
    always @(posedge core_clk) begin
        if (core_reset) begin
            link_in_up <= 1'b0;
        end else begin
            link_in_up <= 1'b1;
        end
    end

    // Each slice's up level is registered here before the credit logic reads
    // it, as each slice registers the top's level: the level comes from a
    // flop in a slice up to 500 um away and would otherwise start the issue
    // path. A slice's first credit pulse leaves its flop one cycle after the
    // slice sees both levels high, when this copy is high too, so no credit
    // is lost; while a slice is in reset the top is too, from the same pin.
    always @(posedge core_clk) begin
        if (core_reset) begin
            slice_up_seen <= 8'd0;
        end else begin
            slice_up_seen <= slice_out_up;
        end
    end

    // request path
    acu_ingress u_ingress (
        .clk(core_clk),
        .reset(core_reset),
        .req_valid(req_valid),
        .req_ready(req_ready),
        .req_data(req_data[152:0]),
        .ingress_valid(ingress_valid),
        .ingress_data(ingress_data),
        .ingress_take(ingress_take)
    );

    acu_distribution u_distribution (
        .clk(core_clk),
        .reset(core_reset),
        .link_in_up(link_in_up),
        .link_out_up(slice_up_seen),
        .slice_in_credit(slice_in_credit),
        .ingress_valid(ingress_valid),
        .ingress_data(ingress_data),
        .ingress_take(ingress_take),
        .queue_write_valid(queue_write_valid),
        .queue_write_queue(queue_write_queue),
        .queue_write_data(queue_write_data),
        .queue_read_valid(queue_read_valid),
        .queue_read_queue(queue_read_queue),
        .queue_read_data(queue_read_data),
        .queue_empty(queue_empty),
        .queue_full(queue_full),
        .dist_valid(dist_valid),
        .dist_data(dist_data)
    );

    acu_request_queues u_request_queues (
        .clk(core_clk),
        .reset(core_reset),
        .write_valid(queue_write_valid),
        .write_queue(queue_write_queue),
        .write_data(queue_write_data),
        .read_valid(queue_read_valid),
        .read_queue(queue_read_queue),
        .read_data(queue_read_data),
        .queue_empty(queue_empty),
        .queue_full(queue_full)
    );

    // response path
    acu_response_collector u_response_collector (
        .clk(core_clk),
        .reset(core_reset),
        .link_in_up(link_in_up),
        .link_out_up(slice_up_seen),
        .slice_out_valid(slice_out_valid),
        .slice_out_data(slice_out_data),
        .slice_out_credit(slice_out_credit),
        .collect_valid(collect_valid),
        .collect_data(collect_data),
        .collect_room(collect_room)
    );

    acu_response_fifo u_response_fifo (
        .clk(core_clk),
        .reset(core_reset),
        .collect_valid(collect_valid),
        .collect_data(collect_data),
        .collect_room(collect_room),
        .rsp_valid(rsp_valid),
        .rsp_data(rsp_data),
        .rsp_ready(rsp_ready)
    );

    // registers
    acu_csr_port u_csr_port (
        .clk(reg_clk),
        .reset(reg_reset),
        .csr_req(csr_req),
        .csr_write(csr_write),
        .csr_addr(csr_addr),
        .csr_wdata(csr_wdata[7:0]),
        .csr_ack(csr_ack),
        .csr_rdata(csr_rdata),
        .cross_request(cross_request),
        .cross_write(cross_write),
        .cross_address(cross_address),
        .cross_wdata(cross_wdata),
        .cross_acknowledge(cross_acknowledge),
        .cross_rdata(cross_rdata)
    );

    acu_csr_registers u_csr_registers (
        .clk(core_clk),
        .reset(core_reset),
        .cross_request(cross_request),
        .cross_write(cross_write),
        .cross_address(cross_address),
        .cross_wdata(cross_wdata),
        .cross_acknowledge(cross_acknowledge),
        .cross_rdata(cross_rdata),
        .slice_busy(stat_busy),
        .counter_slice(counter_slice),
        .counter_index(counter_index),
        .counter_value(counter_value),
        .cfg_combine_enable(cfg_combine_enable),
        .cfg_timeout(cfg_timeout)
    );

    acu_counters u_counters (
        .clk(core_clk),
        .reset(core_reset),
        .issue(dist_valid),
        .open(stat_open),
        .merge(stat_merge),
        .update(stat_update),
        .timeout(stat_timeout),
        .read_slice(counter_slice),
        .read_index(counter_index),
        .read_value(counter_value)
    );

    // slices

    // reserved update bits, driven here so that no port hangs on a slice's tie cell
    wire [6:0]   mem0_req_reserved;
    wire [6:0]   mem1_req_reserved;
    wire [6:0]   mem2_req_reserved;
    wire [6:0]   mem3_req_reserved;
    wire [6:0]   mem4_req_reserved;
    wire [6:0]   mem5_req_reserved;
    wire [6:0]   mem6_req_reserved;
    wire [6:0]   mem7_req_reserved;

    assign mem0_req_data[127:121] = 7'd0;
    assign mem1_req_data[127:121] = 7'd0;
    assign mem2_req_data[127:121] = 7'd0;
    assign mem3_req_data[127:121] = 7'd0;
    assign mem4_req_data[127:121] = 7'd0;
    assign mem5_req_data[127:121] = 7'd0;
    assign mem6_req_data[127:121] = 7'd0;
    assign mem7_req_data[127:121] = 7'd0;

    acu_slice u_slice0 (
        .core_clk(core_clk),
        .mem_clk(mem0_clk),
        .core_rst_n(core_rst_n),
        .mem_rst_n(mem_rst_n),
        .scan_en(scan_en),
        .scan_in(scan_in[2:0]),
        .scan_out(scan_out[2:0]),
        .in_valid(dist_valid[0]),
        .in_data(dist_data),
        .in_credit(slice_in_credit[0]),
        .in_up(link_in_up),
        .out_valid(slice_out_valid[0]),
        .out_data(slice_out_data[103:0]),
        .out_credit(slice_out_credit[0]),
        .out_up(slice_out_up[0]),
        .mem_req_valid(mem0_req_valid),
        .mem_req_data({mem0_req_reserved, mem0_req_data[120:0]}),
        .mem_req_credit(mem0_req_credit),
        .mem_rsp_valid(mem0_rsp_valid),
        .mem_rsp_data(mem0_rsp_data),
        .mem_rsp_credit(mem0_rsp_credit),
        .mem_req_up(mem0_req_up),
        .mem_rsp_up(mem0_rsp_up),
        .cfg_combine_enable(cfg_combine_enable),
        .cfg_timeout(cfg_timeout),
        .slice_index(3'd0),
        .stat_open(stat_open[0]),
        .stat_merge(stat_merge[0]),
        .stat_update(stat_update[0]),
        .stat_timeout(stat_timeout[0]),
        .stat_busy(stat_busy[0])
    );

    acu_slice u_slice1 (
        .core_clk(core_clk),
        .mem_clk(mem1_clk),
        .core_rst_n(core_rst_n),
        .mem_rst_n(mem_rst_n),
        .scan_en(scan_en),
        .scan_in(scan_in[5:3]),
        .scan_out(scan_out[5:3]),
        .in_valid(dist_valid[1]),
        .in_data(dist_data),
        .in_credit(slice_in_credit[1]),
        .in_up(link_in_up),
        .out_valid(slice_out_valid[1]),
        .out_data(slice_out_data[207:104]),
        .out_credit(slice_out_credit[1]),
        .out_up(slice_out_up[1]),
        .mem_req_valid(mem1_req_valid),
        .mem_req_data({mem1_req_reserved, mem1_req_data[120:0]}),
        .mem_req_credit(mem1_req_credit),
        .mem_rsp_valid(mem1_rsp_valid),
        .mem_rsp_data(mem1_rsp_data),
        .mem_rsp_credit(mem1_rsp_credit),
        .mem_req_up(mem1_req_up),
        .mem_rsp_up(mem1_rsp_up),
        .cfg_combine_enable(cfg_combine_enable),
        .cfg_timeout(cfg_timeout),
        .slice_index(3'd1),
        .stat_open(stat_open[1]),
        .stat_merge(stat_merge[1]),
        .stat_update(stat_update[1]),
        .stat_timeout(stat_timeout[1]),
        .stat_busy(stat_busy[1])
    );

    acu_slice u_slice2 (
        .core_clk(core_clk),
        .mem_clk(mem2_clk),
        .core_rst_n(core_rst_n),
        .mem_rst_n(mem_rst_n),
        .scan_en(scan_en),
        .scan_in(scan_in[8:6]),
        .scan_out(scan_out[8:6]),
        .in_valid(dist_valid[2]),
        .in_data(dist_data),
        .in_credit(slice_in_credit[2]),
        .in_up(link_in_up),
        .out_valid(slice_out_valid[2]),
        .out_data(slice_out_data[311:208]),
        .out_credit(slice_out_credit[2]),
        .out_up(slice_out_up[2]),
        .mem_req_valid(mem2_req_valid),
        .mem_req_data({mem2_req_reserved, mem2_req_data[120:0]}),
        .mem_req_credit(mem2_req_credit),
        .mem_rsp_valid(mem2_rsp_valid),
        .mem_rsp_data(mem2_rsp_data),
        .mem_rsp_credit(mem2_rsp_credit),
        .mem_req_up(mem2_req_up),
        .mem_rsp_up(mem2_rsp_up),
        .cfg_combine_enable(cfg_combine_enable),
        .cfg_timeout(cfg_timeout),
        .slice_index(3'd2),
        .stat_open(stat_open[2]),
        .stat_merge(stat_merge[2]),
        .stat_update(stat_update[2]),
        .stat_timeout(stat_timeout[2]),
        .stat_busy(stat_busy[2])
    );

    acu_slice u_slice3 (
        .core_clk(core_clk),
        .mem_clk(mem3_clk),
        .core_rst_n(core_rst_n),
        .mem_rst_n(mem_rst_n),
        .scan_en(scan_en),
        .scan_in(scan_in[11:9]),
        .scan_out(scan_out[11:9]),
        .in_valid(dist_valid[3]),
        .in_data(dist_data),
        .in_credit(slice_in_credit[3]),
        .in_up(link_in_up),
        .out_valid(slice_out_valid[3]),
        .out_data(slice_out_data[415:312]),
        .out_credit(slice_out_credit[3]),
        .out_up(slice_out_up[3]),
        .mem_req_valid(mem3_req_valid),
        .mem_req_data({mem3_req_reserved, mem3_req_data[120:0]}),
        .mem_req_credit(mem3_req_credit),
        .mem_rsp_valid(mem3_rsp_valid),
        .mem_rsp_data(mem3_rsp_data),
        .mem_rsp_credit(mem3_rsp_credit),
        .mem_req_up(mem3_req_up),
        .mem_rsp_up(mem3_rsp_up),
        .cfg_combine_enable(cfg_combine_enable),
        .cfg_timeout(cfg_timeout),
        .slice_index(3'd3),
        .stat_open(stat_open[3]),
        .stat_merge(stat_merge[3]),
        .stat_update(stat_update[3]),
        .stat_timeout(stat_timeout[3]),
        .stat_busy(stat_busy[3])
    );

    acu_slice u_slice4 (
        .core_clk(core_clk),
        .mem_clk(mem4_clk),
        .core_rst_n(core_rst_n),
        .mem_rst_n(mem_rst_n),
        .scan_en(scan_en),
        .scan_in(scan_in[14:12]),
        .scan_out(scan_out[14:12]),
        .in_valid(dist_valid[4]),
        .in_data(dist_data),
        .in_credit(slice_in_credit[4]),
        .in_up(link_in_up),
        .out_valid(slice_out_valid[4]),
        .out_data(slice_out_data[519:416]),
        .out_credit(slice_out_credit[4]),
        .out_up(slice_out_up[4]),
        .mem_req_valid(mem4_req_valid),
        .mem_req_data({mem4_req_reserved, mem4_req_data[120:0]}),
        .mem_req_credit(mem4_req_credit),
        .mem_rsp_valid(mem4_rsp_valid),
        .mem_rsp_data(mem4_rsp_data),
        .mem_rsp_credit(mem4_rsp_credit),
        .mem_req_up(mem4_req_up),
        .mem_rsp_up(mem4_rsp_up),
        .cfg_combine_enable(cfg_combine_enable),
        .cfg_timeout(cfg_timeout),
        .slice_index(3'd4),
        .stat_open(stat_open[4]),
        .stat_merge(stat_merge[4]),
        .stat_update(stat_update[4]),
        .stat_timeout(stat_timeout[4]),
        .stat_busy(stat_busy[4])
    );

    acu_slice u_slice5 (
        .core_clk(core_clk),
        .mem_clk(mem5_clk),
        .core_rst_n(core_rst_n),
        .mem_rst_n(mem_rst_n),
        .scan_en(scan_en),
        .scan_in(scan_in[17:15]),
        .scan_out(scan_out[17:15]),
        .in_valid(dist_valid[5]),
        .in_data(dist_data),
        .in_credit(slice_in_credit[5]),
        .in_up(link_in_up),
        .out_valid(slice_out_valid[5]),
        .out_data(slice_out_data[623:520]),
        .out_credit(slice_out_credit[5]),
        .out_up(slice_out_up[5]),
        .mem_req_valid(mem5_req_valid),
        .mem_req_data({mem5_req_reserved, mem5_req_data[120:0]}),
        .mem_req_credit(mem5_req_credit),
        .mem_rsp_valid(mem5_rsp_valid),
        .mem_rsp_data(mem5_rsp_data),
        .mem_rsp_credit(mem5_rsp_credit),
        .mem_req_up(mem5_req_up),
        .mem_rsp_up(mem5_rsp_up),
        .cfg_combine_enable(cfg_combine_enable),
        .cfg_timeout(cfg_timeout),
        .slice_index(3'd5),
        .stat_open(stat_open[5]),
        .stat_merge(stat_merge[5]),
        .stat_update(stat_update[5]),
        .stat_timeout(stat_timeout[5]),
        .stat_busy(stat_busy[5])
    );

    acu_slice u_slice6 (
        .core_clk(core_clk),
        .mem_clk(mem6_clk),
        .core_rst_n(core_rst_n),
        .mem_rst_n(mem_rst_n),
        .scan_en(scan_en),
        .scan_in(scan_in[20:18]),
        .scan_out(scan_out[20:18]),
        .in_valid(dist_valid[6]),
        .in_data(dist_data),
        .in_credit(slice_in_credit[6]),
        .in_up(link_in_up),
        .out_valid(slice_out_valid[6]),
        .out_data(slice_out_data[727:624]),
        .out_credit(slice_out_credit[6]),
        .out_up(slice_out_up[6]),
        .mem_req_valid(mem6_req_valid),
        .mem_req_data({mem6_req_reserved, mem6_req_data[120:0]}),
        .mem_req_credit(mem6_req_credit),
        .mem_rsp_valid(mem6_rsp_valid),
        .mem_rsp_data(mem6_rsp_data),
        .mem_rsp_credit(mem6_rsp_credit),
        .mem_req_up(mem6_req_up),
        .mem_rsp_up(mem6_rsp_up),
        .cfg_combine_enable(cfg_combine_enable),
        .cfg_timeout(cfg_timeout),
        .slice_index(3'd6),
        .stat_open(stat_open[6]),
        .stat_merge(stat_merge[6]),
        .stat_update(stat_update[6]),
        .stat_timeout(stat_timeout[6]),
        .stat_busy(stat_busy[6])
    );

    acu_slice u_slice7 (
        .core_clk(core_clk),
        .mem_clk(mem7_clk),
        .core_rst_n(core_rst_n),
        .mem_rst_n(mem_rst_n),
        .scan_en(scan_en),
        .scan_in(scan_in[23:21]),
        .scan_out(scan_out[23:21]),
        .in_valid(dist_valid[7]),
        .in_data(dist_data),
        .in_credit(slice_in_credit[7]),
        .in_up(link_in_up),
        .out_valid(slice_out_valid[7]),
        .out_data(slice_out_data[831:728]),
        .out_credit(slice_out_credit[7]),
        .out_up(slice_out_up[7]),
        .mem_req_valid(mem7_req_valid),
        .mem_req_data({mem7_req_reserved, mem7_req_data[120:0]}),
        .mem_req_credit(mem7_req_credit),
        .mem_rsp_valid(mem7_rsp_valid),
        .mem_rsp_data(mem7_rsp_data),
        .mem_rsp_credit(mem7_rsp_credit),
        .mem_req_up(mem7_req_up),
        .mem_rsp_up(mem7_rsp_up),
        .cfg_combine_enable(cfg_combine_enable),
        .cfg_timeout(cfg_timeout),
        .slice_index(3'd7),
        .stat_open(stat_open[7]),
        .stat_merge(stat_merge[7]),
        .stat_update(stat_update[7]),
        .stat_timeout(stat_timeout[7]),
        .stat_busy(stat_busy[7])
    );

    // the top's own chains are stitched after placement
    assign scan_out[26:24] = 3'b000;

endmodule
