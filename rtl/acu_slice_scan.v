module acu_slice_scan (
    input  wire         clk,
    input  wire         reset,
    input  wire         chan_down,

    input  wire         record_write,
    input  wire [6:0]   record_entry,
    input  wire [1:0]   record_index,
    input  wire [104:0] record_data,

    input  wire         response_valid,
    input  wire [71:0]  response_data,
    output wire         response_pop,

    input  wire [127:0] waiting,
    input  wire [127:0] failed,
    output wire [6:0]   read_entry,
    input  wire [1:0]   read_count,
    output wire         free_valid,
    output wire [6:0]   free_entry,

    input  wire [2:0]   output_count,
    output wire [1:0]   lane_valid,
    output wire [103:0] lane_first,
    output wire [103:0] lane_second,
    output wire         scan_busy
);

    // job
    reg          job_valid;
    reg  [6:0]   job_entry;
    reg  [1:0]   job_last;
    reg  [1:0]   job_next;
    reg          job_error;
    reg  [63:0]  job_old;
    reg  [6:0]   sweep_entry;

    wire [6:0]   response_entry;
    wire         response_wanted;
    wire         response_drop;
    wire         start_response;
    wire         start_sweep;
    wire         sweep_hit;
    wire         job_free;
    wire         scan_empty;

    // bank access
    wire [1:0]   bank_busy;
    wire         first_bank;
    wire [1:0]   second_index;
    wire         second_needed;
    wire [3:0]   reserved;
    wire         issue_first;
    wire         issue_second;
    wire         job_done;
    wire [1:0]   bank_read;
    wire [7:0]   first_row;
    wire [7:0]   second_row;
    wire [7:0]   write_row;
    wire [7:0]   bank0_address;
    wire [7:0]   bank1_address;
    wire [127:0] bank0_data;
    wire [127:0] bank1_data;
    wire [127:0] write_data;

    // read stage, while the banks drive their rows
    reg          read_valid;
    reg          read_second;
    reg          read_bank;
    reg          read_first;
    reg          read_last;
    reg          read_error;
    reg  [6:0]   read_job_entry;
    wire [127:0] record_first;
    wire [127:0] record_second;

    // value stage
    reg          result_valid;
    reg          result_second;
    reg          result_last;
    reg          result_error;
    reg  [6:0]   result_entry;
    reg  [1:0]   result_opcode;
    reg  [63:0]  result_prefix_first;
    reg  [63:0]  result_prefix_second;
    reg  [38:0]  result_info_first;
    reg  [38:0]  result_info_second;
    reg  [63:0]  old_value;
    wire [63:0]  value_first;
    wire [63:0]  value_second;

    // response intake
    // a response is dropped while the channel is down or when its entry is
    // not waiting. a marked entry is completed by the sweep once the scan is idle
    assign response_entry = response_data[70:64];
    assign response_wanted = waiting[response_entry];
    assign response_drop = response_valid & (chan_down | ~response_wanted);

    // a job that ends with its first read keeps its old value for one more
    // cycle, until that read loads it into the value stage
    assign job_free = ~job_valid | (job_done & (job_next != 2'd0));
    assign start_response = response_valid & ~chan_down & response_wanted & job_free;
    assign response_pop = response_drop | start_response;

    // an entry marked at its close is marked in the entry table one edge after
    // the decision and gets its last record the edge after that, before the
    // sweep can read it
    assign scan_empty = ~job_valid & ~read_valid & ~result_valid;
    assign sweep_hit = failed[sweep_entry];
    assign start_sweep = ~response_valid & sweep_hit & scan_empty;
    assign read_entry = response_valid ? response_entry : sweep_entry;

    always @(posedge clk) begin
        if (reset) begin
            sweep_entry <= 7'd0;
        end else if (~response_valid & (~sweep_hit | start_sweep)) begin
            sweep_entry <= sweep_entry + 7'd1;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            job_valid <= 1'b0;
        end else if (start_response | start_sweep) begin
            job_valid <= 1'b1;
        end else if (job_done) begin
            job_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (start_response | start_sweep) begin
            job_entry <= read_entry;
            job_last <= read_count;
            job_next <= 2'd0;
            job_error <= ~start_response | response_data[71];
            job_old <= response_data[63:0];
        end else if (issue_first) begin
            job_next <= second_index + {1'b0, issue_second};
        end
    end

    // record reads in arrival order, two when both banks are free of writes
    assign bank_busy[0] = record_write & ~record_index[0];
    assign bank_busy[1] = record_write & record_index[0];
    assign first_bank = job_next[0];
    assign second_index = job_next + 2'd1;
    assign second_needed = job_next != job_last;
    assign reserved = {1'b0, output_count} + {2'd0, read_valid} + {2'd0, read_second} + {2'd0, result_valid} + {2'd0, result_second};
    assign issue_first = job_valid & ~bank_busy[first_bank] & (reserved < 4'd4);
    assign issue_second = issue_first & second_needed & ~bank_busy[~first_bank] & (reserved < 4'd3);
    assign job_done = issue_first & (issue_second ? (second_index == job_last) : ~second_needed);

    assign bank_read[0] = (issue_first & ~first_bank) | (issue_second & first_bank);
    assign bank_read[1] = (issue_first & first_bank) | (issue_second & ~first_bank);
    assign first_row = {job_entry, job_next[1]};
    assign second_row = {job_entry, second_index[1]};
    assign write_row = {record_entry, record_index[1]};
    assign bank0_address = bank_busy[0] ? write_row : (first_bank ? second_row : first_row);
    assign bank1_address = bank_busy[1] ? write_row : (first_bank ? first_row : second_row);
    assign write_data = {23'd0, record_data};

    acu_sram_256x128 u_records0 (
        .clk(clk),
        .enable(bank_busy[0] | bank_read[0]),
        .write_enable(bank_busy[0]),
        .address(bank0_address),
        .write_data(write_data),
        .read_data(bank0_data)
    );

    acu_sram_256x128 u_records1 (
        .clk(clk),
        .enable(bank_busy[1] | bank_read[1]),
        .write_enable(bank_busy[1]),
        .address(bank1_address),
        .write_data(write_data),
        .read_data(bank1_data)
    );

    always @(posedge clk) begin
        if (reset) begin
            read_valid <= 1'b0;
            read_second <= 1'b0;
        end else begin
            read_valid <= issue_first;
            read_second <= issue_second;
        end
    end

    always @(posedge clk) begin
        read_bank <= first_bank;
        read_first <= job_next == 2'd0;
        read_last <= job_done;
        read_error <= job_error;
        read_job_entry <= job_entry;
    end

    assign record_first = read_bank ? bank1_data : bank0_data;
    assign record_second = read_bank ? bank0_data : bank1_data;

    always @(posedge clk) begin
        if (reset) begin
            result_valid <= 1'b0;
            result_second <= 1'b0;
        end else begin
            result_valid <= read_valid;
            result_second <= read_second;
        end
    end

    always @(posedge clk) begin
        result_last <= read_last;
        result_error <= read_error;
        result_entry <= read_job_entry;
        result_opcode <= record_first[104:103];
        result_prefix_first <= record_first[63:0];
        result_prefix_second <= record_second[63:0];
        result_info_first <= record_first[102:64];
        result_info_second <= record_second[102:64];
    end

    // responses, the old value combined with each record's prefix
    // the first read of a job loads the old value at the edge where the
    // previous job's last pair leaves
    always @(posedge clk) begin
        if (read_valid & read_first) begin
            old_value <= job_old;
        end
    end

    acu_slice_alu u_first (
        .opcode(result_opcode),
        .left(old_value),
        .right(result_prefix_first),
        .result(value_first)
    );

    acu_slice_alu u_second (
        .opcode(result_opcode),
        .left(old_value),
        .right(result_prefix_second),
        .result(value_second)
    );

    assign lane_valid = {result_valid & result_second, result_valid};
    assign lane_first = {result_error, result_info_first, result_error ? 64'd0 : value_first};
    assign lane_second = {result_error, result_info_second, result_error ? 64'd0 : value_second};
    assign free_valid = result_valid & result_last;
    assign free_entry = result_entry;
    assign scan_busy = ~scan_empty;

endmodule
