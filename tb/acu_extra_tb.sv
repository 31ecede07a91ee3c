`timescale 1ns/1ps

module acu_extra_tb;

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
  int held = -1;
  int rsp_stall_permille = 0;
  longint unsigned core_cycle = 0;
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

  function automatic int pick_opcode(int mask);
    int choices[$];
    for (int k = 0; k < 4; k++)
      if (mask[k])
        choices.push_back(k);
    return choices[$urandom_range(choices.size() - 1, 0)];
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
    end
    if (!req_valid || req_ready) begin
      next = -1;
      if (offer.size() > 0) begin
        next = offer.pop_front();
        if (next < 0)
          next = -1;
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
  task automatic check_counters(int slice, int timeouts);
    int unsigned values[5];
    read_counters(slice, values);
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

  task automatic scatter_loop();
    int set;
    while (scatter_on) begin
      do
        set = $urandom_range(31, 0);
      while (set inside {scatter_sets});
      void'(queue_request(random_address($urandom_range(7, 0), set), OP_ADD));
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
    require("updates checked against the early bound", checks["age_not_early"], 656);
    require("updates checked against the late bound", checks["age_not_late"], 656);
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

  task automatic victim_phase(int set);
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
    victim_phase(20);
    victim_phase($urandom_range(19, 0));
    bypass_phase();
    wait_idle(3000.0, "ways");
    check_all_counters();
    require("victims checked", checks["victim_oldest"], 32);
    require("slices checked for the bypass", checks["bypass_latency"], 8);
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
    int unsigned answered;
    realtime start;
    set_combine(0);
    round_trip[0] = 16;
    rsp_stall_permille = 1000;
    fabric_hold[0] = 1;
    first = fabric_updates[0];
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
    expect_true(fabric_responses[0] == answered && answered - first < 192, "backlog_full",
                $sformatf("channel 0 still answering (%0d, then %0d responses) with the response port stalled", answered, fabric_responses[0]));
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
    require("BUSY reads with work held", checks["busy_set"], 2);
    require("BUSY reads clear once idle", checks["busy_clear"], 2);
    require("response values checked", total_values, 200);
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
    require("streams with entries expiring in them", checks["timeout_one_slot"], 4);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "ages";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    reset_state(seed);
    $display("test %s seed %0d core period %0.3f ns", test_name, seed, core_period);
    watchdog_ns = 60000;
    watchdog_armed = 1;
    startup();
    case (test_name)
      "ages": run_ages();
      "ways": run_ways();
      "busy": run_busy();
      "timeout_slots": run_timeout_slots();
      default: fail("test", $sformatf("no test named %s", test_name));
    endcase
    finish_run();
  end

endmodule
