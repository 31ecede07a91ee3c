`ifndef EXPECTED_ID
`define EXPECTED_ID 32'h41435501
`endif

`timescale 1ns/1ps

module xcheck_tb;

    // Only channel 0 answers. The other channels stay down, so their slices
    // complete every request with an error response.
    localparam [7:0] ANSWERING = 8'h01;

    `include "acu_instance.vh"

    integer     unknown = 0;
    integer     samples = 0;
    integer     unknown_data = 0;
    integer     data_samples = 0;
    integer     requests = 0;
    integer     refused = 0;
    integer     responses = 0;
    integer     error_responses = 0;
    integer     csr_errors = 0;
    integer     updates;
    integer     violations;
    integer     cycle;
    integer     i;
    integer     slice;
    integer     channel_index;
    reg         core_checking = 1'b0;
    reg         reg_checking = 1'b0;
    reg  [15:0] lfsr = 16'hace1;
    reg  [31:0] read_value;
    reg  [31:0] merges;

    always #0.588 core_clk = ~core_clk;
    always #0.5 mem_clk = ~mem_clk;
    always #2.5 reg_clk = ~reg_clk;

    task check;
        input [255:0] name;
        input         is_unknown;
        begin
            samples = samples + 1;
            if (is_unknown) begin
                unknown = unknown + 1;
                if (unknown + unknown_data <= 10) begin
                    $display("XCHECK unknown %0s at %0.3f ns", name, $realtime);
                end
            end
        end
    endtask

    task check_data;
        input [255:0] name;
        input         is_unknown;
        begin
            data_samples = data_samples + 1;
            if (is_unknown) begin
                unknown_data = unknown_data + 1;
                if (unknown + unknown_data <= 10) begin
                    $display("XCHECK unknown %0s while valid at %0.3f ns", name, $realtime);
                end
            end
        end
    endtask

    // core domain controls, and data while its valid is high
    always @(negedge core_clk) begin
        if (core_checking) begin
            check("req_ready", (^req_ready) === 1'bx);
            check("rsp_valid", (^rsp_valid) === 1'bx);
            check("link_in_up", (^dut.link_in_up) === 1'bx);
            check("dist_valid", (^dut.dist_valid) === 1'bx);
            check("slice_in_credit", (^dut.slice_in_credit) === 1'bx);
            check("slice_out_valid", (^dut.slice_out_valid) === 1'bx);
            check("slice_out_credit", (^dut.slice_out_credit) === 1'bx);
            check("slice_out_up", (^dut.slice_out_up) === 1'bx);
            check("stat_open", (^dut.stat_open) === 1'bx);
            check("stat_merge", (^dut.stat_merge) === 1'bx);
            check("stat_update", (^dut.stat_update) === 1'bx);
            check("stat_timeout", (^dut.stat_timeout) === 1'bx);
            check("stat_busy", (^dut.stat_busy) === 1'bx);
            check("cross_acknowledge", (^dut.cross_acknowledge) === 1'bx);
            check("cfg_combine_enable", (^dut.cfg_combine_enable) === 1'bx);
            check("cfg_timeout", (^dut.cfg_timeout) === 1'bx);
            if (rsp_valid === 1'b1) begin
                check_data("rsp_data", (^rsp_data) === 1'bx);
            end
            if (dut.dist_valid !== 8'd0) begin
                check_data("dist_data", (^dut.dist_data) === 1'bx);
            end
            for (slice = 0; slice < 8; slice = slice + 1) begin
                if (dut.slice_out_valid[slice] === 1'b1) begin
                    check_data("slice_out_data", (^dut.slice_out_data[104*slice +: 104]) === 1'bx);
                end
            end
        end
    end

    // memory channel controls
    always @(negedge mem_clk) begin
        if (core_checking) begin
            check("memK_req_valid", (^mem_req_valid) === 1'bx);
            check("memK_rsp_credit", (^mem_rsp_credit) === 1'bx);
            check("memK_req_up", (^mem_req_up) === 1'bx);
            for (channel_index = 0; channel_index < 8; channel_index = channel_index + 1) begin
                if (mem_req_valid[channel_index] === 1'b1) begin
                    check_data("memK_req_data", (^mem_req_data[128*channel_index +: 128]) === 1'bx);
                end
            end
        end
    end

    // register port
    always @(negedge reg_clk) begin
        if (reg_checking) begin
            check("csr_ack", (^csr_ack) === 1'bx);
            check("cross_request", (^dut.cross_request) === 1'bx);
            if (csr_ack === 1'b1) begin
                check_data("csr_rdata", (^csr_rdata) === 1'bx);
            end
        end
    end

    // responses, with rsp_ready mostly high
    always @(negedge core_clk) begin
        lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        rsp_ready <= lfsr[0] | lfsr[1];
    end

    always @(posedge core_clk) begin
        if (rsp_valid === 1'b1 && rsp_ready) begin
            responses = responses + 1;
            if (rsp_data[103]) begin
                error_responses = error_responses + 1;
            end
        end
    end

    task csr_access;
        input        write;
        input [15:0] address;
        input [31:0] data;
        output [31:0] value;
        begin
            @(negedge reg_clk);
            csr_req = 1'b1;
            csr_write = write;
            csr_addr = address;
            csr_wdata = data;
            cycle = 0;
            @(posedge reg_clk);
            while (csr_ack !== 1'b1 && cycle < 200) begin
                cycle = cycle + 1;
                @(posedge reg_clk);
            end
            value = csr_rdata;
            if (cycle == 200) begin
                csr_errors = csr_errors + 1;
                $display("XCHECK no csr_ack for address %h", address);
            end
            @(negedge reg_clk);
            csr_req = 1'b0;
            repeat (4) @(negedge reg_clk);
        end
    endtask

    task send;
        input [47:0] address;
        input [1:0]  opcode;
        input [63:0] operand;
        begin
            @(negedge core_clk);
            req_valid = 1'b1;
            req_data = {7'd0, opcode, 24'h5a0000 + requests[23:0], requests[14:0], address, operand};
            cycle = 0;
            @(posedge core_clk);
            while (req_ready !== 1'b1 && cycle < 100) begin
                cycle = cycle + 1;
                @(posedge core_clk);
            end
            if (req_ready === 1'b1) begin
                requests = requests + 1;
            end else begin
                refused = refused + 1;
            end
            @(negedge core_clk);
            req_valid = 1'b0;
        end
    endtask

    // low address bytes are {set, slice}, and slice 0 has the answering channel
    reg [7:0] addresses [0:23];
    reg [1:0] opcodes [0:23];

    initial begin
        for (i = 0; i < 24; i = i + 1) begin
            opcodes[i] = 2'd0;
        end
        opcodes[9] = 2'd3;
        opcodes[16] = 2'd1;
        opcodes[17] = 2'd2;
        opcodes[20] = 2'd3;
        addresses[0] = 8'h08;
        addresses[1] = 8'h10;
        addresses[2] = 8'h08;
        addresses[3] = 8'h08;
        addresses[4] = 8'h01;
        addresses[5] = 8'h18;
        addresses[6] = 8'h10;
        addresses[7] = 8'h0a;
        addresses[8] = 8'h20;
        addresses[9] = 8'h08;
        addresses[10] = 8'h13;
        addresses[11] = 8'h28;
        addresses[12] = 8'h30;
        addresses[13] = 8'h38;
        addresses[14] = 8'h40;
        addresses[15] = 8'h48;
        addresses[16] = 8'h20;
        addresses[17] = 8'h27;
        addresses[18] = 8'h08;
        addresses[19] = 8'h08;
        addresses[20] = 8'h10;
        addresses[21] = 8'h3c;
        addresses[22] = 8'h08;
        addresses[23] = 8'h10;
    end

    initial begin
        // resets at the specification's minimum lengths
        #20.25;
        core_rst_n = 1'b1;
        mem_rst_n = 1'b1;
        core_checking = 1'b1;
        channel_watch = 1'b1;
        #20;
        reg_rst_n = 1'b1;
        reg_checking = 1'b1;

        // idle
        repeat (300) @(negedge core_clk);

        // registers
        csr_access(1'b0, 16'h0000, 32'd0, read_value);
        if (read_value !== `EXPECTED_ID) begin
            csr_errors = csr_errors + 1;
            $display("XCHECK ID read %h", read_value);
        end
        csr_access(1'b1, 16'h0008, 32'd8, read_value);
        csr_access(1'b0, 16'h0008, 32'd0, read_value);
        if (read_value !== 32'd8) begin
            csr_errors = csr_errors + 1;
            $display("XCHECK TIMEOUT read %h", read_value);
        end

        // a little traffic, partly back to back
        for (i = 0; i < 24 && refused == 0; i = i + 1) begin
            send({40'd0, addresses[i]}, opcodes[i], 64'h0101_0101_0000_0000 + i);
            if (i % 3 == 2) begin
                repeat (5) @(negedge core_clk);
            end
        end

        cycle = 0;
        while (responses < requests && cycle < 5000 && refused == 0) begin
            @(negedge core_clk);
            cycle = cycle + 1;
        end

        // idle again
        repeat (300) @(negedge core_clk);
        csr_access(1'b0, 16'h000c, 32'd0, read_value);
        if (read_value !== 32'd0) begin
            csr_errors = csr_errors + 1;
            $display("XCHECK BUSY read %h after traffic", read_value);
        end
        csr_access(1'b0, 16'h0108, 32'd0, merges);
        if ((^merges) === 1'bx) begin
            csr_errors = csr_errors + 1;
        end

        updates = 0;
        violations = 0;
        for (i = 0; i < 8; i = i + 1) begin
            updates = updates + update_counts[32*i +: 32];
            violations = violations + violation_counts[32*i +: 32];
        end
        $display("XCHECK RESULT unknown %0d samples %0d unknown_data %0d data_samples %0d requests %0d refused %0d responses %0d errors %0d updates %0d merges %0d violations %0d csr_errors %0d",
                 unknown, samples, unknown_data, data_samples, requests, refused, responses, error_responses, updates, merges, violations, csr_errors);
        $display("XCHECK DONE");
        $finish;
    end

    initial begin
        #20000;
        $display("XCHECK watchdog at %0.1f ns", $realtime);
        $finish;
    end

endmodule
