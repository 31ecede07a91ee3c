module acu_slice_combine (
    input  wire         clk,
    input  wire         reset,
    input  wire [2:0]   slice_index,
    input  wire         chan_down,

    input  wire         stage_valid,
    input  wire [6:0]   stage_entry,
    input  wire         stage_record,
    input  wire [1:0]   stage_index,
    input  wire         stage_open,
    input  wire         stage_merge,
    input  wire         stage_close,
    input  wire         stage_error,
    input  wire [1:0]   stage_opcode,
    input  wire [39:0]  stage_address_tag,
    input  wire [63:0]  stage_operand,
    input  wire [23:0]  stage_source,
    input  wire [14:0]  stage_tag,

    output wire         record_write,
    output wire [6:0]   record_entry,
    output wire [1:0]   record_index,
    output wire [104:0] record_data,

    output wire         update_push,
    output wire [120:0] update_data,
    output wire [1:0]   later_closes,
    output wire         combine_busy
);

    // operand stage
    reg          operand_valid;
    reg  [6:0]   operand_entry;
    reg          operand_record;
    reg  [1:0]   operand_index;
    reg          operand_open;
    reg          operand_merge;
    reg          operand_close;
    reg          operand_error;
    reg  [1:0]   operand_opcode;
    reg  [39:0]  operand_address_tag;
    reg  [63:0]  operand_request;
    reg  [23:0]  operand_source;
    reg  [14:0]  operand_tag;

    wire [63:0]  read_value;
    wire [63:0]  identity;
    wire [63:0]  preceding;
    wire [63:0]  combined;
    wire [63:0]  result;

    // last written operand, for forwarding and for the update
    reg          forward;
    reg  [63:0]  written_value;

    // update stage
    reg          update_valid;
    reg  [6:0]   update_entry;
    reg  [1:0]   update_opcode;
    reg  [39:0]  update_address_tag;
    wire [7:0]   low_byte;
    wire         operand_push;

    acu_sram_128x64 u_operands (
        .clk(clk),
        .read_enable(stage_valid & (stage_merge | stage_close)),
        .read_address(stage_entry),
        .read_data(read_value),
        .write_enable(operand_valid & (operand_open | operand_merge)),
        .write_address(operand_entry),
        .write_data(result)
    );

    always @(posedge clk) begin
        if (reset) begin
            operand_valid <= 1'b0;
        end else begin
            operand_valid <= stage_valid;
        end
    end

    // a close decided or travelling while the channel is down never pushes
    always @(posedge clk) begin
        operand_entry <= stage_entry;
        operand_record <= stage_record;
        operand_index <= stage_index;
        operand_open <= stage_open;
        operand_merge <= stage_merge;
        operand_close <= stage_close;
        operand_error <= stage_error | chan_down;
        operand_opcode <= stage_opcode;
        operand_address_tag <= stage_address_tag;
        operand_request <= stage_operand;
        operand_source <= stage_source;
        operand_tag <= stage_tag;
    end

    // read-modify-write
    // the row written at the edge that read it comes from the written
    // register, and the compare is made a cycle early to keep it off the loop
    always @(posedge clk) begin
        if (reset) begin
            forward <= 1'b0;
        end else begin
            forward <= operand_valid & (operand_open | operand_merge) & (stage_entry == operand_entry);
        end
    end

    // the value before this request is also its prefix within the entry, and
    // an open starts from the identity of its operation
    assign identity = {64{operand_opcode[0]}};
    assign preceding = operand_open ? identity : (forward ? written_value : read_value);

    acu_slice_alu u_combine (
        .opcode(operand_opcode),
        .left(preceding),
        .right(operand_request),
        .result(combined)
    );

    assign result = (operand_open | operand_merge) ? combined : preceding;

    // the record keeps the requester and its prefix, so that a response is
    // the old value combined with the prefix, one operation for each record
    assign record_write = operand_valid & operand_record;
    assign record_entry = operand_entry;
    assign record_index = operand_index;
    assign record_data = {operand_opcode, operand_source, operand_tag, preceding};

    always @(posedge clk) begin
        written_value <= result;
    end

    // update push
    assign operand_push = operand_valid & operand_close & ~operand_error;

    always @(posedge clk) begin
        if (reset) begin
            update_valid <= 1'b0;
        end else begin
            update_valid <= operand_push & ~chan_down;
        end
    end

    always @(posedge clk) begin
        update_entry <= operand_entry;
        update_opcode <= operand_opcode;
        update_address_tag <= operand_address_tag;
    end

    // low address byte from set, slice and the folded tag bytes
    assign low_byte = {update_entry[4:0], slice_index} ^ update_address_tag[7:0] ^ update_address_tag[15:8] ^ update_address_tag[23:16] ^ update_address_tag[31:24] ^ update_address_tag[39:32];

    assign update_push = update_valid & ~chan_down;
    assign update_data = {update_entry, update_opcode, update_address_tag, low_byte, written_value};
    assign later_closes = {1'b0, operand_push} + {1'b0, update_valid};
    assign combine_busy = operand_valid | update_valid;

endmodule
