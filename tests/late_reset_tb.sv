`timescale 1ns/1ps

module late_reset_tb;

  import acu_tb_pkg::*;

  // While its fabric holds every memory response, a slice takes one set's
  // four ways, its ten input slots and the sixteen rows of its queue in the
  // top. The ingress register and its skid buffer hold two requests more.
  localparam int SLICE_HOLDS = 4 + 10 + 16;
  localparam int PORT_HOLDS = 8 * SLICE_HOLDS + 2;
  localparam int FILL_ROUNDS = SLICE_HOLDS + 4;
  localparam int QUIET_CYCLES = 100;
  localparam int TRAFFIC_REQUESTS = 600;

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
    .csr_req         (1'b0),
    .csr_write       (1'b0),
    .csr_addr        (16'h0),
    .csr_wdata       (32'h0),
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

  // late release of the top
  // The chain copies the two-flop synchronizer from the pin and adds one flop
  // per cycle of delay. Its tap is forced onto the output of the top's
  // synchronizer, so the top leaves every core reset that many edges after
  // the slices, which keep their own synchronizers.
  int delay = 0;
  logic [1:0] pin_stages = 2'b11;
  logic [15:0] release_taps = '1;
  logic top_reset;

  always @(posedge core_clk) begin
    pin_stages <= {pin_stages[0], ~core_rst_n};
    release_taps <= {release_taps[14:0], pin_stages[1]};
  end

  assign top_reset = (delay == 0) ? pin_stages[1] : release_taps[delay - 1];

  // Under Verilator a forced expression keeps the value that it had when it
  // was forced, so the force is given again at every change of the tap.
  always @(top_reset)
    if (delay > 0)
      force dut.u_core_reset_sync.reset = top_reset;

  // release edges of slice 0 and of the top, to confirm the skew
  longint unsigned core_cycle = 0;
  longint unsigned slice_release = 0;
  longint unsigned top_release = 0;
  bit slice_reset_seen = 1;
  bit top_reset_seen = 1;

  always @(posedge core_clk) begin
    core_cycle++;
    if (slice_reset_seen && !dut.u_slice0.core_reset)
      slice_release = core_cycle;
    if (top_reset_seen && !dut.core_reset)
      top_release = core_cycle;
    slice_reset_seen = dut.u_slice0.core_reset;
    top_reset_seen = dut.core_reset;
  end

  // request driver and response monitor
  int offer[$];
  bit generator_on = 0;
  longint unsigned hot_addresses[$];
  int held = -1;
  int rsp_stall_permille = 0;
  int top_reset_cycles = 0;

  function automatic int generate_request();
    longint unsigned address;
    if ($urandom_range(999, 0) < 500)
      address = hot_addresses[$urandom_range(hot_addresses.size() - 1, 0)];
    else
      address = random_address($urandom_range(7, 0), $urandom_range(31, 0));
    return make_request(address, $urandom_range(3, 0));
  endfunction

  always @(posedge core_clk) begin
    int next;

    // The top goes on taking and answering requests until its own reset
    // has cleared the port flops, which is edges after the slices', so the
    // scoreboard drops the outstanding requests only then.
    top_reset_cycles = top_reset ? top_reset_cycles + 1 : 0;
    if (top_reset_cycles == 2)
      flush($realtime);

    // no port opens while the top is in reset, however late it leaves
    if (top_reset_cycles >= 2 && started) begin
      if (req_ready || rsp_valid)
        fail("port_in_reset", $sformatf("req_ready %0d rsp_valid %0d with the top in reset", req_ready, rsp_valid));
      else
        pass("port_in_reset");
    end

    if (rsp_valid && rsp_ready && started)
      response(rsp_data, $realtime);

    if (req_valid && req_ready) begin
      accept(held, $realtime);
      held = -1;
    end
    if (!req_valid || req_ready) begin
      next = -1;
      if (offer.size() > 0)
        next = offer.pop_front();
      else if (generator_on)
        next = generate_request();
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

  // steps

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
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

  task automatic check_release(int round);
    wait_core(delay + 4);
    $display("round %0d: the slices left the core reset at edge %0d and the top at edge %0d", round, slice_release,
             top_release);
    expect_true(top_release == slice_release + longint'(delay), "release_skew",
                $sformatf("the top left the core reset %0d edges after the slices, %0d asked", top_release - slice_release,
                          delay));
  endtask

  task automatic traffic(int requests, string label);
    int unsigned start;
    realtime began;
    start = total_accepted;
    began = $realtime;
    generator_on = 1;
    rsp_stall_permille = 100;
    while (total_accepted - start < requests) begin
      @(posedge core_clk);
      if ($realtime - began > 4000.0) begin
        fail("traffic", $sformatf("%s: %0d of %0d requests accepted in 4000 ns", label, total_accepted - start, requests));
        break;
      end
    end
    generator_on = 0;
    rsp_stall_permille = 0;
    wait_drained(8000.0, label);
  endtask

  // Every fabric holds its responses, and each slice gets distinct words of
  // one set in turn until the request port stays closed. The port then holds
  // exactly the requests that the slices and the top have room for, so a
  // credit lost or granted twice changes the count.
  task automatic fill(int round);
    int sets[8];
    int earlier[8];
    int quiet;
    int unsigned start;
    string counts;
    for (int k = 0; k < 8; k++) begin
      fabric_hold[k] = 1;
      sets[k] = $urandom_range(31, 0);
      earlier[k] = slice_accepted[k];
    end
    start = total_accepted;
    for (int r = 0; r < FILL_ROUNDS; r++)
      for (int k = 0; k < 8; k++)
        offer.push_back(make_request(random_address(k, sets[k]), OP_ADD));
    quiet = 0;
    while (quiet < QUIET_CYCLES && offer.size() > 0) begin
      @(posedge core_clk);
      quiet = req_ready ? 0 : quiet + 1;
    end
    counts = "";
    for (int k = 0; k < 8; k++)
      counts = {counts, $sformatf(" %0d", slice_accepted[k] - earlier[k])};
    $display("round %0d: %0d requests taken before the port stayed closed (%0d expected), by slice%s", round,
             total_accepted - start, PORT_HOLDS, counts);
    expect_true(total_accepted - start == PORT_HOLDS, "credits_held",
                $sformatf("round %0d: the port took %0d requests with every fabric holding, %0d expected (by slice%s)",
                          round, total_accepted - start, PORT_HOLDS, counts));
    for (int k = 0; k < 8; k++)
      fabric_hold[k] = 0;
    wait_drained(8000.0, $sformatf("round %0d fill", round));
  endtask

  task automatic finish_run();
    string names;
    names = "";
    foreach (failed_checks[name])
      names = {names, " ", name};
    $display("requests accepted %0d answered %0d (values %0d, errors %0d, lost in core resets %0d), updates %0d",
             total_accepted, total_answered, total_values, total_errors, total_flushed, total_updates);
    if (failures == 0)
      $display("LATE_RESET PASS: delay %0d, %0d values checked, %0d port checks", delay, total_values,
               checks["port_in_reset"]);
    else
      $display("LATE_RESET FAIL: delay %0d, %0d failed checks:%s", delay, failures, names);
    $finish;
  endtask

  task automatic stop_on_failure();
    if (failures > 0)
      finish_run();
  endtask

  initial begin
    #60000;
    fail("watchdog", "the run did not finish in 60 us");
    report_outstanding(8);
    finish_run();
  end

  initial begin
    int seed;
    if (!$value$plusargs("delay=%d", delay))
      delay = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    reset_state(seed);
    $display("late release of the top by %0d CORE_CLK edges, seed %0d", delay, seed);
    if (delay < 0 || delay > 16) begin
      fail("bench", $sformatf("delay %0d is outside 0 to 16", delay));
      finish_run();
    end
    if (delay > 0)
      force dut.u_core_reset_sync.reset = 1'b1;
    for (int i = 0; i < 16; i++)
      hot_addresses.push_back(random_address(i % 8, $urandom_range(31, 0)));
    for (int k = 0; k < 8; k++)
      fabric_up[k] = 1;

    // from power-up, with a request waiting at the port once the reset has acted
    #30.0;
    generator_on = 1;
    #30.1;
    started = 1;
    core_rst_n = 1;
    mem_rst_n = 1;
    reg_rst_n = 1;
    check_release(1);
    traffic(TRAFFIC_REQUESTS, "round 1 traffic");
    stop_on_failure();
    fill(1);
    stop_on_failure();

    // a minimum-length core reset in traffic
    generator_on = 1;
    rsp_stall_permille = 100;
    wait_core(300);
    #0.3;
    core_rst_n = 0;
    #20.0;
    core_rst_n = 1;
    check_release(2);
    traffic(TRAFFIC_REQUESTS, "round 2 traffic");
    stop_on_failure();
    fill(2);

    if (total_values < 2 * TRAFFIC_REQUESTS)
      fail("run_coverage", $sformatf("%0d response values checked, at least %0d needed", total_values,
                                     2 * TRAFFIC_REQUESTS));
    finish_run();
  end

endmodule
