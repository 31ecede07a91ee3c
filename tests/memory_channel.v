`timescale 1ns/1ps

module memory_channel #(
    parameter ANSWER = 1,
    parameter ROUND_TRIP = 24
) (
    input  wire         clk,
    input  wire         watch,
    input  wire         req_valid,
    input  wire [127:0] req_data,
    output reg          req_credit,
    output reg          rsp_valid,
    output reg  [71:0]  rsp_data,
    input  wire         rsp_credit,
    input  wire         req_up,
    output reg          rsp_up,
    output integer      updates,
    output integer      responses,
    output integer      violations
);

    reg  [63:0]  words [0:255];
    reg  [127:0] flight_update [0:7];
    integer      flight_due [0:7];
    integer      flight_head;
    integer      flight_count;
    integer      cycle;
    integer      granted;
    integer      response_credits;
    integer      i;
    reg  [127:0] update;
    reg  [63:0]  old;
    reg  [63:0]  operand;

    initial begin
        req_credit = 1'b0;
        rsp_valid = 1'b0;
        rsp_data = 72'd0;
        rsp_up = 1'b0;
        updates = 0;
        responses = 0;
        violations = 0;
        flight_head = 0;
        flight_count = 0;
        cycle = 0;
        granted = 0;
        response_credits = 0;
        for (i = 0; i < 256; i = i + 1) begin
            words[i] = 64'd0;
        end
    end

    always @(posedge clk) begin
        cycle = cycle + 1;

        // the block must not send or grant while its end is down
        if (watch) begin
            if ((^{req_valid, rsp_credit, req_up}) === 1'bx) begin
                violations = violations + 1;
            end else if ((req_valid | rsp_credit) & ~req_up) begin
                violations = violations + 1;
            end
        end

        if (!(req_up === 1'b1 && rsp_up === 1'b1)) begin
            flight_count = 0;
            granted = 0;
            response_credits = 0;
            req_credit <= 1'b0;
            rsp_valid <= 1'b0;
        end else begin
            if (rsp_credit) begin
                response_credits = response_credits + 1;
            end

            // accepted update
            if (req_valid) begin
                if (granted == 0 || flight_count == 8) begin
                    violations = violations + 1;
                end else begin
                    granted = granted - 1;
                    flight_update[(flight_head + flight_count) % 8] = req_data;
                    flight_due[(flight_head + flight_count) % 8] = cycle + ROUND_TRIP;
                    flight_count = flight_count + 1;
                    updates = updates + 1;
                end
            end

            // the update takes effect as its response leaves
            if (flight_count > 0 && flight_due[flight_head] <= cycle && response_credits > 0) begin
                update = flight_update[flight_head];
                flight_head = (flight_head + 1) % 8;
                flight_count = flight_count - 1;
                response_credits = response_credits - 1;
                old = words[update[71:64]];
                operand = update[63:0];
                case (update[113:112])
                    2'd0: words[update[71:64]] = old + operand;
                    2'd1: words[update[71:64]] = old & operand;
                    2'd2: words[update[71:64]] = old | operand;
                    default: words[update[71:64]] = (operand < old) ? operand : old;
                endcase
                rsp_valid <= 1'b1;
                rsp_data <= {1'b0, update[120:114], old};
                responses = responses + 1;
            end else begin
                rsp_valid <= 1'b0;
            end

            if (granted + flight_count < 8) begin
                req_credit <= 1'b1;
                granted = granted + 1;
            end else begin
                req_credit <= 1'b0;
            end
        end

        if (ANSWER != 0 && cycle > 4) begin
            rsp_up <= 1'b1;
        end
    end

endmodule
