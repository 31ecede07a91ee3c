module acu_slice_alu (
    input  wire [1:0]  opcode,
    input  wire [63:0] left,
    input  wire [63:0] right,
    output reg  [63:0] result
);

    always @* begin
        case (opcode)
            2'd0: result = left + right;
            2'd1: result = left & right;
            2'd2: result = left | right;
            default: result = (right < left) ? right : left;
        endcase
    end
endmodule
