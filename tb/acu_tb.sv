`timescale 1ns/1ps

module acu_tb;

  import acu_tb_pkg::*;

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0004;
  localparam logic [15:0] REG_TIMEOUT = 16'h0008;
  localparam logic [15:0] REG_BUSY = 16'h000c;
  localparam logic [31:0] ID_VALUE = 32'h4143_5501;

  localparam int C_REQUESTS = 0;
  localparam int C_OPENS = 1;
  localparam int C_MERGES = 2;
  localparam int C_UPDATES = 3;
  localparam int C_TIMEOUTS = 4;

  // clocks
  real core_period = 1.176;
  logic core_clk = 0;
  logic reg_clk = 0;
  logic [7:0] mem_clk = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.176;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  for (genvar k = 0; k < 8; k++) begin : g_mem_clock
    initial forever #0.5 mem_clk[k] = ~mem_clk[k];
  end

  initial forever #2.5 reg_clk = ~reg_clk;

  // ports
  logic core_rst_n = 0;
  logic mem_rst_n = 0;
  logic reg_rst_n = 0;
  logic req_valid = 0;
  logic req_ready;
  logic [159:0] req_data = 0;
  logic rsp_valid;
  logic rsp_ready = 0;
  logic [103:0] rsp_data;
  logic csr_req = 0;
  logic csr_write = 0;
  logic [15:0] csr_addr = 0;
  logic [31:0] csr_wdata = 0;
  logic csr_ack;
  logic [31:0] csr_rdata;
  logic [7:0] mem_req_valid;
  logic [127:0] mem_req_data [8];
  logic [7:0] mem_req_credit;
  logic [7:0] mem_rsp_valid;
  logic [71:0] mem_rsp_data [8];
  logic [7:0] mem_rsp_credit;
  logic [7:0] mem_req_up;
  logic [7:0] mem_rsp_up;
  logic [26:0] scan_out;

  acu dut (
    .core_clk        (core_clk),
    .reg_clk         (reg_clk),
    .mem0_clk        (mem_clk[0]),
    .mem1_clk        (mem_clk[1]),
    .mem2_clk        (mem_clk[2]),
    .mem3_clk        (mem_clk[3]),
    .mem4_clk        (mem_clk[4]),
    .mem5_clk        (mem_clk[5]),
    .mem6_clk        (mem_clk[6]),
    .mem7_clk        (mem_clk[7]),
    .core_rst_n      (core_rst_n),
    .mem_rst_n       (mem_rst_n),
    .reg_rst_n       (reg_rst_n),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_data        (req_data),
    .rsp_valid       (rsp_valid),
    .rsp_ready       (rsp_ready),
    .rsp_data        (rsp_data),
    .csr_req         (csr_req),
    .csr_write       (csr_write),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_ack         (csr_ack),
    .csr_rdata       (csr_rdata),
    .mem0_req_valid  (mem_req_valid[0]),
    .mem0_req_data   (mem_req_data[0]),
    .mem0_req_credit (mem_req_credit[0]),
    .mem0_rsp_valid  (mem_rsp_valid[0]),
    .mem0_rsp_data   (mem_rsp_data[0]),
    .mem0_rsp_credit (mem_rsp_credit[0]),
    .mem0_req_up     (mem_req_up[0]),
    .mem0_rsp_up     (mem_rsp_up[0]),
    .mem1_req_valid  (mem_req_valid[1]),
    .mem1_req_data   (mem_req_data[1]),
    .mem1_req_credit (mem_req_credit[1]),
    .mem1_rsp_valid  (mem_rsp_valid[1]),
    .mem1_rsp_data   (mem_rsp_data[1]),
    .mem1_rsp_credit (mem_rsp_credit[1]),
    .mem1_req_up     (mem_req_up[1]),
    .mem1_rsp_up     (mem_rsp_up[1]),
    .mem2_req_valid  (mem_req_valid[2]),
    .mem2_req_data   (mem_req_data[2]),
    .mem2_req_credit (mem_req_credit[2]),
    .mem2_rsp_valid  (mem_rsp_valid[2]),
    .mem2_rsp_data   (mem_rsp_data[2]),
    .mem2_rsp_credit (mem_rsp_credit[2]),
    .mem2_req_up     (mem_req_up[2]),
    .mem2_rsp_up     (mem_rsp_up[2]),
    .mem3_req_valid  (mem_req_valid[3]),
    .mem3_req_data   (mem_req_data[3]),
    .mem3_req_credit (mem_req_credit[3]),
    .mem3_rsp_valid  (mem_rsp_valid[3]),
    .mem3_rsp_data   (mem_rsp_data[3]),
    .mem3_rsp_credit (mem_rsp_credit[3]),
    .mem3_req_up     (mem_req_up[3]),
    .mem3_rsp_up     (mem_rsp_up[3]),
    .mem4_req_valid  (mem_req_valid[4]),
    .mem4_req_data   (mem_req_data[4]),
    .mem4_req_credit (mem_req_credit[4]),
    .mem4_rsp_valid  (mem_rsp_valid[4]),
    .mem4_rsp_data   (mem_rsp_data[4]),
    .mem4_rsp_credit (mem_rsp_credit[4]),
    .mem4_req_up     (mem_req_up[4]),
    .mem4_rsp_up     (mem_rsp_up[4]),
    .mem5_req_valid  (mem_req_valid[5]),
    .mem5_req_data   (mem_req_data[5]),
    .mem5_req_credit (mem_req_credit[5]),
    .mem5_rsp_valid  (mem_rsp_valid[5]),
    .mem5_rsp_data   (mem_rsp_data[5]),
    .mem5_rsp_credit (mem_rsp_credit[5]),
    .mem5_req_up     (mem_req_up[5]),
    .mem5_rsp_up     (mem_rsp_up[5]),
    .mem6_req_valid  (mem_req_valid[6]),
    .mem6_req_data   (mem_req_data[6]),
    .mem6_req_credit (mem_req_credit[6]),
    .mem6_rsp_valid  (mem_rsp_valid[6]),
    .mem6_rsp_data   (mem_rsp_data[6]),
    .mem6_rsp_credit (mem_rsp_credit[6]),
    .mem6_req_up     (mem_req_up[6]),
    .mem6_rsp_up     (mem_rsp_up[6]),
    .mem7_req_valid  (mem_req_valid[7]),
    .mem7_req_data   (mem_req_data[7]),
    .mem7_req_credit (mem_req_credit[7]),
    .mem7_rsp_valid  (mem_rsp_valid[7]),
    .mem7_rsp_data   (mem_rsp_data[7]),
    .mem7_rsp_credit (mem_rsp_credit[7]),
    .mem7_req_up     (mem_req_up[7]),
    .mem7_rsp_up     (mem_rsp_up[7]),
    .scan_en         (1'b0),
    .scan_in         (27'h0),
    .scan_out        (scan_out)
  );

  for (genvar k = 0; k < 8; k++) begin : g_fabric
    acu_tb_fabric #(
      .CHANNEL (k)
    ) u_fabric (
      .clk        (mem_clk[k]),
      .core_rst_n (core_rst_n),
      .mem_rst_n  (mem_rst_n),
      .req_valid  (mem_req_valid[k]),
      .req_data   (mem_req_data[k]),
      .req_credit (mem_req_credit[k]),
      .rsp_valid  (mem_rsp_valid[k]),
      .rsp_data   (mem_rsp_data[k]),
      .rsp_credit (mem_rsp_credit[k]),
      .req_up     (mem_req_up[k]),
      .rsp_up     (mem_rsp_up[k])
    );
  end

  // request driver and response monitor state
  int offer[$];
  bit generator_on = 0;
  int generator_rate = 1000;
  int hot_permille = 0;
  longint unsigned hot_addresses[$];
  longint unsigned special_addresses[$];
  int special_period = 0;
  int unsigned special_index = 0;
  int unsigned special_sent = 0;
  int generator_slices = 8'hff;
  int generator_opcodes = 4'hf;
  int unsigned generated = 0;
  int held = -1;
  int rsp_stall_permille = 0;
  int withdraw_permille = 0;
  int unsigned withdrawn = 0;
  longint unsigned core_cycle = 0;
  int unsigned stall_cycles = 0;
  int core_low_cycles = 0;
  int core_since_low = 1000;
  int core_since_release = 0;
  bit rsp_stalled = 0;
  logic [103:0] rsp_held_data = 0;
  realtime core_release_time = 0;
  realtime reg_release_time = 0;

  // register port state
  bit csr_core_reset_seen = 0;
  int reg_low_cycles = 0;
  bit csr_ack_last = 0;
  int unsigned csr_accesses = 0;
  int unsigned csr_dropped = 0;

  string test_name = "workload";
  int seed = 1;
  realtime watchdog_ns = 100000;
  bit watchdog_armed = 0;
  bit finishing = 0;

  function automatic int pick_slice(int mask);
    int choices[$];
    for (int k = 0; k < 8; k++)
      if (mask[k])
        choices.push_back(k);
    return choices[$urandom_range(choices.size() - 1, 0)];
  endfunction

  function automatic int pick_opcode(int mask);
    int choices[$];
    for (int k = 0; k < 4; k++)
      if (mask[k])
        choices.push_back(k);
    return choices[$urandom_range(choices.size() - 1, 0)];
  endfunction

  function automatic int generate_request();
    longint unsigned address;
    if (special_period > 0 && special_addresses.size() > 0 && generated % special_period == 0) begin
      address = special_addresses[special_index % special_addresses.size()];
      special_index++;
      special_sent++;
    end else if (hot_addresses.size() > 0 && $urandom_range(999, 0) < hot_permille) begin
      address = hot_addresses[$urandom_range(hot_addresses.size() - 1, 0)];
    end else begin
      address = random_address(pick_slice(generator_slices), $urandom_range(31, 0));
    end
    generated++;
    return make_request(address, pick_opcode(generator_opcodes));
  endfunction

  // core domain: reset watch, request driver, response monitor
  always @(posedge core_clk) begin
    int next;
    core_cycle++;

    if (!core_rst_n) begin
      core_low_cycles++;
      core_since_low = 0;
      core_since_release = 0;
    end else begin
      if (core_low_cycles > 0) begin
        core_since_release = 1;
        core_release_time = $realtime;
      end else if (core_since_release > 0) begin
        core_since_release++;
      end
      core_low_cycles = 0;
      core_since_low++;
    end
    if (core_low_cycles == 5)
      flush($realtime);
    if (core_low_cycles >= 5) begin
      if (req_ready || rsp_valid)
        fail("port_in_reset", $sformatf("req_ready %0d rsp_valid %0d during the core reset", req_ready, rsp_valid));
      else
        pass("port_in_reset");
    end
    if (core_since_release > 0) begin
      if (req_ready) begin
        pass("ready_after_reset");
        core_since_release = 0;
      end else if (core_since_release > 10) begin
        fail("ready_after_reset", "req_ready still low 9 cycles after the core reset ended");
        core_since_release = 0;
      end
    end

    if (rsp_stalled && core_since_low > 4) begin
      if (!rsp_valid || rsp_data != rsp_held_data)
        fail("response_hold", $sformatf("a stalled response changed: valid %0d data %h, was %h", rsp_valid, rsp_data, rsp_held_data));
      else
        pass("response_hold");
    end
    if (rsp_valid && rsp_ready && started)
      response(rsp_data, $realtime);
    rsp_stalled = rsp_valid && !rsp_ready;
    rsp_held_data = rsp_data;

    if (req_valid && req_ready) begin
      accept(held, $realtime);
      held = -1;
    end else if (req_valid && core_since_low > 12) begin
      stall_cycles++;
      if (withdraw_permille > 0 && $urandom_range(999, 0) < withdraw_permille) begin
        req_valid <= 0;
        held = -1;
        withdrawn++;
      end
    end
    if (!req_valid || req_ready) begin
      next = -1;
      if (offer.size() > 0) begin
        next = offer.pop_front();
        if (next < 0)
          next = -1;
      end else if (generator_on && $urandom_range(999, 0) < generator_rate) begin
        next = generate_request();
      end
      if (next >= 0) begin
        held = next;
        req_valid <= 1;
        req_data <= request_data(next);
      end else begin
        req_valid <= 0;
      end
    end
    rsp_ready <= started && (rsp_stall_permille == 0 || $urandom_range(999, 0) >= rsp_stall_permille);
  end

  // register domain watch
  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_low_cycles++;
    end else begin
      if (reg_low_cycles > 0)
        reg_release_time = $realtime;
      reg_low_cycles = 0;
    end
    if (!core_rst_n)
      csr_core_reset_seen = 1;
    // the port's flops take the reset on the third edge, so an acknowledge
    // may still be seen on the first three edges of a register reset
    if (csr_ack && started) begin
      if (reg_low_cycles >= 4)
        fail("csr_in_reset", "csr_ack during the register reset");
      if (csr_ack_last)
        fail("csr_ack_pulse", "csr_ack high for more than one cycle");
      if (!csr_req && reg_low_cycles == 0)
        fail("csr_ack_request", "csr_ack without a request");
    end
    csr_ack_last = csr_ack && started;
  end

  // common steps

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_reg(int cycles);
    repeat (cycles) @(posedge reg_clk);
  endtask

  task automatic wait_mem(int channel, int cycles);
    repeat (cycles) @(posedge mem_clk[channel]);
  endtask

  task automatic send(longint unsigned address, int opcode);
    offer.push_back(make_request(address, opcode));
  endtask

  function automatic int queue_request(longint unsigned address, int opcode);
    int id;
    id = make_request(address, opcode);
    offer.push_back(id);
    return id;
  endfunction

  task automatic queue_gap(int cycles);
    repeat (cycles) offer.push_back(-2);
  endtask

  task automatic wait_offered();
    while (offer.size() > 0 || req_valid)
      @(posedge core_clk);
  endtask

  task automatic wait_drained(realtime limit, string label);
    realtime start;
    start = $realtime;
    while (offer.size() > 0 || req_valid || outstanding_count() > 0) begin
      @(posedge core_clk);
      if ($realtime - start > limit) begin
        fail("all_answered", $sformatf("%s: %0d requests unanswered after %0.0f ns", label, outstanding_count(), limit));
        report_outstanding(8);
        return;
      end
    end
    pass("all_answered");
  endtask

  task automatic wait_answered(int id, realtime limit, string check);
    realtime start;
    start = $realtime;
    while (!requests[id].answered) begin
      @(posedge core_clk);
      if ($realtime - start > limit) begin
        fail(check, $sformatf("request for word %h unanswered after %0.0f ns", requests[id].address, limit));
        return;
      end
    end
    pass(check);
  endtask

  task automatic wait_grouped(int id, realtime limit, string check);
    realtime start;
    start = $realtime;
    while (requests[id].state != RQ_GROUPED) begin
      @(posedge core_clk);
      if ($realtime - start > limit) begin
        fail(check, $sformatf("no update for word %h after %0.0f ns", requests[id].address, limit));
        return;
      end
    end
  endtask

  task automatic wait_channels_up(realtime limit);
    realtime start;
    start = $realtime;
    while (mem_req_up != 8'hff) begin
      @(posedge core_clk);
      if ($realtime - start > limit) begin
        fail("channel_up", $sformatf("channels up %b after %0.0f ns", mem_req_up, limit));
        return;
      end
    end
    pass("channel_up");
  endtask

  // register port

  task automatic csr_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit acked);
    int cycles;
    realtime start;
    bit lenient;
    acked = 0;
    rdata = 0;
    @(posedge reg_clk);
    #0.1;
    csr_req = 1;
    csr_write = write;
    csr_addr = address;
    csr_wdata = wdata;
    csr_core_reset_seen = !core_rst_n;
    start = $realtime;
    lenient = $realtime - core_release_time < 30.0 || $realtime - reg_release_time < 12.0;
    cycles = 0;
    forever begin
      @(posedge reg_clk);
      if (csr_ack) begin
        acked = 1;
        rdata = csr_rdata;
        break;
      end
      if (!reg_rst_n) begin
        csr_dropped++;
        break;
      end
      cycles++;
      if (cycles > 400) begin
        fail("csr_ack_time", $sformatf("no acknowledge for %s of %h in 400 cycles", write ? "write" : "read", address));
        break;
      end
    end
    if (acked) begin
      csr_accesses++;
      if (!csr_core_reset_seen && !lenient)
        expect_true(cycles < 12, "csr_ack_time", $sformatf("acknowledge of %h after %0d REG_CLK cycles", address, cycles + 1));
      if (write)
        expect_true(rdata == 0, "csr_write_data", $sformatf("csr_rdata %h at a write acknowledge", rdata));
    end
    #0.1;
    csr_req = 0;
    @(posedge reg_clk);
  endtask

  task automatic csr_read(input logic [15:0] address, output logic [31:0] data);
    bit acked;
    csr_access(0, address, 0, data, acked);
    if (!acked)
      fail("csr_dropped", $sformatf("read of %h dropped", address));
  endtask

  task automatic csr_write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit acked;
    if (address == REG_CONTROL && data[0])
      combine_off = 0;
    csr_access(1, address, data, ignored, acked);
    if (!acked)
      fail("csr_dropped", $sformatf("write of %h dropped", address));
    if (address == REG_CONTROL && !data[0] && acked) begin
      combine_off = 1;
      combine_off_time = $realtime;
    end
  endtask

  task automatic csr_expect(input logic [15:0] address, input logic [31:0] value, input string check);
    logic [31:0] data;
    csr_read(address, data);
    expect_true(data == value, check, $sformatf("register %h reads %h, %h expected", address, data, value));
  endtask

  task automatic set_timeout(int cycles);
    csr_write_register(REG_TIMEOUT, cycles);
    csr_expect(REG_TIMEOUT, (cycles & 8'hff) == 0 ? 1 : cycles & 8'hff, "timeout_register");
  endtask

  task automatic set_combine(bit enable);
    csr_write_register(REG_CONTROL, {31'h0, enable});
    csr_expect(REG_CONTROL, {31'h0, enable}, "control_register");
  endtask

  task automatic read_counters(input int slice, output int unsigned values[5]);
    logic [31:0] data;
    for (int c = 0; c < 5; c++) begin
      csr_read(16'h0100 + 16'(slice * 32 + c * 4), data);
      values[c] = data;
    end
  endtask

  task automatic wait_idle(realtime limit, string label);
    logic [31:0] busy;
    realtime start;
    wait_drained(limit, label);
    start = $realtime;
    forever begin
      csr_read(REG_BUSY, busy);
      if (busy == 0) begin
        pass("busy_clear");
        return;
      end
      if ($realtime - start > limit) begin
        fail("busy_clear", $sformatf("%s: BUSY reads %h with every request answered", label, busy));
        return;
      end
      wait_core(20);
    end
  endtask

  // REQUESTS = OPENS + MERGES = accepted, UPDATES = OPENS, valid once drained
  // with every channel up since the last core reset
  int unsigned counters_read[8][5];

  task automatic check_counters(int slice, int timeouts);
    int unsigned values[5];
    read_counters(slice, values);
    for (int c = 0; c < 5; c++)
      counters_read[slice][c] = values[c];
    expect_true(values[C_REQUESTS] == slice_accepted[slice], "counter_requests",
                $sformatf("slice %0d REQUESTS %0d, %0d accepted", slice, values[C_REQUESTS], slice_accepted[slice]));
    expect_true(values[C_OPENS] == slice_groups[slice], "counter_opens",
                $sformatf("slice %0d OPENS %0d, %0d updates seen", slice, values[C_OPENS], slice_groups[slice]));
    expect_true(values[C_MERGES] == slice_accepted[slice] - slice_groups[slice], "counter_merges",
                $sformatf("slice %0d MERGES %0d, %0d expected", slice, values[C_MERGES], slice_accepted[slice] - slice_groups[slice]));
    expect_true(values[C_UPDATES] == slice_groups[slice], "counter_updates",
                $sformatf("slice %0d UPDATES %0d, %0d seen", slice, values[C_UPDATES], slice_groups[slice]));
    if (timeouts >= 0)
      expect_true(values[C_TIMEOUTS] == timeouts, "counter_timeouts",
                  $sformatf("slice %0d TIMEOUTS %0d, %0d expected", slice, values[C_TIMEOUTS], timeouts));
    else
      expect_true(values[C_TIMEOUTS] <= values[C_OPENS], "counter_timeouts",
                  $sformatf("slice %0d TIMEOUTS %0d above OPENS %0d", slice, values[C_TIMEOUTS], values[C_OPENS]));
  endtask

  task automatic check_all_counters();
    for (int k = 0; k < 8; k++)
      check_counters(k, -1);
  endtask

  // resets, driven away from clock edges

  task automatic pulse_resets(bit core, bit memory, bit register, realtime core_length, realtime memory_length,
                              realtime register_length);
    realtime longest;
    longest = 0;
    $display("[%0.3f ns] reset pulse:%s%s%s", $realtime, core ? " core" : "", memory ? " memory" : "",
             register ? " register" : "");
    if (core) begin
      core_rst_n = 0;
      longest = core_length;
    end
    if (memory) begin
      mem_rst_n = 0;
      if (memory_length > longest)
        longest = memory_length;
    end
    if (register) begin
      reg_rst_n = 0;
      if (register_length > longest)
        longest = register_length;
    end
    fork
      if (core) begin
        #(core_length);
        core_rst_n = 1;
      end
      if (memory) begin
        #(memory_length);
        mem_rst_n = 1;
      end
      if (register) begin
        #(register_length);
        reg_rst_n = 1;
      end
    join
  endtask

  task automatic pulse_minimum(bit core, bit memory, bit register);
    pulse_resets(core, memory, register, 20.0, 20.0, 40.0);
  endtask

  function automatic realtime update_time(int id);
    if (requests[id].state != RQ_GROUPED)
      return -1.0;
    return updates[requests[id].update].sent_time;
  endfunction

  task automatic require(string what, int unsigned count, int unsigned minimum);
    if (count >= minimum) begin
      pass("run_coverage");
      $display("  %-44s %8d (at least %0d)", what, count, minimum);
    end else begin
      fail("run_coverage", $sformatf("%s: %0d, at least %0d needed", what, count, minimum));
    end
  endtask

  // Checks passed before the current test began. A test that may follow
  // another counts its minimums from here.
  int unsigned checks_at_start[string];
  int unsigned values_at_start = 0;

  function automatic int unsigned own_checks(string name);
    int unsigned earlier;
    earlier = checks_at_start.exists(name) ? checks_at_start[name] : 0;
    return checks.exists(name) ? checks[name] - earlier : 0;
  endfunction

  function automatic void mark_test_start();
    checks_at_start = checks;
    values_at_start = total_values;
  endfunction

  // traffic profiles

  task automatic traffic_off();
    generator_on = 0;
    hot_addresses.delete();
    special_addresses.delete();
    special_period = 0;
    hot_permille = 0;
    generator_rate = 1000;
    generator_slices = 8'hff;
    generator_opcodes = 4'hf;
  endtask

  task automatic pick_hot(int count, int slices);
    hot_addresses.delete();
    for (int i = 0; i < count; i++)
      hot_addresses.push_back(random_address(pick_slice(slices), $urandom_range(31, 0)));
  endtask

  // start and end of a run

  task automatic startup();
    logic [31:0] data;
    for (int k = 0; k < 8; k++)
      fabric_up[k] = 1;
    #60.1;
    started = 1;
    core_rst_n = 1;
    mem_rst_n = 1;
    reg_rst_n = 1;
    wait_channels_up(300.0);
    csr_expect(REG_ID, ID_VALUE, "id_register");
  endtask

  task automatic finish_run();
    string names[$];
    traffic_off();
    wait_drained(20000.0, "end of run");
    foreach (checks[name])
      names.push_back(name);
    $display("checks passed:");
    foreach (names[i])
      $display("  %-28s %0d", names[i], checks[names[i]]);
    if (failed_checks.size() > 0) begin
      $display("checks failed:");
      foreach (failed_checks[name])
        $display("  %-28s %0d", name, failed_checks[name]);
    end
    $display("requests accepted %0d answered %0d (values %0d, errors %0d, lost in core resets %0d), updates %0d, skipped %0d",
             total_accepted, total_answered, total_values, total_errors, total_flushed, total_updates, total_skipped);
    $display("groups of 1..4 requests: %0d %0d %0d %0d, register accesses %0d (dropped %0d), core cycles %0d",
             group_sizes[1], group_sizes[2], group_sizes[3], group_sizes[4], csr_accesses, csr_dropped, core_cycle);
    finishing = 1;
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failed checks in %s", failures, test_name);
    end
    $finish;
  endtask

  initial begin
    wait (watchdog_armed);
    #(watchdog_ns);
    if (!finishing) begin
      fail("watchdog", $sformatf("%s did not finish in %0.0f ns", test_name, watchdog_ns));
      report_outstanding(8);
      $display("BENCH FAIL: watchdog in %s", test_name);
      $finish;
    end
  end

  // register traffic in the background of the reset and random runs
  bit csr_background = 0;
  bit csr_background_running = 0;
  bit csr_background_config = 0;
  int unsigned core_resets = 0;
  int unsigned reg_resets = 0;

  always @(negedge core_rst_n) core_resets++;
  always @(negedge reg_rst_n) reg_resets++;

  task automatic csr_background_loop();
    logic [31:0] data;
    bit acked;
    bit acked_back;
    int value;
    int unsigned core_before;
    int unsigned reg_before;
    csr_background_running = 1;
    while (csr_background) begin
      core_before = core_resets;
      reg_before = reg_resets;
      case ($urandom_range(3, 0))
        0: begin
          csr_access(0, REG_ID, 0, data, acked);
          if (acked)
            expect_true(data == ID_VALUE, "id_register", $sformatf("ID reads %h", data));
        end
        1: begin
          value = 8 + $urandom_range(32, 0);
          csr_access(1, REG_TIMEOUT, value, data, acked);
          csr_access(0, REG_TIMEOUT, 0, data, acked_back);
          if (acked && acked_back && core_resets == core_before && reg_resets == reg_before)
            expect_true(data == value, "timeout_register", $sformatf("TIMEOUT reads %h after a write of %h", data, value));
        end
        2: begin
          csr_access(0, REG_CONTROL, 0, data, acked);
          if (acked)
            expect_true(data == 1, "control_register", $sformatf("CONTROL reads %h", data));
        end
        default: begin
          csr_access(0, 16'h0100 + 16'($urandom_range(7, 0) * 32 + $urandom_range(4, 0) * 4), 0, data, acked);
        end
      endcase
      wait_reg($urandom_range(3, 0));
    end
    csr_background_running = 0;
  endtask

  task automatic csr_config_loop();
    csr_background_running = 1;
    while (csr_background) begin
      wait_core($urandom_range(300, 100));
      if (!csr_background)
        break;
      if ($urandom_range(9, 0) < 3)
        set_combine($urandom_range(9, 0) < 6);
      else if ($urandom_range(9, 0) < 8)
        set_timeout($urandom_range(48, 1));
      else
        set_timeout($urandom_range(255, 0));
    end
    csr_background_running = 0;
  endtask

  task automatic background_on(bit configuration);
    csr_background = 1;
    fork
      if (configuration)
        csr_config_loop();
      else
        csr_background_loop();
    join_none
    wait (csr_background_running);
  endtask

  task automatic background_off();
    csr_background = 0;
    wait (!csr_background_running);
  endtask

  // sustained workload

  task automatic run_workload();
    int unsigned first;
    int unsigned last;
    int window;
    window = 5000;
    for (int i = 0; i < 16; i++)
      hot_addresses.push_back(random_address(i % 8, (i / 8) * 16 + $urandom_range(15, 0)));
    hot_permille = 500;
    generator_on = 1;
    wait_core(400);
    first = total_accepted;
    wait_core(window);
    last = total_accepted;
    $display("FIGURE throughput_permille %0d", (last - first) * 1000 / window);
    traffic_off();
    wait_drained(5000.0, "workload");
    check_all_counters();
    wait_idle(2000.0, "workload");
    $display("FIGURE cycles %0d", core_cycle);
    require("requests accepted", total_accepted, window);
    require("response values checked", total_values, window);
    require("updates matched to their requests", checks["update_group"], 300);
    require("entries of more than one request", group_sizes[2] + group_sizes[3] + group_sizes[4], 50);
    require("counter checks", checks["counter_requests"], 8);
  endtask

  // back-to-back requests to one address

  task automatic merge_burst(int slice, int opcode, string label);
    longint unsigned address;
    int unsigned start_count[5];
    int unsigned end_count[5];
    int unsigned stalls;
    int first_update;
    realtime times[$];
    int full;
    address = random_address(slice, $urandom_range(31, 0));
    read_counters(slice, start_count);
    @(posedge core_clk);
    stalls = stall_cycles;
    first_update = update_next;
    for (int i = 0; i < 16; i++)
      void'(queue_request(address, opcode));
    wait_offered();
    expect_true(stall_cycles == stalls, "merge_ready",
                $sformatf("%s: req_ready low for %0d cycles in a burst of 16", label, stall_cycles - stalls));
    wait_drained(3000.0, label);
    full = 0;
    for (int u = first_update; u < update_next; u++)
      if (updates[u].address == address) begin
        times.push_back(updates[u].sent_time);
        if (updates[u].size == 4)
          full++;
      end
    expect_true(times.size() == 4 && full == 4, "merge_groups",
                $sformatf("%s: %0d updates, %0d of them full, for 16 back-to-back requests", label, times.size(), full));
    if (times.size() == 4)
      expect_true(times[3] - times[0] <= 12 * core_period + 2.0, "merge_rate",
                  $sformatf("%s: the four full entries closed over %0.3f ns, one merge per cycle gives %0.3f",
                            label, times[3] - times[0], 12 * core_period));
    read_counters(slice, end_count);
    expect_true(end_count[C_REQUESTS] - start_count[C_REQUESTS] == 16 && end_count[C_OPENS] - start_count[C_OPENS] == 4 &&
                end_count[C_MERGES] - start_count[C_MERGES] == 12 && end_count[C_UPDATES] - start_count[C_UPDATES] == 4 &&
                end_count[C_TIMEOUTS] == start_count[C_TIMEOUTS], "merge_counters",
                $sformatf("%s: counter steps %0d %0d %0d %0d %0d, 16 4 12 4 0 expected", label,
                          end_count[0] - start_count[0], end_count[1] - start_count[1], end_count[2] - start_count[2], end_count[3] - start_count[3],
                          end_count[4] - start_count[4]));
  endtask

  task automatic run_merge();
    merge_burst(0, OP_ADD, "fetch-add burst on slice 0");
    merge_burst(3, OP_OR, "OR burst on slice 3");
    merge_burst(5, OP_AND, "AND burst on slice 5");
    merge_burst(6, OP_MIN, "min burst on slice 6");
    rsp_stall_permille = 500;
    merge_burst(1, OP_ADD, "fetch-add burst on slice 1 with response stalls");
    rsp_stall_permille = 0;
    wait_idle(2000.0, "merge");
    check_all_counters();
    require("bursts with req_ready high", checks["merge_ready"], 5);
    require("bursts merged at one per cycle", checks["merge_rate"], 5);
    require("response values checked", total_values, 80);
  endtask

  // one phase per design-review finding

  task automatic review_timeouts();
    longint unsigned address;
    int victim;
    int unsigned start_count[5];
    int unsigned end_count[5];
    int partial;
    for (int t = 1; t <= 3; t++) begin
      set_timeout(t);
      read_counters(t, start_count);
      for (int b = 0; b < 3; b++) begin
        address = random_address(t, $urandom_range(31, 0));
        for (int i = 0; i < 16; i++) begin
          void'(queue_request(address, b == 1 ? OP_OR : OP_ADD));
          if ($urandom_range(1, 0))
            queue_gap($urandom_range(3, 1));
        end
        wait_offered();
        wait_core($urandom_range(6, 0));
      end
      wait_drained(3000.0, $sformatf("timeout %0d", t));
      read_counters(t, end_count);
      expect_true(end_count[C_TIMEOUTS] != start_count[C_TIMEOUTS], "timeout_closes",
                  $sformatf("no entry of slice %0d closed by its timeout of %0d", t, t));
    end
    partial = group_sizes[2] + group_sizes[3];
    require("entries cut short by a timeout of 1..3", partial, 1);

    // victim close with a merge in flight
    set_timeout(255);
    address = random_address(4, $urandom_range(31, 0));
    for (int i = 0; i < 4; i++) begin
      void'(queue_request(address ^ (64'h0101 * i), OP_ADD));
      wait_offered();
      wait_core(3);
    end
    wait_core(20);
    victim = queue_request(address, OP_ADD);
    void'(queue_request(address ^ 64'h0404, OP_ADD));
    void'(queue_request(address, OP_ADD));
    void'(queue_request(address ^ 64'h0101, OP_ADD));
    void'(queue_request(address ^ 64'h0202, OP_ADD));
    wait_offered();
    wait_grouped(victim, 1000.0, "victim_close");
    expect_true(update_time(victim) - requests[victim].accept_time < 100 * core_period, "victim_close",
                $sformatf("the oldest open way was not closed for a fifth address (update %0.3f ns after the merge)",
                          update_time(victim) - requests[victim].accept_time));
    set_timeout(32);
    wait_drained(3000.0, "victim close");
  endtask

  // an entry's age expires between TIMEOUT and TIMEOUT + 2 steps
  function automatic int age_step(int timeout);
    if (timeout <= 15)
      return 1;
    if (timeout <= 27)
      return 2;
    if (timeout <= 55)
      return 4;
    if (timeout <= 111)
      return 8;
    if (timeout <= 223)
      return 16;
    return 32;
  endfunction

  task automatic review_idle_slice();
    int id;
    int unsigned start_count[5];
    int unsigned end_count[5];
    realtime latency;
    realtime direct;
    int timeouts[4];
    direct = 1.0e9;
    set_combine(0);
    for (int i = 0; i < 3; i++) begin
      id = queue_request(random_address($urandom_range(7, 0), $urandom_range(31, 0)), OP_ADD);
      wait_grouped(id, 500.0, "lone_update");
      if (update_time(id) - requests[id].accept_time < direct)
        direct = update_time(id) - requests[id].accept_time;
      wait_core(5);
    end
    set_combine(1);
    timeouts = '{4, 16, 40, 100};
    foreach (timeouts[t]) begin
      set_timeout(timeouts[t]);
      for (int i = 0; i < 4; i++) begin
        wait_core($urandom_range(40, 0));
        id = queue_request(random_address($urandom_range(7, 0), $urandom_range(31, 0)), OP_ADD);
        wait_grouped(id, 1000.0, "lone_update");
        latency = update_time(id) - requests[id].accept_time;
        expect_true(latency >= timeouts[t] * core_period + direct - 2 * core_period - 1.0, "timeout_not_early",
                    $sformatf("a lone entry sent its update %0.3f ns after acceptance with TIMEOUT %0d, %0.3f ns without combining",
                              latency, timeouts[t], direct));
        expect_true(latency <= (timeouts[t] + 2 * age_step(timeouts[t]) + 8) * core_period + direct + 2.0, "timeout_not_late",
                    $sformatf("a lone entry sent its update %0.3f ns after acceptance with TIMEOUT %0d (age step %0d), %0.3f ns without combining",
                              latency, timeouts[t], age_step(timeouts[t]), direct));
      end
    end

    // a timeout close takes the next lookup slot, so requests for other words
    // of the slice in every cycle cannot keep the first entry open
    foreach (timeouts[t]) begin
      if (timeouts[t] > 16)
        continue;
      set_timeout(timeouts[t]);
      wait_drained(2000.0, "before a stream");
      id = queue_request(random_address(3, 0), OP_ADD);
      for (int i = 0; i < 30; i++)
        void'(queue_request(random_address(3, 1 + i % 31), OP_ADD));
      wait_grouped(id, 1000.0, "lone_update");
      latency = update_time(id) - requests[id].accept_time;
      expect_true(latency <= (timeouts[t] + 2 * age_step(timeouts[t]) + 8) * core_period + direct + 2.0, "timeout_not_late",
                  $sformatf("an entry followed by requests every cycle sent its update %0.3f ns after acceptance with TIMEOUT %0d",
                            latency, timeouts[t]));
      wait_drained(3000.0, "stream");
    end
    set_timeout(32);
    wait_idle(2000.0, "before the idle slice");
    read_counters(2, start_count);
    wait_core(50);
    id = queue_request(random_address(2, $urandom_range(31, 0)), OP_ADD);
    wait_answered(id, 1000.0, "idle_slice_answer");
    latency = update_time(id) - requests[id].accept_time;
    expect_true(latency >= 32 * core_period + direct - 2 * core_period - 1.0, "timeout_not_early",
                $sformatf("a lone entry sent its update %0.3f ns after acceptance with TIMEOUT 32", latency));
    read_counters(2, end_count);
    expect_true(end_count[C_TIMEOUTS] - start_count[C_TIMEOUTS] == 1 && end_count[C_OPENS] - start_count[C_OPENS] == 1,
                "idle_slice_counters", $sformatf("lone request: %0d opens, %0d timeouts",
                                                 end_count[C_OPENS] - start_count[C_OPENS], end_count[C_TIMEOUTS] - start_count[C_TIMEOUTS]));
    wait_idle(1000.0, "after the idle slice");
  endtask

  task automatic review_all_slices();
    int unsigned first[8];
    for (int k = 0; k < 8; k++)
      first[k] = fabric_updates[k];
    for (int a = 0; a < 256; a++)
      void'(queue_request(a, pick_opcode(4'hf)));
    for (int k = 0; k < 8; k++)
      for (int s = 0; s < 32; s++)
        void'(queue_request(random_address(k, s), pick_opcode(4'hf)));
    wait_drained(5000.0, "all slices");
    for (int k = 0; k < 8; k++)
      expect_true(fabric_updates[k] - first[k] >= 32, "all_slices_updates",
                  $sformatf("channel %0d carried %0d updates for 64 requests", k, fabric_updates[k] - first[k]));
  endtask

  task automatic review_latency();
    int id;
    realtime idle_best;
    realtime busy_best;
    realtime latency;
    idle_best = 1.0e9;
    busy_best = 1.0e9;
    set_combine(0);
    for (int i = 0; i < 4; i++) begin
      wait_idle(2000.0, "gated slice");
      wait_core(30 + i);
      id = queue_request(random_address(i * 2, $urandom_range(31, 0)), OP_ADD);
      wait_grouped(id, 500.0, "latency_update");
      latency = update_time(id) - requests[id].accept_time;
      if (latency < idle_best)
        idle_best = latency;
    end
    wait_drained(1000.0, "gated slice");
    for (int i = 0; i < 4; i++) begin
      void'(queue_request(random_address(i * 2 + 1, $urandom_range(31, 0)), OP_ADD));
      wait_offered();
      wait_core(2);
      id = queue_request(random_address(i * 2 + 1, $urandom_range(31, 0)), OP_ADD);
      wait_grouped(id, 500.0, "latency_update");
      latency = update_time(id) - requests[id].accept_time;
      if (latency < busy_best)
        busy_best = latency;
      wait_core(10);
    end
    $display("  acceptance to update: %0.3f ns from a gated slice, %0.3f ns from a running one", idle_best, busy_best);
    expect_true(idle_best <= busy_best + 2.5, "gated_latency",
                $sformatf("a gated slice takes %0.3f ns to its update, a running one %0.3f ns", idle_best, busy_best));
    set_combine(1);
    wait_drained(2000.0, "latency");
  endtask

  // The first memory response for the set of a request that arrived with all
  // four ways busy. No way frees before it, so the request's entry cannot
  // open earlier. Responses up to 20 ns before the arrival are taken too, for
  // a way that freed just as the request arrived.
  function automatic realtime first_freed(int id);
    realtime earliest;
    earliest = 1.0e9;
    for (int u = update_next - 1; u >= 0; u--) begin
      if (updates[u].sent_time < requests[id].accept_time - 2000.0)
        break;
      if (updates[u].channel == requests[id].slice && set_of(updates[u].address) == set_of(requests[id].address) &&
          updates[u].done_time > 0 && updates[u].done_time >= requests[id].accept_time - 20.0 &&
          updates[u].done_time < earliest)
        earliest = updates[u].done_time;
    end
    return earliest;
  endfunction

  // A request to another word of the same set that arrives after the fifth
  // word may find no FREE way and close the fifth word's entry as victim,
  // which the interface allows before TIMEOUT.
  function automatic bit set_rival(int id, realtime close_time);
    for (int r = request_next - 1; r >= 0; r--) begin
      if (!requests.exists(r) || !requests[r].accepted)
        continue;
      if (requests[r].accept_time <= requests[id].accept_time)
        break;
      if (requests[r].accept_time < close_time && requests[r].slice == requests[id].slice &&
          requests[r].address != requests[id].address &&
          set_of(requests[r].address) == set_of(requests[id].address))
        return 1;
    end
    return 0;
  endfunction

  // The fifth address of a full set waits for a way, and only its own
  // slice's traffic waits with it. One such wait leaves a backlog that the
  // top cannot work off at one request per cycle, so one is injected.
  task automatic review_one_set();
    int timeout_judged;
    int victim_allowed;
    longint unsigned address;
    int ids[5];
    int unsigned first;
    int unsigned last;
    realtime freed;
    timeout_judged = 0;
    victim_allowed = 0;
    address = random_address(5, $urandom_range(31, 0));
    generator_on = 1;
    wait_core(200);
    for (int i = 0; i < 5; i++)
      ids[i] = queue_request(address ^ (64'h0101 * i), OP_ADD);
    first = total_accepted;
    wait_core(1000);
    last = total_accepted;
    traffic_off();
    $display("  %0d requests accepted in the 1000 cycles after the five words", last - first);
    expect_true(last - first >= 990, "one_set_throughput",
                $sformatf("%0d requests accepted in 1000 cycles while one set waited for a way", last - first));
    wait_grouped(ids[4], 1000.0, "one_set_update");
    wait_grouped(ids[0], 1000.0, "one_set_update");
    freed = first_freed(ids[4]);
    $display("  the first way of the set was answered %0.3f ns after the fifth address arrived, which sent its update %0.3f ns later",
             freed - requests[ids[4]].accept_time, update_time(ids[4]) - freed);
    expect_true(freed > 0 && update_time(ids[4]) > freed, "one_set_wait",
                "the fifth address of a full set took a way before any way was answered");
    if (set_rival(ids[4], update_time(ids[4]))) begin
      victim_allowed++;
    end else begin
      timeout_judged++;
      expect_true(update_time(ids[4]) >= freed + 32 * core_period, "timeout_not_early",
                  $sformatf("the fifth address opened its entry after %0.3f ns and closed it %0.3f ns later, TIMEOUT 32",
                            freed, update_time(ids[4]) - freed));
    end
    wait_drained(5000.0, "one set");

    // the same wait on every slice, with traffic for that slice alone
    for (int k = 0; k < 8; k++) begin
      address = random_address(k, $urandom_range(31, 0));
      generator_slices = 1 << k;
      generator_rate = 100;
      generator_on = 1;
      wait_core($urandom_range(80, 40));
      for (int i = 0; i < 5; i++)
        ids[i] = queue_request(address ^ (64'h0101 * i), OP_ADD);
      wait_grouped(ids[4], 3000.0, "one_set_update");
      freed = first_freed(ids[4]);
      if (set_rival(ids[4], update_time(ids[4]))) begin
        victim_allowed++;
      end else begin
        timeout_judged++;
        expect_true(update_time(ids[4]) >= freed + 32 * core_period, "timeout_not_early",
                    $sformatf("the fifth word of a full set of slice %0d opened its entry after %0.3f ns and closed it %0.3f ns later, TIMEOUT 32",
                              k, freed, update_time(ids[4]) - freed));
      end
      traffic_off();
    end
    wait_drained(5000.0, "one set");
    $display("  fifth words judged against TIMEOUT %0d, left out for a later word of their set %0d", timeout_judged, victim_allowed);
    expect_true(timeout_judged >= 3, "timeout_not_early_judged",
                $sformatf("only %0d of 9 fifth words could be judged against TIMEOUT", timeout_judged));
  endtask

  task automatic review_reset_gated();
    int unsigned values[5];
    for (int r = 0; r < 3; r++) begin
      int slice;
      slice = 1 + 2 * r;
      set_timeout(1);
      for (int i = 0; i < 5; i++)
        void'(queue_request(random_address(slice, i * 6), OP_ADD));
      wait_idle(2000.0, "before the reset of a gated slice");
      wait_core($urandom_range(20, 0));
      #($urandom_range(900, 0) / 1000.0);
      pulse_minimum(r == 0, r == 1, r == 2);
      wait_channels_up(500.0);
      if (r == 0) begin
        csr_expect(REG_TIMEOUT, 32'h20, "reset_clears_registers");
        read_counters(slice, values);
        expect_true(values[C_REQUESTS] == 0 && values[C_UPDATES] == 0, "reset_clears_counters",
                    $sformatf("slice %0d counters %0d %0d after the core reset", slice, values[C_REQUESTS], values[C_UPDATES]));
        set_timeout(1);
      end
      for (int i = 0; i < 8; i++)
        void'(queue_request(random_address(slice, i * 4 + 1), pick_opcode(4'h7)));
      wait_drained(2000.0, "after the reset of a gated slice");
    end
    set_timeout(32);
  endtask

  task automatic review_hot_reset();
    longint unsigned hot;
    int unsigned errors;
    hot = random_address(6, $urandom_range(31, 0));
    hot_addresses.push_back(hot);
    hot_permille = 150;
    generator_opcodes = 4'h7;
    generator_on = 1;
    errors = total_errors;
    wait_core(300);
    #($urandom_range(900, 0) / 1000.0);
    pulse_minimum(0, 1, 0);
    wait_core(400);
    traffic_off();
    wait_drained(5000.0, "hot address and memory reset");
    require("error responses from the memory reset", total_errors - errors, 1);
  endtask

  // sets taken in this run, so that no set with leftover open entries is used twice
  bit set_taken[8][32];

  function automatic int fresh_set(int slice);
    int set;
    int free_sets[$];
    for (int s = 0; s < 32; s++)
      if (!set_taken[slice][s])
        free_sets.push_back(s);
    if (free_sets.size() == 0) begin
      fail("bench", $sformatf("no untouched set left in slice %0d", slice));
      return 0;
    end
    set = free_sets[$urandom_range(free_sets.size() - 1, 0)];
    set_taken[slice][set] = 1;
    return set;
  endfunction

  function automatic void clear_sets();
    foreach (set_taken[k, s])
      set_taken[k][s] = 0;
  endfunction

  function automatic void take_set(int slice, int set);
    if (set_taken[slice][set])
      fail("bench", $sformatf("set %0d of slice %0d used twice", set, slice));
    set_taken[slice][set] = 1;
  endfunction

  // four words of one set, each opening its own way, in way order
  task automatic open_set(longint unsigned base, output int opens[4]);
    for (int w = 0; w < 4; w++) begin
      opens[w] = queue_request(base ^ (64'h0101 * w), OP_ADD);
      queue_gap(2);
    end
  endtask

  task automatic wait_memory_answer(int id, realtime limit, string check);
    realtime start;
    start = $realtime;
    wait_grouped(id, limit, check);
    if (requests[id].state != RQ_GROUPED)
      return;
    while (updates[requests[id].update].state == UP_SENT) begin
      @(posedge core_clk);
      if ($realtime - start > limit) begin
        fail(check, $sformatf("update of word %h unanswered by the fabric after %0.0f ns", requests[id].address, limit));
        return;
      end
    end
  endtask

  function automatic realtime answer_time(int id);
    if (requests[id].state != RQ_GROUPED || updates[requests[id].update].state == UP_SENT)
      return 1.0e9;
    return updates[requests[id].update].done_time;
  endfunction

  // one set waiting for a way

  // Acceptance of the last request of a full group of four to its update, on
  // an idle slice, the smallest of three tries for each slice.
  realtime group_base[8];

  task automatic calibrate_groups();
    int ids[4];
    longint unsigned word;
    realtime latency;
    for (int k = 0; k < 8; k++)
      group_base[k] = 1.0e9;
    for (int round = 0; round < 3; round++)
      for (int k = 0; k < 8; k++) begin
        word = random_address(k, $urandom_range(31, 0));
        for (int n = 0; n < 4; n++)
          ids[n] = queue_request(word, OP_ADD);
        wait_grouped(ids[3], 500.0, "group_calibration");
        latency = update_time(ids[3]) - requests[ids[3]].accept_time;
        if (requests[ids[3]].state == RQ_GROUPED && latency < group_base[k])
          group_base[k] = latency;
        wait_core(20);
      end
    for (int k = 0; k < 8; k++)
      $display("  slice %0d: last request of a full group to its update %0.3f ns", k, group_base[k]);
    wait_drained(2000.0, "group calibration");
  endtask

  // A fifth word of a set with four open entries closes the oldest and
  // waits. Six full groups of four requests to other sets of the slice
  // follow it back to back, with three more requests to the fifth word among
  // them. Every group must reach its update as fast as on an idle slice, and
  // well before the waiting word has its way, and the requests to the
  // waiting word must not close a second way of its set.
  task automatic blocked_phase(int slice);
    int set;
    longint unsigned base;
    longint unsigned waiting_word;
    longint unsigned word;
    int opens[4];
    int waiter;
    int followers[3];
    int groups[6][4];
    int group_sets[6];
    realtime freed;
    realtime latency;
    realtime worst;
    set = fresh_set(slice);
    base = random_address(slice, set);
    waiting_word = base ^ 64'h0404;
    for (int g = 0; g < 6; g++)
      group_sets[g] = fresh_set(slice);
    open_set(base, opens);
    wait_offered();
    wait_core(10);

    waiter = queue_request(waiting_word, OP_ADD);
    for (int g = 0; g < 6; g++) begin
      word = random_address(slice, group_sets[g]);
      for (int n = 0; n < 4; n++)
        groups[g][n] = queue_request(word, g % 4);
      if (g == 1)
        followers[0] = queue_request(waiting_word, OP_ADD);
    end
    followers[1] = queue_request(waiting_word, OP_ADD);
    followers[2] = queue_request(waiting_word, OP_ADD);
    wait_offered();

    wait_memory_answer(opens[0], 1000.0, "blocked_victim");
    freed = answer_time(opens[0]);
    worst = 0;
    for (int g = 0; g < 6; g++) begin
      wait_grouped(groups[g][3], 1000.0, "blocked_group_update");
      if (requests[groups[g][3]].state != RQ_GROUPED)
        continue;
      latency = update_time(groups[g][3]) - requests[groups[g][3]].accept_time;
      if (latency > worst)
        worst = latency;
      expect_true(latency <= group_base[slice] + 2 * core_period + 1.0, "blocked_group_rate",
                  $sformatf("slice %0d set %0d: group %0d of another set sent its update %0.3f ns after its last request, %0.3f ns on an idle slice",
                            slice, set, g, latency, group_base[slice]));
      expect_true(update_time(groups[g][3]) < freed, "blocked_group_ahead",
                  $sformatf("slice %0d set %0d: group %0d of set %0d sent its update %0.3f ns after the waiting word's way was answered",
                            slice, set, g, group_sets[g], update_time(groups[g][3]) - freed));
    end

    wait_grouped(waiter, 2000.0, "blocked_waiter_update");
    if (requests[waiter].state == RQ_GROUPED) begin
      $display("  slice %0d set %0d: groups of other sets at most %0.3f ns from last request to update (idle %0.3f), waiting word sent its update %0.3f ns after its way was answered",
               slice, set, worst, group_base[slice], update_time(waiter) - freed);
      expect_true(update_time(waiter) > freed && update_time(waiter) <= freed + 30 * core_period, "blocked_waiter_wake",
                  $sformatf("slice %0d set %0d: the waiting word sent its update %0.3f ns after its set's way was answered",
                            slice, set, update_time(waiter) - freed));
      for (int w = 1; w < 4; w++)
        expect_true(requests[opens[w]].state != RQ_GROUPED || update_time(opens[w]) > update_time(waiter), "blocked_one_victim",
                    $sformatf("slice %0d set %0d: way of word %h closed before the waiting word had its way",
                              slice, set, requests[opens[w]].address));
    end
  endtask

  task automatic review_blocked_set();
    clear_sets();
    set_timeout(255);
    calibrate_groups();
    for (int k = 0; k < 8; k++)
      blocked_phase((k + 3) % 8);
    set_timeout(32);
    wait_drained(4000.0, "blocked set");
    require("groups measured behind a waiting word", checks["blocked_group_rate"], 48);
    require("groups ahead of the waiting word's way", checks["blocked_group_ahead"], 48);
    require("waiting words woken by their way", checks["blocked_waiter_wake"], 8);
  endtask

  task automatic run_blocked_set();
    review_blocked_set();
    wait_idle(3000.0, "blocked set");
    check_all_counters();
    require("response values checked", total_values, 300);
  endtask

  // arrivals around a send-back and a success

  // A word with an open AND entry gets a fetch-add, which closes that entry
  // and is sent back, and a second fetch-add to the word follows it after
  // the gap. Both must join one entry in acceptance order.
  task automatic race_conflict(int slice, int gap, output int second);
    longint unsigned word;
    word = random_address(slice, fresh_set(slice));
    void'(queue_request(word, OP_AND));
    queue_gap(6);
    void'(queue_request(word, OP_ADD));
    queue_gap(gap);
    second = queue_request(word, OP_ADD);
  endtask

  // The same with a fifth word of a full set, which closes a victim and
  // waits for it.
  task automatic race_victim(int slice, int gap);
    longint unsigned base;
    int opens[4];
    base = random_address(slice, fresh_set(slice));
    open_set(base, opens);
    queue_gap(6);
    void'(queue_request(base ^ 64'h0404, OP_ADD));
    queue_gap(gap);
    void'(queue_request(base ^ 64'h0404, OP_ADD));
  endtask

  // A fifth word of a full set waits for its victim, and a second request to
  // it arrives the given number of cycles after the fabric answered the
  // victim, around the cycle in which the waiting word takes the freed way.
  task automatic race_success(int slice, int delay);
    longint unsigned base;
    int opens[4];
    base = random_address(slice, fresh_set(slice));
    open_set(base, opens);
    queue_gap(6);
    void'(queue_request(base ^ 64'h0404, OP_ADD));
    wait_offered();
    wait_memory_answer(opens[0], 1000.0, "race_victim_answer");
    wait_core(delay);
    void'(queue_request(base ^ 64'h0404, OP_ADD));
    wait_offered();
  endtask

  task automatic review_arrival_race();
    int second;
    int unsigned values;
    clear_sets();
    values = total_values;
    set_timeout(255);
    for (int gap = 0; gap < 8; gap++)
      for (int r = 0; r < 2; r++) begin
        race_conflict((gap + 3 * r) % 8, gap, second);
        wait_offered();
        wait_answered(second, 1000.0, "race_conflict_answer");
      end
    for (int gap = 0; gap < 8; gap++) begin
      race_victim(gap, gap);
      wait_offered();
      wait_core(12);
    end
    for (int k = 0; k < 8; k++)
      round_trip[k] = 16;
    for (int delay = 0; delay < 24; delay++)
      race_success(delay % 8, delay);
    set_timeout(32);
    wait_drained(4000.0, "arrival race");
    for (int k = 0; k < 8; k++)
      round_trip[k] = 64;
    require("race requests answered with a value", total_values - values, 16 * 3 + 8 * 6 + 24 * 6);
  endtask

  task automatic run_arrival_race();
    review_arrival_race();
    wait_idle(3000.0, "arrival race");
    check_all_counters();
  endtask

  // two sets of one slice waiting for victims

  // Sets of one slice each hold four open entries at TIMEOUT 255, and a
  // fifth word of each arrives. Each must close its own victim at once, so
  // its update leaves within one fabric round trip of the request, before
  // any way of the other set could have been answered.
  task automatic victims_phase(int slice, int first_set, int second_set, int gap);
    longint unsigned bases[2];
    int opens[2][4];
    int fifth[2];
    int sets[2];
    realtime bound;
    realtime latency;
    sets = '{first_set, second_set};
    for (int i = 0; i < 2; i++) begin
      take_set(slice, sets[i]);
      bases[i] = random_address(slice, sets[i]);
    end
    for (int w = 0; w < 4; w++)
      for (int i = 0; i < 2; i++) begin
        opens[i][w] = queue_request(bases[i] ^ (64'h0101 * w), OP_ADD);
        queue_gap(1);
      end
    wait_offered();
    wait_core(10);
    fifth[0] = queue_request(bases[0] ^ 64'h0404, OP_ADD);
    queue_gap(gap);
    fifth[1] = queue_request(bases[1] ^ 64'h0404, OP_ADD);
    wait_offered();
    bound = round_trip[slice] * 1.0;
    for (int i = 0; i < 2; i++) begin
      wait_grouped(opens[i][0], 1000.0, "victims_update");
      if (requests[opens[i][0]].state != RQ_GROUPED)
        continue;
      latency = update_time(opens[i][0]) - requests[fifth[i]].accept_time;
      $display("  slice %0d set %0d: victim update %0.3f ns after the fifth word", slice, sets[i], latency);
      expect_true(latency <= bound, "victims_in_round_trip",
                  $sformatf("slice %0d set %0d: victim update %0.3f ns after the fifth word, one round trip is %0.3f ns",
                            slice, sets[i], latency, bound));
    end
    for (int i = 0; i < 2; i++)
      wait_grouped(fifth[i], 2000.0, "victims_fifth_update");
  endtask

  // The same with the slice's update FIFO full, the fabric holding its
  // answers to the eight updates it has taken. Neither fifth word can close
  // its victim then. Once the fabric answers, room returns within a few
  // cycles, and both victims must leave within 64 ns, one round trip at the
  // usual setting, where waiting for an expiry would take 255 cycles.
  task automatic victims_room(int slice);
    longint unsigned bases[2];
    longint unsigned word;
    int opens[2][4];
    int fifth[2];
    int sets[2];
    int unsigned first;
    realtime start;
    realtime resumed;
    realtime latency;
    for (int i = 0; i < 2; i++) begin
      sets[i] = fresh_set(slice);
      bases[i] = random_address(slice, sets[i]);
    end
    for (int w = 0; w < 4; w++)
      for (int i = 0; i < 2; i++) begin
        opens[i][w] = queue_request(bases[i] ^ (64'h0101 * w), OP_ADD);
        queue_gap(1);
      end
    wait_offered();
    wait_core(10);

    // a short round trip, so that the victims do not wait for credits behind
    // the updates that the full FIFO sends once the fabric answers
    round_trip[slice] = 8;
    fabric_hold[slice] = 1;
    first = fabric_updates[slice];
    for (int g = 0; g < 16; g++) begin
      word = random_address(slice, fresh_set(slice));
      for (int n = 0; n < 4; n++)
        void'(queue_request(word, OP_OR));
    end
    wait_offered();
    start = $realtime;
    while (fabric_updates[slice] - first < 8 && $realtime - start < 1000.0)
      @(posedge core_clk);
    wait_core(30);
    fifth[0] = queue_request(bases[0] ^ 64'h0404, OP_ADD);
    fifth[1] = queue_request(bases[1] ^ 64'h0404, OP_ADD);
    wait_offered();
    wait_core(40);
    expect_true(fabric_updates[slice] - first == 8 && requests[opens[0][0]].state != RQ_GROUPED &&
                requests[opens[1][0]].state != RQ_GROUPED, "victims_room_held",
                $sformatf("slice %0d: %0d updates taken on eight credits with no answer", slice, fabric_updates[slice] - first));

    resumed = $realtime;
    fabric_hold[slice] = 0;
    for (int i = 0; i < 2; i++) begin
      wait_grouped(opens[i][0], 1000.0, "victims_update");
      if (requests[opens[i][0]].state != RQ_GROUPED)
        continue;
      latency = update_time(opens[i][0]) - resumed;
      $display("  slice %0d set %0d: victim update %0.3f ns after the fabric answered again", slice, sets[i], latency);
      expect_true(latency <= 64.0, "victims_after_room",
                  $sformatf("slice %0d set %0d: victim update %0.3f ns after the fabric answered again, 64.000 ns at most",
                            slice, sets[i], latency));
    end
    for (int i = 0; i < 2; i++)
      wait_grouped(fifth[i], 2000.0, "victims_fifth_update");
    round_trip[slice] = 64;
  endtask

  task automatic review_two_victims();
    int sets[2];
    clear_sets();
    set_timeout(255);
    victims_phase(0, 20, 9, 0);
    for (int k = 1; k < 8; k++) begin
      sets[0] = $urandom_range(31, 0);
      sets[1] = (sets[0] + $urandom_range(31, 1)) % 32;
      victims_phase(k, sets[0], sets[1], k % 3);
    end
    wait_core(20);
    victims_room(2);
    victims_room(5);
    set_timeout(32);
    wait_drained(4000.0, "two victims");
    require("victims within a round trip of their request", checks["victims_in_round_trip"], 16);
    require("victims within a round trip of room", checks["victims_after_room"], 4);
  endtask

  task automatic run_two_victims();
    review_two_victims();
    wait_idle(3000.0, "two victims");
    check_all_counters();
  endtask

  // a waiting word in each input slot

  // The fifth word of a second set waits for its way behind the given number
  // of requests, which are the fifth word of a first set and its followers,
  // all waiting for the first set's way in the lower slots. The second set's
  // victim goes on a 200-cycle round trip, so once the first set has its way
  // and its requests have left, the word holds its slot alone while four full
  // groups of other sets run back to back. The groups must flow as on an idle
  // slice, and the word must take its way once its victim is answered.
  task automatic slot_phase(int slice, int ahead);
    longint unsigned first_base;
    longint unsigned second_base;
    longint unsigned word;
    longint unsigned ahead_words[3];
    int first_opens[4];
    int second_opens[4];
    int waiter;
    int followers[3];
    int groups[4][4];
    realtime freed;
    realtime latency;
    realtime worst;
    first_base = random_address(slice, fresh_set(slice));
    second_base = random_address(slice, fresh_set(slice));
    ahead_words = '{first_base ^ 64'h0404, first_base ^ 64'h0101, first_base ^ 64'h0202};
    if (ahead > 0)
      open_set(first_base, first_opens);
    open_set(second_base, second_opens);
    wait_offered();
    wait_core(10);

    // three followers fill the fifth word's entry, three more the second
    // word's and the rest join the third word's, so that no request ahead
    // needs another way
    if (ahead > 0) begin
      void'(queue_request(ahead_words[0], OP_ADD));
      for (int n = 1; n < ahead; n++)
        void'(queue_request(ahead_words[(n - 1) / 3], OP_ADD));
      wait_offered();
      wait_grouped(first_opens[0], 1000.0, "slot_first_victim");
    end
    round_trip[slice] = 200;
    waiter = queue_request(second_base ^ 64'h0404, OP_ADD);
    wait_offered();
    wait_grouped(second_opens[0], 1000.0, "slot_second_victim");
    round_trip[slice] = 64;
    if (ahead > 0) begin
      wait_memory_answer(first_opens[0], 1000.0, "slot_first_victim");
      wait_core(40);
    end else begin
      wait_core(10);
    end

    for (int g = 0; g < 4; g++) begin
      word = random_address(slice, fresh_set(slice));
      for (int n = 0; n < 4; n++)
        groups[g][n] = queue_request(word, g);
    end
    for (int n = 0; n < 3; n++)
      followers[n] = queue_request(second_base ^ 64'h0404, OP_ADD);
    wait_offered();

    wait_memory_answer(second_opens[0], 2000.0, "slot_second_victim");
    freed = answer_time(second_opens[0]);
    worst = 0;
    for (int g = 0; g < 4; g++) begin
      wait_grouped(groups[g][3], 1000.0, "slot_group_update");
      if (requests[groups[g][3]].state != RQ_GROUPED)
        continue;
      latency = update_time(groups[g][3]) - requests[groups[g][3]].accept_time;
      if (latency > worst)
        worst = latency;
      expect_true(latency <= group_base[slice] + 2 * core_period + 1.0, "slot_group_rate",
                  $sformatf("slice %0d, word waiting behind %0d requests: group %0d sent its update %0.3f ns after its last request, %0.3f ns on an idle slice",
                            slice, ahead, g, latency, group_base[slice]));
      expect_true(update_time(groups[g][3]) < freed, "slot_group_ahead",
                  $sformatf("slice %0d, word waiting behind %0d requests: group %0d sent its update %0.3f ns after the word's way was answered",
                            slice, ahead, g, update_time(groups[g][3]) - freed));
    end

    wait_grouped(followers[2], 1000.0, "slot_waiter_update");
    if (requests[waiter].state == RQ_GROUPED) begin
      $display("  slice %0d, word waiting behind %0d requests: groups at most %0.3f ns from last request to update (idle %0.3f), word sent its update %0.3f ns after its way was answered",
               slice, ahead, worst, group_base[slice], update_time(waiter) - freed);
      expect_true(update_time(waiter) > freed && update_time(waiter) <= freed + 30 * core_period, "slot_waiter_wake",
                  $sformatf("slice %0d, word waiting behind %0d requests: its update left %0.3f ns after its way was answered",
                            slice, ahead, update_time(waiter) - freed));
    end
  endtask

  task automatic review_waiting_slots();
    clear_sets();
    set_timeout(255);
    calibrate_groups();
    for (int ahead = 0; ahead < 10; ahead++) begin
      slot_phase(0, ahead);
      set_timeout(8);
      wait_drained(4000.0, "waiting slots");
      clear_sets();
      set_timeout(255);
    end
    set_timeout(32);
    require("groups measured behind a word in each slot", checks["slot_group_rate"], 40);
    require("groups ahead of the word's way", checks["slot_group_ahead"], 40);
    require("words woken by their way in each slot", checks["slot_waiter_wake"], 10);
  endtask

  task automatic run_waiting_slots();
    review_waiting_slots();
    wait_idle(3000.0, "waiting slots");
    check_all_counters();
  endtask

  task automatic run_review();
    $display("finding 1: timeouts 1, 2, 3 and a victim close against merges");
    review_timeouts();
    $display("finding 2: one request to an idle slice");
    review_idle_slice();
    $display("finding 3: every slice and set, words 0 to 255");
    review_all_slices();
    $display("finding 4: latency from a gated slice");
    review_latency();
    $display("finding 5: five addresses of one set under spread traffic");
    review_one_set();
    $display("finding 6: back-to-back merges");
    merge_burst(7, OP_ADD, "burst on slice 7");
    $display("finding 7: each reset alone on an idle, gated slice");
    review_reset_gated();
    $display("finding 8: memory reset with a hot address in traffic");
    review_hot_reset();
    $display("finding 11: other sets behind a word waiting for its way");
    review_blocked_set();
    $display("finding 12: arrivals around a send-back and a success");
    review_arrival_race();
    $display("finding 13: two sets waiting for victims");
    review_two_victims();
    $display("finding 11: a word waiting in each input slot");
    review_waiting_slots();
    wait_idle(3000.0, "review");
    require("response values checked", total_values, 500);
    require("updates matched to their requests", checks["update_group"], 300);
  endtask

  // resets

  task automatic run_resets();
    int id;
    int ids[$];
    logic [31:0] data;
    bit acked;

    $display("each reset alone in mid-traffic");
    generator_opcodes = 4'h7;
    pick_hot(8, 8'hff);
    hot_permille = 300;
    generator_rate = 800;
    rsp_stall_permille = 200;
    background_on(0);
    generator_on = 1;
    for (int r = 0; r < 6; r++) begin
      wait_core($urandom_range(350, 250));
      #($urandom_range(1100, 0) / 1000.0);
      pulse_resets(r % 3 == 0, r % 3 == 1, r % 3 == 2, 20.0 + $urandom_range(30, 0), 20.0 + $urandom_range(30, 0),
                   40.0 + $urandom_range(30, 0));
    end
    wait_core(300);
    generator_on = 0;
    background_off();
    traffic_off();
    rsp_stall_permille = 0;
    wait_drained(5000.0, "resets in traffic");
    for (int k = 0; k < 8; k++) begin
      int unsigned values[5];
      read_counters(k, values);
      expect_true(values[C_REQUESTS] == slice_accepted[k] && values[C_REQUESTS] == values[C_OPENS] + values[C_MERGES],
                  "counter_requests", $sformatf("slice %0d REQUESTS %0d OPENS %0d MERGES %0d, %0d accepted", k,
                                                values[C_REQUESTS], values[C_OPENS], values[C_MERGES], slice_accepted[k]));
    end
    wait_idle(3000.0, "resets in traffic");

    $display("an access in the first cycle after each reset");
    set_timeout(9);
    fork
      pulse_minimum(1, 0, 0);
      begin
        #5.0;
        for (int k = 0; k < 8; k++)
          ids.push_back(queue_request(random_address(k, $urandom_range(31, 0)), OP_ADD));
      end
    join
    csr_expect(REG_TIMEOUT, 32'h20, "reset_clears_registers");
    wait_offered();
    expect_true(requests[ids[0]].accept_time - core_release_time <= 10 * core_period, "first_cycle_request",
                $sformatf("a request held across the core reset was accepted %0.3f ns after its end",
                          requests[ids[0]].accept_time - core_release_time));
    wait_drained(3000.0, "after the core reset");

    mem_rst_n = 0;
    #20.0;
    mem_rst_n = 1;
    for (int k = 0; k < 8; k++)
      void'(queue_request(random_address(k, $urandom_range(31, 0)), OP_OR));
    csr_expect(REG_CONTROL, 1, "control_register");
    wait_drained(3000.0, "after the memory reset");

    reg_rst_n = 0;
    for (int k = 0; k < 8; k++)
      void'(queue_request(random_address(k, $urandom_range(31, 0)), OP_AND));
    #40.0;
    reg_rst_n = 1;
    csr_expect(REG_ID, ID_VALUE, "first_cycle_register");
    csr_expect(REG_TIMEOUT, 32'h20, "register_reset_keeps_file");
    wait_drained(3000.0, "after the register reset");

    $display("minimum-length resets, alone and together, from random states");
    background_on(0);
    for (int round = 0; round < 14; round++) begin
      int subset;
      subset = round % 7 + 1;
      pick_hot(4, 8'hff);
      hot_permille = $urandom_range(400, 0);
      generator_rate = $urandom_range(1000, 400);
      generator_opcodes = 4'h7;
      rsp_stall_permille = $urandom_range(300, 0);
      generator_on = 1;
      wait_core($urandom_range(300, 80));
      #($urandom_range(1100, 0) / 1000.0);
      pulse_minimum(subset[0], subset[1], subset[2]);
      wait_core($urandom_range(150, 60));
    end
    generator_on = 0;
    background_off();
    traffic_off();
    rsp_stall_permille = 0;
    wait_drained(5000.0, "minimum resets");
    wait_idle(3000.0, "resets");
    require("core resets", core_resets, 6);
    require("memory resets seen as channel downs", fabric_downs[0], 6);
    require("register accesses", csr_accesses, 40);
    require("requests lost in core resets", total_flushed, 1);
    require("error responses", total_errors, 1);
    require("response values checked", total_values, 500);
  endtask

  // reset pulses swept over the cycles of a clock-domain crossing

  task automatic sweep_register(int kind, int steps);
    logic [31:0] data;
    bit acked;
    for (int d = 0; d < steps; d++) begin
      fork
        csr_access(0, REG_ID, 0, data, acked);
        begin
          wait (csr_req);
          if (kind == 0)
            wait_reg(d);
          else
            wait_core(d);
          #0.2;
          pulse_minimum(kind != 0, 0, kind != 1);
        end
      join
      if (acked)
        expect_true(data == ID_VALUE, "sweep_register_read", $sformatf("ID read across a reset gave %h", data));
      csr_expect(REG_ID, ID_VALUE, "sweep_register_next");
    end
  endtask

  task automatic sweep_channel(int kind, bit response_side, realtime offset);
    int ids[8];
    realtime base;
    for (int k = 0; k < 8; k++)
      ids[k] = queue_request(random_address(k, $urandom_range(31, 0)), OP_ADD);
    if (!response_side) begin
      while (!requests[ids[0]].accepted)
        @(posedge core_clk);
      base = requests[ids[0]].accept_time;
    end else begin
      for (int k = 0; k < 8; k++)
        wait_grouped(ids[k], 500.0, "sweep_update");
      base = update_time(ids[0]) + (round_trip[0] - 1) * 1.0;
    end
    if (base + offset > $realtime)
      #(base + offset - $realtime);
    pulse_minimum(kind != 1, kind != 0, 0);
    wait_channels_up(500.0);
    for (int k = 0; k < 8; k++)
      void'(queue_request(random_address(k, $urandom_range(31, 0)), OP_OR));
    wait_drained(3000.0, "channel sweep");
  endtask

  task automatic run_sweep();
    logic [31:0] data;
    $display("register crossing: register, core and both resets at each cycle of an access");
    sweep_register(0, 10);
    sweep_register(1, 40);
    sweep_register(2, 10);
    $display("update crossing: memory, core and both resets at each cycle after acceptance");
    set_combine(0);
    for (int kind = 0; kind < 3; kind++)
      for (int base = 7; base < 31; base += 8) begin
        sweep_channel(kind, 0, base * core_period + 0.3);
        if (kind != 0)
          set_combine(0);
      end
    $display("response crossing: the same resets around each memory response");
    for (int k = 0; k < 8; k++)
      round_trip[k] = 40 + k;
    for (int kind = 0; kind < 3; kind++)
      for (int base = -4; base < 24; base += 7) begin
        sweep_channel(kind, 1, base + 0.3);
        if (kind != 0)
          set_combine(0);
      end
    for (int k = 0; k < 8; k++)
      round_trip[k] = 64;
    set_combine(1);
    wait_idle(3000.0, "sweep");
    require("register accesses", csr_accesses, 100);
    require("updates discarded by the fabric", fabric_discards[0] + fabric_discards[1] + fabric_discards[2] +
            fabric_discards[3] + fabric_discards[4] + fabric_discards[5] + fabric_discards[6] + fabric_discards[7], 1);
    require("error responses", total_errors, 8);
    require("response values checked", total_values, 50);
  endtask

  // memory channel cases

  task automatic run_channel();
    int id;
    longint unsigned address;
    longint unsigned accepted_cycle;
    int unsigned updates_before;
    int unsigned late;
    int unsigned errors;

    generator_opcodes = 4'h7;
    generator_rate = 500;
    pick_hot(4, 8'hff);
    hot_permille = 200;

    $display("fabric end up 20 cycles after the block's end, then the other way round");
    generator_on = 1;
    wait_core(100);
    @(posedge mem_clk[0]);
    #0.1;
    for (int k = 0; k < 8; k++)
      fabric_up[k] = 0;
    mem_rst_n = 0;
    #20.0;
    mem_rst_n = 1;
    wait_mem(0, 20);
    for (int k = 0; k < 8; k++)
      fabric_up[k] = 1;
    wait_channels_up(500.0);
    wait_core(100);
    for (int k = 0; k < 8; k++)
      fabric_up[k] = 0;
    mem_rst_n = 0;
    #20.0;
    for (int k = 0; k < 8; k++)
      fabric_up[k] = 1;
    wait_mem(0, 20);
    #0.1;
    mem_rst_n = 1;
    wait_channels_up(500.0);
    wait_core(100);
    traffic_off();
    wait_drained(3000.0, "late ends");

    $display("memory reset alone with the fabric running and the slices idle");
    wait_idle(3000.0, "before the memory reset");
    #0.3;
    pulse_minimum(0, 1, 0);
    wait_channels_up(500.0);
    for (int k = 0; k < 8; k++)
      for (int i = 0; i < 2; i++)
        void'(queue_request(random_address(k, $urandom_range(31, 0)), OP_ADD));
    wait_drained(3000.0, "after the memory reset");

    $display("old response around a memory reset, 200-cycle round trip, entry reused");
    set_timeout(1);
    late = fabric_late_responses[3];
    for (int d = 9; d >= 3; d--) begin
      address = random_address(3, $urandom_range(31, 0));
      round_trip[3] = 200;
      response_lag[3] = 4;
      updates_before = fabric_updates[3];
      id = queue_request(address, OP_ADD);
      while (fabric_updates[3] == updates_before)
        @(posedge mem_clk[3]);
      accepted_cycle = fabric_cycle[3];
      round_trip[3] = 64;
      while (fabric_cycle[3] < accepted_cycle + 199 - d)
        @(posedge mem_clk[3]);
      #0.1;
      pulse_minimum(0, 1, 0);
      wait_channels_up(500.0);
      wait_answered(id, 1000.0, "old_response_answer");
      id = queue_request(address, OP_ADD);
      wait_answered(id, 1000.0, "reused_entry_answer");
      expect_true(!requests[id].answer_error, "reused_entry_answer", "the request that reused the entry got an error");
    end
    response_lag[3] = 0;
    set_timeout(32);
    require("responses sent after memK_req_up fell", fabric_late_responses[3] - late, 1);

    $display("fabric error responses");
    errors = total_errors;
    for (int k = 0; k < 8; k++)
      error_permille[k] = 150;
    generator_opcodes = 4'hf;
    generator_rate = 700;
    generator_on = 1;
    wait_core(600);
    traffic_off();
    wait_drained(3000.0, "error responses");
    for (int k = 0; k < 8; k++)
      error_permille[k] = 0;
    require("error responses from failed updates", total_errors - errors, 10);

    $display("fabric end pulsed low in traffic");
    generator_opcodes = 4'h7;
    generator_rate = 600;
    pick_hot(4, 8'hff);
    hot_permille = 200;
    for (int k = 0; k < 8; k++)
      response_lag[k] = $urandom_range(4, 0);
    generator_on = 1;
    for (int k = 0; k < 8; k++) begin
      wait_core($urandom_range(60, 20));
      @(posedge mem_clk[k]);
      #0.1;
      fabric_up[k] = 0;
      wait_mem(k, k % 3 == 0 ? 1 : k % 3 == 1 ? 3 : 10);
      #0.1;
      fabric_up[k] = 1;
    end
    wait_core(200);
    traffic_off();
    wait_channels_up(500.0);
    wait_drained(3000.0, "fabric end pulsed");
    for (int k = 0; k < 8; k++)
      response_lag[k] = 0;
    wait_idle(3000.0, "channel");
    require("channel downs seen", fabric_downs[0] + fabric_downs[3] + fabric_downs[7], 9);
    require("updates discarded by the fabric", fabric_discards[0] + fabric_discards[1] + fabric_discards[2] +
            fabric_discards[3] + fabric_discards[4] + fabric_discards[5] + fabric_discards[6] + fabric_discards[7], 1);
    require("response values checked", total_values, 300);
  endtask

  // a queued slice against a stream for the other slices

  task automatic starve_phase(bit stream, output realtime delays[8]);
    int set;
    int queued[8];
    int blockers[4];
    int unsigned first;
    int unsigned last;
    longint unsigned begin_cycle;
    realtime release_time;
    set = $urandom_range(31, 0);
    round_trip[0] = 400;
    for (int i = 0; i < 4; i++)
      blockers[i] = queue_request(random_address(0, set), OP_ADD);
    for (int i = 0; i < 4; i++)
      wait_grouped(blockers[i], 500.0, "starve_blockers");
    round_trip[0] = 16;
    for (int i = 0; i < 4; i++)
      void'(queue_request(random_address(0, set), OP_ADD));
    void'(queue_request(random_address(0, (set + 1) % 32), OP_ADD));
    void'(queue_request(random_address(0, (set + 2) % 32), OP_ADD));
    for (int i = 0; i < 8; i++)
      queued[i] = queue_request(random_address(0, (set + 3 + i) % 32), OP_ADD);
    wait_offered();
    if (stream) begin
      generator_slices = 8'hfe;
      generator_opcodes = 4'h1;
      generator_on = 1;
    end
    first = total_accepted;
    begin_cycle = core_cycle;
    while (updates[requests[blockers[0]].update].state == UP_SENT)
      @(posedge core_clk);
    release_time = updates[requests[blockers[0]].update].done_time;
    for (int i = 0; i < 8; i++) begin
      wait_grouped(queued[i], 2000.0, "starve_issue");
      delays[i] = update_time(queued[i]) - release_time;
    end
    last = total_accepted;
    if (stream)
      expect_true((last - first) * 1000 >= 990 * (core_cycle - begin_cycle), "starve_stream",
                  $sformatf("the stream was accepted at %0d of %0d cycles", last - first, core_cycle - begin_cycle));
    traffic_off();
    wait_drained(3000.0, "starve");
    round_trip[0] = 64;
  endtask

  task automatic run_starve();
    realtime alone[8];
    realtime contended[8];
    set_combine(0);
    for (int k = 1; k < 8; k++)
      round_trip[k] = 16;
    wait_idle(2000.0, "starve");
    starve_phase(0, alone);
    wait_idle(2000.0, "starve");
    starve_phase(1, contended);
    for (int i = 0; i < 8; i++) begin
      $display("  queued request %0d: update %0.3f ns after the set freed, %0.3f ns under the stream", i, alone[i], contended[i]);
      expect_true(contended[i] <= ((i > 0 && contended[i - 1] > alone[i]) ? contended[i - 1] : alone[i]) + 16 * core_period + 2.0,
                  "starve_bound",
                  $sformatf("queued request %0d of slice 0 issued %0.3f ns later under the stream, after its predecessor at %0.3f",
                            i, contended[i] - alone[i], i > 0 ? contended[i - 1] : 0.0));
    end
    for (int k = 0; k < 8; k++)
      round_trip[k] = 64;
    set_combine(1);
    wait_idle(2000.0, "starve");
    require("queued requests within the bound", checks["starve_bound"], 8);
    require("response values checked", total_values, 100);
  endtask

  // register file

  task automatic run_csr();
    logic [31:0] data;
    int unsigned values[5];
    int unsigned start_count[5];
    int unsigned end_count[5];
    longint unsigned address;
    logic [15:0] unmapped[10];

    $display("reset values");
    csr_expect(REG_CONTROL, 1, "control_register");
    csr_expect(REG_TIMEOUT, 32'h20, "timeout_register");
    csr_expect(REG_BUSY, 0, "busy_register");
    for (int k = 0; k < 8; k++)
      for (int c = 0; c < 5; c++)
        csr_expect(16'h0100 + 16'(k * 32 + c * 4), 0, "counter_reset_value");

    $display("writes and read-only registers");
    csr_write_register(REG_CONTROL, 0);
    csr_expect(REG_CONTROL, 0, "control_register");
    csr_write_register(REG_CONTROL, 32'hffff_ffff);
    csr_expect(REG_CONTROL, 1, "control_register");
    csr_write_register(REG_CONTROL, 32'hffff_fffe);
    csr_expect(REG_CONTROL, 0, "control_register");
    csr_write_register(REG_CONTROL, 1);
    csr_expect(REG_CONTROL, 1, "control_register");
    csr_write_register(REG_TIMEOUT, 0);
    csr_expect(REG_TIMEOUT, 1, "timeout_register");
    csr_write_register(REG_TIMEOUT, 32'h1ff);
    csr_expect(REG_TIMEOUT, 32'hff, "timeout_register");
    csr_write_register(REG_TIMEOUT, 32'habcd_0005);
    csr_expect(REG_TIMEOUT, 5, "timeout_register");
    csr_write_register(REG_TIMEOUT, 32'h300);
    csr_expect(REG_TIMEOUT, 1, "timeout_register");
    csr_write_register(REG_TIMEOUT, 32'h20);
    csr_expect(REG_TIMEOUT, 32'h20, "timeout_register");
    csr_write_register(REG_ID, 0);
    csr_expect(REG_ID, ID_VALUE, "read_only_register");
    csr_write_register(REG_BUSY, 32'hff);
    csr_expect(REG_BUSY, 0, "read_only_register");
    csr_write_register(16'h0160, 32'h1234);
    csr_expect(16'h0160, 0, "read_only_register");
    unmapped = '{16'h0010, 16'h00fc, 16'h0114, 16'h011c, 16'h0200, 16'h8000, 16'hfffc, 16'h0005, 16'h0009, 16'h0102};
    foreach (unmapped[i]) begin
      csr_write_register(unmapped[i], 32'hdead_be00);
      csr_expect(unmapped[i], 0, "unmapped_register");
    end
    csr_expect(REG_CONTROL, 1, "unmapped_register");
    csr_expect(REG_TIMEOUT, 32'h20, "unmapped_register");

    $display("counters against known traffic");
    for (int k = 0; k < 8; k++) begin
      for (int b = 0; b < 1 + k % 2; b++) begin
        int opcode;
        address = random_address(k, b);
        opcode = pick_opcode(4'hf);
        for (int i = 0; i < 4; i++)
          void'(queue_request(address, opcode));
        wait_offered();
      end
      for (int s = 0; s <= k; s++)
        void'(queue_request(random_address(k, 4 + s * 3), pick_opcode(4'hf)));
    end
    wait_idle(3000.0, "counter traffic");
    for (int k = 0; k < 8; k++)
      check_counters(k, k + 1);

    $display("busy status");
    set_timeout(255);
    void'(queue_request(random_address(5, 7), OP_OR));
    wait_offered();
    wait_core(20);
    csr_expect(REG_BUSY, 32'h20, "busy_register");
    wait_idle(3000.0, "busy status");
    set_timeout(32);

    $display("combining disabled");
    set_combine(0);
    read_counters(2, start_count);
    address = random_address(2, 9);
    for (int i = 0; i < 6; i++)
      void'(queue_request(address, OP_ADD));
    wait_drained(2000.0, "combining disabled");
    read_counters(2, end_count);
    expect_true(end_count[C_REQUESTS] - start_count[C_REQUESTS] == 6 && end_count[C_OPENS] - start_count[C_OPENS] == 6 &&
                end_count[C_MERGES] == start_count[C_MERGES] && end_count[C_UPDATES] - start_count[C_UPDATES] == 6,
                "combine_disabled_counters", $sformatf("six requests with combining disabled: counter steps %0d %0d %0d %0d",
                                                       end_count[0] - start_count[0], end_count[1] - start_count[1], end_count[2] - start_count[2],
                                                       end_count[3] - start_count[3]));
    set_combine(1);

    $display("core reset clears the register file, register reset keeps it");
    csr_write_register(REG_CONTROL, 0);
    csr_write_register(REG_TIMEOUT, 9);
    #0.3;
    pulse_minimum(1, 0, 0);
    csr_expect(REG_CONTROL, 1, "reset_clears_registers");
    csr_expect(REG_TIMEOUT, 32'h20, "reset_clears_registers");
    for (int k = 0; k < 8; k++) begin
      read_counters(k, values);
      expect_true(values[0] == 0 && values[1] == 0 && values[2] == 0 && values[3] == 0 && values[4] == 0,
                  "reset_clears_counters", $sformatf("slice %0d counters not cleared by the core reset", k));
    end
    csr_write_register(REG_TIMEOUT, 17);
    #0.3;
    pulse_minimum(0, 0, 1);
    csr_expect(REG_TIMEOUT, 17, "register_reset_keeps_file");
    csr_expect(REG_CONTROL, 1, "register_reset_keeps_file");
    set_timeout(32);
    wait_channels_up(500.0);
    require("register accesses", csr_accesses, 150);
    require("counter checks", checks["counter_requests"], 8);
  endtask

  // random traffic, stalls, opcodes and settings

  task automatic run_random();
    longint unsigned address;
    rsp_stall_permille = $urandom_range(500, 0);
    generator_rate = $urandom_range(1000, 300);
    pick_hot($urandom_range(24, 2), 8'hff);
    hot_permille = $urandom_range(600, 0);
    if ($urandom_range(1, 0)) begin
      address = random_address($urandom_range(7, 0), $urandom_range(31, 0));
      for (int i = 0; i < 5; i++)
        special_addresses.push_back(address ^ (64'h0101 * i));
      special_period = $urandom_range(64, 16);
    end
    for (int k = 0; k < 8; k++) begin
      round_trip[k] = $urandom_range(96, 16);
      error_permille[k] = (seed % 2 == 1) ? 20 : 0;
    end
    withdraw_permille = $urandom_range(200, 0);
    $display("  response stalls %0d/1000, offered %0d/1000, %0d hot addresses at %0d/1000, errors %0d/1000",
             rsp_stall_permille, generator_rate, hot_addresses.size(), hot_permille, error_permille[0]);
    background_on(1);
    generator_on = 1;
    wait_core(8000);
    generator_on = 0;
    background_off();
    traffic_off();
    rsp_stall_permille = 0;
    withdraw_permille = 0;
    wait_drained(8000.0, "random");
    set_combine(1);
    wait_idle(3000.0, "random");
    check_all_counters();
    require("requests accepted", total_accepted, 500);
    require("response values checked", total_values, 300);
    require("updates matched to their requests", checks["update_group"], 100);
    $display("  requests withdrawn before acceptance: %0d", withdrawn);
  endtask

  // event counters past bit 8

  // Every group is a fresh word taking 1 to 4 back-to-back requests of one
  // opcode. A slice meets a set again only 32 of its own groups later, long
  // after the set's entries have answered, so no entry closes as a victim or
  // on an opcode change. An entry that does not fill then closes by its age,
  // and TIMEOUTS is known exactly.
  int counter_sweep = 0;
  bit counter_reads_on = 0;
  bit counter_reads_running = 0;
  int unsigned counter_seen[8][5];

  function automatic int unsigned partial_updates(int slice);
    int unsigned count;
    count = 0;
    foreach (updates[u])
      if (updates[u].channel == slice && !updates[u].flushed && updates[u].size > 0 && updates[u].size < DEGREE)
        count++;
    return count;
  endfunction

  // A counter read in traffic lies between the values before and after the
  // read, so it never falls, and REQUESTS never passes the accepted requests.
  task automatic counter_read_loop();
    logic [31:0] data;
    int slice;
    int index;
    counter_reads_running = 1;
    while (counter_reads_on) begin
      slice = $urandom_range(7, 0);
      index = $urandom_range(4, 0);
      csr_read(16'h0100 + 16'(slice * 32 + index * 4), data);
      expect_true(data >= counter_seen[slice][index], "counter_rising",
                  $sformatf("slice %0d counter %0d reads %0d after %0d in traffic", slice, index, data, counter_seen[slice][index]));
      if (index == C_REQUESTS)
        expect_true(data <= slice_accepted[slice], "counter_requests_bound",
                    $sformatf("slice %0d REQUESTS reads %0d with %0d accepted", slice, data, slice_accepted[slice]));
      counter_seen[slice][index] = data;
    end
    counter_reads_running = 0;
  endtask

  task automatic counter_round(int sweeps, int timeout);
    int order[$];
    int size;
    int opcode;
    longint unsigned address;
    set_timeout(timeout);
    for (int s = 0; s < sweeps; s++) begin
      order = '{0, 1, 2, 3, 4, 5, 6, 7};
      order.shuffle();
      foreach (order[i]) begin
        size = $urandom_range(1, 0) ? DEGREE : $urandom_range(DEGREE - 1, 1);
        opcode = pick_opcode(4'hf);
        address = random_address(order[i], counter_sweep % 32);
        repeat (size)
          void'(queue_request(address, opcode));
      end
      counter_sweep++;
    end
    counter_reads_on = 1;
    fork
      counter_read_loop();
    join_none
    wait (counter_reads_running);
    wait_offered();
    counter_reads_on = 0;
    wait (!counter_reads_running);
    wait_idle(5000.0, $sformatf("counter round at TIMEOUT %0d", timeout));
    for (int k = 0; k < 8; k++) begin
      check_counters(k, partial_updates(k));
      for (int c = 0; c < 5; c++)
        expect_true(counters_read[k][c] >= counter_seen[k][c], "counter_after_traffic",
                    $sformatf("slice %0d counter %0d reads %0d once drained, %0d in traffic", k, c, counters_read[k][c], counter_seen[k][c]));
    end
    $display("  round at TIMEOUT %0d done at core cycle %0d, slice 0 counters %0d %0d %0d %0d %0d", timeout, core_cycle,
             counters_read[0][0], counters_read[0][1], counters_read[0][2], counters_read[0][3], counters_read[0][4]);
  endtask

  task automatic run_counters();
    int unsigned low[5];
    for (int k = 0; k < 8; k++)
      round_trip[k] = $urandom_range(64, 16);
    for (int r = 0; r < 4; r++)
      counter_round(160, $urandom_range(48, 12));
    set_timeout(32);
    for (int c = 0; c < 5; c++)
      low[c] = 32'hffff_ffff;
    for (int k = 0; k < 8; k++) begin
      $display("  slice %0d: requests %0d opens %0d merges %0d updates %0d timeouts %0d", k, counters_read[k][0],
               counters_read[k][1], counters_read[k][2], counters_read[k][3], counters_read[k][4]);
      for (int c = 0; c < 5; c++)
        if (counters_read[k][c] < low[c])
          low[c] = counters_read[k][c];
    end
    require("fewest REQUESTS of a slice", low[C_REQUESTS], 1536);
    require("fewest OPENS of a slice", low[C_OPENS], 512);
    require("fewest MERGES of a slice", low[C_MERGES], 1024);
    require("fewest UPDATES of a slice", low[C_UPDATES], 512);
    require("fewest TIMEOUTS of a slice", low[C_TIMEOUTS], 256);
    require("counter checks once drained", checks["counter_requests"], 32);
    require("counter reads in traffic", checks["counter_rising"], 300);
    require("response values checked", total_values, 12000);
  endtask

  // entry ages

  // Acceptance to update of a lone entry, less its age. At TIMEOUT 5 the age
  // step is one cycle, so the age is between 5 and 7 cycles and the smallest
  // value seen is at most two cycles above the path's own delay.
  realtime age_base = 1.0e9;

  task automatic calibrate_ages();
    int ids[$];
    realtime latency;
    set_timeout(5);
    for (int round = 0; round < 3; round++) begin
      ids.delete();
      for (int k = 0; k < 8; k++) begin
        ids.push_back(queue_request(random_address(k, $urandom_range(31, 0)), OP_ADD));
        queue_gap($urandom_range(4, 1));
      end
      wait_offered();
      foreach (ids[i]) begin
        wait_grouped(ids[i], 500.0, "age_calibration");
        if (requests[ids[i]].state == RQ_GROUPED) begin
          latency = update_time(ids[i]) - requests[ids[i]].accept_time - 5 * core_period;
          if (latency < age_base)
            age_base = latency;
        end
      end
      wait_core(20);
    end
    $display("  acceptance to update less the age: %0.3f ns", age_base);
  endtask

  // An entry closed by its age sends its update between TIMEOUT and
  // TIMEOUT + 2P cycles after it opened, later only by the lookup slots of
  // entries that expire together with it.
  task automatic check_age(int id, int timeout, int together);
    realtime latency;
    realtime low;
    realtime high;
    wait_grouped(id, 3000.0, "age_update");
    if (requests[id].state != RQ_GROUPED)
      return;
    latency = update_time(id) - requests[id].accept_time;
    low = timeout * core_period + age_base - 2 * core_period - 0.5;
    high = (timeout + 2 * age_step(timeout) + 3 + 2 * together) * core_period + age_base + 1.0;
    expect_true(latency >= low, "age_not_early",
                $sformatf("word %h (slice %0d set %0d) sent its update %0.3f ns after acceptance with TIMEOUT %0d, %0.3f ns at least",
                          requests[id].address, requests[id].slice, set_of(requests[id].address), latency, timeout, low));
    expect_true(latency <= high, "age_not_late",
                $sformatf("word %h (slice %0d set %0d) sent its update %0.3f ns after acceptance with TIMEOUT %0d, %0.3f ns at most",
                          requests[id].address, requests[id].slice, set_of(requests[id].address), latency, timeout, high));
  endtask

  // lone opens in other sets of random slices while the listed sets fill
  bit scatter_on = 0;
  int scatter_sets[$];

  // A lone request is queued only behind an empty queue. Queued behind the
  // fill, they would leave it as one burst whose entries expire together
  // with the last ways of the fill, more than check_age allows for.
  task automatic scatter_loop();
    int set;
    while (scatter_on) begin
      if (offer.size() == 0) begin
        do
          set = $urandom_range(31, 0);
        while (set inside {scatter_sets});
        void'(queue_request(random_address($urandom_range(7, 0), set), OP_ADD));
      end
      wait_core(3);
    end
  endtask

  // Every way of each listed set of every slice, opened in way order, the
  // ways of one set eight requests apart.
  task automatic fill_round(int timeout, int sets[$]);
    int ids[$];
    longint unsigned base;
    longint unsigned words[8][$];
    set_timeout(timeout);
    for (int k = 0; k < 8; k++)
      foreach (sets[i]) begin
        base = random_address(k, sets[i]);
        for (int w = 0; w < 4; w++)
          words[k].push_back(base ^ (64'h0101 * w));
      end
    scatter_sets = sets;
    scatter_on = 1;
    fork
      scatter_loop();
    join_none
    for (int n = 0; n < 4 * sets.size(); n++)
      for (int k = 0; k < 8; k++)
        ids.push_back(queue_request(words[k][n], OP_ADD));
    wait_offered();
    wait_core(timeout + 2 * age_step(timeout) + 40);
    scatter_on = 0;
    foreach (ids[i])
      check_age(ids[i], timeout, 3);
    wait_drained(5000.0, $sformatf("set fill at TIMEOUT %0d", timeout));
  endtask

  // lone entries at random phases of the age step
  task automatic lone_round(int timeout);
    int ids[$];
    int slots[$];
    set_timeout(timeout);
    for (int k = 0; k < 8; k++)
      for (int i = 0; i < 3; i++)
        slots.push_back(k);
    slots.shuffle();
    foreach (slots[i]) begin
      ids.push_back(queue_request(random_address(slots[i], $urandom_range(31, 0)), OP_ADD));
      queue_gap($urandom_range(7, 1));
    end
    wait_offered();
    foreach (ids[i])
      check_age(ids[i], timeout, 2);
    wait_drained(5000.0, $sformatf("lone entries at TIMEOUT %0d", timeout));
  endtask

  task automatic run_ages();
    int sets[$];
    for (int k = 0; k < 8; k++)
      round_trip[k] = 16;
    calibrate_ages();
    sets = '{27, 3, 31, 11};
    for (int r = 0; r < 3; r++)
      fill_round(12, sets);
    fill_round(40, sets);
    // at TIMEOUT 225 the target is exactly 7 steps, at 226 it is 8 steps
    // for 225 cycles, so one step fewer or more leaves the bounds
    for (int r = 0; r < 3; r++) begin
      lone_round(225);
      lone_round(226);
    end
    set_timeout(32);
    wait_idle(3000.0, "ages");
    check_all_counters();
    require("updates checked against the early bound", own_checks("age_not_early"), 656);
    require("updates checked against the late bound", own_checks("age_not_late"), 656);
  endtask

  // victim choice

  // The first update of the set on the channel after the request's acceptance
  // must be the one of the oldest open way.
  task automatic check_victim(int id, longint unsigned expected, int first);
    int slice;
    int set;
    realtime start;
    bit found;
    slice = requests[id].slice;
    set = set_of(requests[id].address);
    start = $realtime;
    found = 0;
    while (!found && $realtime - start < 1000.0) begin
      for (int u = first; u < update_next && !found; u++)
        if (updates[u].channel == slice && set_of(updates[u].address) == set && updates[u].sent_time >= requests[id].accept_time) begin
          found = 1;
          expect_true(updates[u].address == expected, "victim_oldest",
                      $sformatf("slice %0d set %0d: word %h closed for a fifth word, the oldest open word is %h",
                                slice, set, updates[u].address, expected));
        end
      if (!found)
        @(posedge core_clk);
    end
    if (!found)
      fail("victim_oldest", $sformatf("slice %0d set %0d: no way closed for a fifth word", slice, set));
  endtask

  task automatic oldest_way_phase(int set);
    longint unsigned base;
    longint unsigned words[8][6];
    int opens[8][6];
    int first;
    set_timeout(255);
    for (int k = 0; k < 8; k++) begin
      round_trip[k] = 16;
      base = random_address(k, set);
      for (int w = 0; w < 6; w++)
        words[k][w] = base ^ (64'h0101 * w);
    end
    for (int w = 0; w < 4; w++) begin
      for (int k = 0; k < 8; k++)
        opens[k][w] = queue_request(words[k][w], OP_ADD);
      queue_gap(2);
    end
    wait_offered();
    wait_core(10);
    for (int k = 0; k < 8; k++)
      void'(queue_request(random_address(k, (set + 1) % 32), OP_OR));
    wait_offered();
    wait_core(10);

    // The fifth word closes way 0 and takes it, and the sixth then closes way 1.
    // Both must close before the first four words reach their age of 255.
    for (int n = 4; n < 6; n++) begin
      first = update_next;
      for (int k = 0; k < 8; k++)
        opens[k][n] = queue_request(words[k][n], OP_ADD);
      wait_offered();
      for (int k = 0; k < 8; k++)
        check_victim(opens[k][n], words[k][n - 4], first);
      for (int k = 0; k < 8; k++)
        wait_answered(opens[k][n - 4], 1000.0, "victim_answer");
      wait_core(20);
    end
    $display("  set %0d: second victim answered %0.1f cycles after the first word was accepted", set,
             ($realtime - requests[opens[0][0]].accept_time) / core_period);
    set_timeout(32);
    wait_drained(3000.0, $sformatf("victims in set %0d", set));
  endtask

  // queue bypass

  // A lone request to an idle slice whose queue is empty goes straight to the
  // distribution register, so every slice has the same uncontended path from
  // acceptance to its update, six cycles of it to the merge against the
  // specification's limit of seven.
  task automatic bypass_phase();
    realtime best[8];
    realtime fastest;
    realtime latency;
    int id;
    set_combine(0);
    wait_idle(3000.0, "before the bypass");
    fastest = 1.0e9;
    for (int k = 0; k < 8; k++)
      best[k] = 1.0e9;
    for (int trial = 0; trial < 10; trial++)
      for (int k = 0; k < 8; k++) begin
        id = queue_request(random_address(k, $urandom_range(31, 0)), OP_ADD);
        wait_grouped(id, 500.0, "bypass_update");
        latency = update_time(id) - requests[id].accept_time;
        if (requests[id].state == RQ_GROUPED && latency < best[k])
          best[k] = latency;
        wait_core(25 + $urandom_range(3, 0));
      end
    for (int k = 0; k < 8; k++)
      if (best[k] < fastest)
        fastest = best[k];
    for (int k = 0; k < 8; k++) begin
      $display("  slice %0d: acceptance to update %0.3f ns", k, best[k]);
      expect_true(best[k] <= fastest + core_period + 0.6, "bypass_latency",
                  $sformatf("slice %0d takes %0.3f ns from acceptance to its update, the fastest slice %0.3f ns", k, best[k], fastest));
    end
    set_combine(1);
    wait_drained(2000.0, "bypass");
  endtask

  task automatic run_ways();
    oldest_way_phase(20);
    oldest_way_phase($urandom_range(19, 0));
    bypass_phase();
    wait_idle(3000.0, "ways");
    check_all_counters();
    require("victims checked", own_checks("victim_oldest"), 32);
    require("slices checked for the bypass", own_checks("bypass_latency"), 8);
  endtask

  // busy status

  task automatic busy_open();
    logic [31:0] busy;
    set_timeout(255);
    wait_idle(3000.0, "before the open entries");
    for (int k = 0; k < 8; k++)
      void'(queue_request(random_address(k, $urandom_range(31, 0)), OP_MIN));
    wait_offered();
    wait_core(20);
    csr_read(REG_BUSY, busy);
    expect_true(busy == 32'hff, "busy_set", $sformatf("BUSY reads %h with an open entry in every slice", busy));
    set_timeout(32);
    wait_idle(3000.0, "open entries");
  endtask

  // The fabric holds back its answers to the first eight updates of slice 0
  // and then sends them back to back, while the response port is stalled for
  // long enough that the top's response FIFO, the slice's output path and
  // its response FIFO all fill.
  task automatic busy_backlog();
    logic [31:0] busy;
    int unsigned first;
    int unsigned first_answer;
    int unsigned answered;
    realtime start;
    set_combine(0);
    round_trip[0] = 16;
    rsp_stall_permille = 1000;
    fabric_hold[0] = 1;
    first = fabric_updates[0];
    first_answer = fabric_responses[0];
    for (int i = 0; i < 192; i++)
      void'(queue_request(random_address(0, i % 32), pick_opcode(4'hf)));
    start = $realtime;
    while (fabric_updates[0] - first < 8 && $realtime - start < 2000.0)
      @(posedge core_clk);
    wait_core(50);
    expect_true(fabric_updates[0] - first == 8, "backlog_updates",
                $sformatf("%0d updates of slice 0 sent on 8 credits with no answer", fabric_updates[0] - first));
    fabric_hold[0] = 0;
    wait_core(1500);
    answered = fabric_responses[0];
    wait_core(100);
    expect_true(fabric_responses[0] == answered && answered - first_answer < 192, "backlog_full",
                $sformatf("channel 0 still answering (%0d, then %0d responses) with the response port stalled",
                          answered - first_answer, fabric_responses[0] - first_answer));
    csr_read(REG_BUSY, busy);
    expect_true(busy[0] == 1, "busy_set", $sformatf("BUSY reads %h with the responses of slice 0 held", busy));
    rsp_stall_permille = 0;
    wait_drained(8000.0, "backlog");
    round_trip[0] = 64;
    set_combine(1);
    wait_idle(3000.0, "backlog");
  endtask

  task automatic run_busy();
    busy_open();
    busy_backlog();
    check_all_counters();
    require("BUSY reads with work held", own_checks("busy_set"), 2);
    require("BUSY reads clear once idle", own_checks("busy_clear"), 2);
    require("response values checked", total_values - values_at_start, 200);
  endtask

  // timeout closes against a stream of requests

  // Full groups of four requests to fresh sets of one slice, back to back,
  // with the given number of lone entries opened just ahead at TIMEOUT 8, so
  // that they expire while the stream runs. Returns how much later than on
  // an idle slice the last group sent its update.
  task automatic stream_phase(int slice, int lone, int groups, output realtime extra, output bit during);
    int lone_ids[$];
    int last[$];
    longint unsigned word;
    realtime first_update;
    realtime last_update;
    for (int i = 0; i < lone; i++)
      lone_ids.push_back(queue_request(random_address(slice, fresh_set(slice)), OP_ADD));
    for (int g = 0; g < groups; g++) begin
      word = random_address(slice, fresh_set(slice));
      for (int n = 0; n < 4; n++)
        void'(queue_request(word, OP_OR));
      last.push_back(request_next - 1);
    end
    wait_offered();
    foreach (last[g])
      wait_grouped(last[g], 1000.0, "stream_update");
    foreach (lone_ids[i])
      wait_grouped(lone_ids[i], 1000.0, "stream_timeout_update");
    extra = update_time(last[groups - 1]) - requests[last[groups - 1]].accept_time - group_base[slice];
    first_update = update_time(last[0]);
    last_update = update_time(last[groups - 1]);
    during = 1;
    foreach (lone_ids[i])
      if (update_time(lone_ids[i]) <= first_update || update_time(lone_ids[i]) >= last_update)
        during = 0;
    wait_drained(2000.0, "stream");
  endtask

  // Each entry closed by its age takes one lookup slot of its slice, so a
  // stream of one request per cycle falls behind by one cycle for each.
  task automatic run_timeout_slots();
    realtime alone;
    realtime contended;
    bit during;
    for (int k = 0; k < 8; k++)
      round_trip[k] = 16;
    set_timeout(8);
    calibrate_groups();
    for (int r = 0; r < 4; r++) begin
      int slice;
      slice = (2 * r + 1) % 8;
      stream_phase(slice, 0, 10, alone, during);
      stream_phase(slice, 6, 10, contended, during);
      $display("  slice %0d: last group %0.3f ns behind an idle slice alone, %0.3f ns with six entries expiring", slice, alone, contended);
      expect_true(during, "timeout_in_stream",
                  $sformatf("slice %0d: an entry at TIMEOUT 8 sent its update outside the stream", slice));
      expect_true(contended <= alone + 7 * core_period + 1.0, "timeout_one_slot",
                  $sformatf("slice %0d: six timeout closes set a stream back by %0.3f ns, %0.3f ns for one slot each",
                            slice, contended - alone, 6 * core_period));
    end
    set_timeout(32);
    for (int k = 0; k < 8; k++)
      round_trip[k] = 64;
    wait_idle(3000.0, "timeout slots");
    check_all_counters();
    require("streams with entries expiring in them", own_checks("timeout_one_slot"), 4);
  endtask

  // tests in sequence

  function automatic realtime test_budget(string name);
    case (name)
      "workload": return 30000;
      "random": return 40000;
      default: return 60000;
    endcase
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload": run_workload();
      "merge": run_merge();
      "review": run_review();
      "resets": run_resets();
      "sweep": run_sweep();
      "channel": run_channel();
      "starve": run_starve();
      "csr": run_csr();
      "random": run_random();
      "counters": run_counters();
      "blocked_set": run_blocked_set();
      "arrival_race": run_arrival_race();
      "two_victims": run_two_victims();
      "waiting_slots": run_waiting_slots();
      "ages": run_ages();
      "ways": run_ways();
      "busy": run_busy();
      "timeout_slots": run_timeout_slots();
      default: fail("test", $sformatf("no test named %s", name));
    endcase
  endtask

  // The block is brought back to idle with the settings and fabric of a
  // fresh run, without a reset. Only tests that count their own minimums
  // may follow another.
  task automatic run_following(string name);
    case (name)
      "ages", "ways", "busy", "timeout_slots": ;
      default: begin
        fail("test", $sformatf("%s cannot follow another test", name));
        return;
      end
    endcase
    $display("then test %s", name);
    traffic_off();
    background_off();
    rsp_stall_permille = 0;
    withdraw_permille = 0;
    for (int k = 0; k < 8; k++) begin
      round_trip[k] = 64;
      response_lag[k] = 0;
      error_permille[k] = 0;
      fabric_hold[k] = 0;
      fabric_up[k] = 1;
    end
    wait_channels_up(500.0);
    set_timeout(32);
    set_combine(1);
    wait_idle(5000.0, $sformatf("before %s", name));
    clear_sets();
    mark_test_start();
    run_test(name);
  endtask

  function automatic void split_names(string text, ref string names[$]);
    int first;
    first = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text.getc(i) == ",") begin
        if (i > first)
          names.push_back(text.substr(first, i - 1));
        first = i + 1;
      end
  endfunction

  initial begin
    string then_text;
    string following[$];
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("then=%s", then_text))
      split_names(then_text, following);
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    reset_state(seed);
    $display("test %s seed %0d core period %0.3f ns", test_name, seed, core_period);
    watchdog_ns = test_budget(test_name);
    foreach (following[i])
      watchdog_ns += test_budget(following[i]);
    watchdog_armed = 1;
    startup();
    mark_test_start();
    run_test(test_name);
    foreach (following[i])
      run_following(following[i]);
    finish_run();
  end

endmodule
