`timescale 1ns/1ps

`ifndef SLICE_INDEX
`define SLICE_INDEX 0
`endif
`ifndef SLICE
`define SLICE dut.u_slice0
`endif

module latency_tb;

    localparam [7:0] ANSWERING = 8'hff;
    localparam [2:0] TARGET = `SLICE_INDEX;
    localparam       IDLE_CYCLES = 100;
    localparam       LIMIT_WAIT = 64;

    `include "acu_instance.vh"

    integer     edge_number = 0;
    integer     gated_pulses = 0;
    integer     seen_pulses = 0;
    integer     quiet_cycles = 0;
    integer     start_edge;
    integer     write_edge;
    integer     cycle;
    integer     worst_running = -1;
    integer     worst_idle = -1;
    integer     failures = 0;
    reg         armed = 1'b0;
    reg         waiting = 1'b0;
    reg  [63:0] expected;

    always #0.588 core_clk = ~core_clk;
    always #0.5 mem_clk = ~mem_clk;
    always #2.5 reg_clk = ~reg_clk;

    // Edges are numbered by a nonblocking count, so every process at an edge reads
    // the same number whatever order the simulator runs them in.
    always @(posedge core_clk) begin
        edge_number <= edge_number + 1;
    end

    // gated clock activity, judged at the falling edge between two rising ones
    always @(posedge `SLICE.core_gclk) begin
        gated_pulses = gated_pulses + 1;
    end

    always @(negedge core_clk) begin
        if (gated_pulses != seen_pulses) begin
            quiet_cycles = 0;
        end else begin
            quiet_cycles = quiet_cycles + 1;
        end
        seen_pulses = gated_pulses;
    end

    // edge 0: req_valid and req_ready both high
    always @(posedge core_clk) begin
        if (armed && req_valid && req_ready === 1'b1) begin
            start_edge = edge_number;
            armed = 1'b0;
            waiting = 1'b1;
        end
    end

    // last edge: the operand SRAM of the target slice writes the expected value
    always @(posedge `SLICE.u_combine.u_operands.clk) begin
        if (waiting && `SLICE.u_combine.u_operands.write_enable === 1'b1
            && `SLICE.u_combine.u_operands.write_data === expected) begin
            write_edge = edge_number;
            waiting = 1'b0;
        end
    end

    task measure;
        input [255:0] name;
        input         idle;
        input [47:0]  address;
        input [63:0]  operand;
        input [63:0]  written;
        integer       latency;
        integer       quiet_before;
        begin
            @(negedge core_clk);
            quiet_before = quiet_cycles;
            if (idle && quiet_cycles < IDLE_CYCLES) begin
                $display("LATENCY %0s: the gated clock pulsed %0d cycles before, not idle", name, quiet_cycles);
                failures = failures + 1;
            end
            if (!idle && quiet_cycles != 0) begin
                $display("LATENCY %0s: the gated clock was stopped, not running", name);
                failures = failures + 1;
            end
            expected = written;
            armed = 1'b1;
            req_valid = 1'b1;
            req_data = {7'd0, 2'd0, 24'h1a7e00, 15'd1, address, operand};
            cycle = 0;
            while (armed && cycle < LIMIT_WAIT) begin
                cycle = cycle + 1;
                @(negedge core_clk);
            end
            req_valid = 1'b0;
            cycle = 0;
            while (waiting && cycle < LIMIT_WAIT) begin
                cycle = cycle + 1;
                @(negedge core_clk);
            end
            if (armed || waiting) begin
                $display("LATENCY %0s: no operand write within %0d cycles", name, LIMIT_WAIT);
                failures = failures + 1;
                armed = 1'b0;
                waiting = 1'b0;
            end else begin
                latency = write_edge - start_edge;
                $display("LATENCY sample %0s %0s %0d (gated clock stopped for %0d cycles before)",
                         idle ? "idle" : "running", name, latency, quiet_before);
                if (idle && latency > worst_idle) begin
                    worst_idle = latency;
                end
                if (!idle && latency > worst_running) begin
                    worst_running = latency;
                end
            end
        end
    endtask

    task wait_idle;
        begin
            cycle = 0;
            while (quiet_cycles < IDLE_CYCLES && cycle < 20000) begin
                cycle = cycle + 1;
                @(negedge core_clk);
            end
        end
    endtask

    // word address with low byte {set, slice}, so that it hashes to the target slice
    function [47:0] word;
        input [4:0] set;
        begin
            word = {40'h00_0000_0000, set, TARGET};
        end
    endfunction

    initial begin
        // resets at the specification's minimum lengths
        #20.25;
        core_rst_n = 1'b1;
        mem_rst_n = 1'b1;
        channel_watch = 1'b1;
        #20;
        reg_rst_n = 1'b1;
        rsp_ready = 1'b1;
        repeat (50) @(negedge core_clk);
        wait_idle;

        // an idle slice opens an entry, then merges and opens while running
        measure("open", 1'b1, word(5'd1), 64'h1111_0000_0000_0001, 64'h1111_0000_0000_0001);
        repeat (3) @(negedge core_clk);
        measure("merge", 1'b0, word(5'd1), 64'h0000_2222_0000_0010, 64'h1111_2222_0000_0011);
        repeat (2) @(negedge core_clk);
        measure("open", 1'b0, word(5'd2), 64'h3333_0000_0000_0100, 64'h3333_0000_0000_0100);
        measure("merge", 1'b0, word(5'd2), 64'h0000_4444_0000_1000, 64'h3333_4444_0000_1100);

        // again after the entries have drained and the gate has stayed closed
        wait_idle;
        measure("open", 1'b1, word(5'd9), 64'h5555_0000_0001_0000, 64'h5555_0000_0001_0000);
        measure("merge", 1'b0, word(5'd9), 64'h0000_6666_0010_0000, 64'h5555_6666_0011_0000);
        wait_idle;
        measure("open", 1'b1, word(5'd1), 64'h7777_0000_0100_0000, 64'h7777_0000_0100_0000);

        $display("LATENCY RESULT running %0d idle %0d failures %0d", worst_running, worst_idle, failures);
        $display("LATENCY DONE");
        $finish;
    end

    initial begin
        #200000;
        $display("LATENCY watchdog at %0.1f ns", $realtime);
        $finish;
    end

endmodule
