diff --git a/rtl/acu.v b/rtl/acu.v
index a3c15f3..239b22b 100644
--- a/rtl/acu.v
+++ b/rtl/acu.v
@@ -134,6 +134,11 @@ module acu (
     wire [31:0]  counter_value;
     wire         cfg_combine_enable;
     wire [7:0]   cfg_timeout;
+    wire         drain;
+    wire         ingress_busy;
+    wire         dist_busy;
+    wire         fifo_busy;
+    wire         top_busy;
 
     // resets
     acu_reset_sync u_core_reset_sync (
@@ -180,7 +185,9 @@ module acu (
         .req_data(req_data[152:0]),
         .ingress_valid(ingress_valid),
         .ingress_data(ingress_data),
-        .ingress_take(ingress_take)
+        .ingress_take(ingress_take),
+        .drain(drain),
+        .busy(ingress_busy)
     );
 
     acu_distribution u_distribution (
@@ -201,7 +208,8 @@ module acu (
         .queue_empty(queue_empty),
         .queue_full(queue_full),
         .dist_valid(dist_valid),
-        .dist_data(dist_data)
+        .dist_data(dist_data),
+        .busy(dist_busy)
     );
 
     acu_request_queues u_request_queues (
@@ -239,9 +247,15 @@ module acu (
         .collect_room(collect_room),
         .rsp_valid(rsp_valid),
         .rsp_data(rsp_data),
-        .rsp_ready(rsp_ready)
+        .rsp_ready(rsp_ready),
+        .busy(fifo_busy)
     );
 
+    // A response in a collector skid buffer holds a credit of its slice, whose
+    // own BUSY bit stays 1 until that credit is back, so top_busy leaves the
+    // skid buffers out.
+    assign top_busy = ingress_busy | ~(&queue_empty) | dist_busy | collect_valid | fifo_busy;
+
     // registers
     acu_csr_port u_csr_port (
         .clk(reg_clk),
@@ -270,11 +284,13 @@ module acu (
         .cross_acknowledge(cross_acknowledge),
         .cross_rdata(cross_rdata),
         .slice_busy(stat_busy),
+        .top_busy(top_busy),
         .counter_slice(counter_slice),
         .counter_index(counter_index),
         .counter_value(counter_value),
         .cfg_combine_enable(cfg_combine_enable),
-        .cfg_timeout(cfg_timeout)
+        .cfg_timeout(cfg_timeout),
+        .drain(drain)
     );
 
     acu_counters u_counters (
diff --git a/rtl/acu_csr_registers.v b/rtl/acu_csr_registers.v
index b101a6f..124855d 100644
--- a/rtl/acu_csr_registers.v
+++ b/rtl/acu_csr_registers.v
@@ -8,14 +8,16 @@ module acu_csr_registers (
     output reg         cross_acknowledge,
     output reg  [31:0] cross_rdata,
     input  wire [7:0]  slice_busy,
+    input  wire        top_busy,
     output wire [2:0]  counter_slice,
     output wire [2:0]  counter_index,
     input  wire [31:0] counter_value,
     output reg         cfg_combine_enable,
-    output reg  [7:0]  cfg_timeout
+    output reg  [7:0]  cfg_timeout,
+    output reg         drain
 );
 
-    localparam [31:0] IDENTIFIER = 32'h41435501;
+    localparam [31:0] IDENTIFIER = 32'h41435502;
 
     wire        request;
     wire        start;
@@ -28,6 +30,7 @@ module acu_csr_registers (
     wire        select_control;
     wire        select_timeout;
     wire        select_busy;
+    wire        select_drain;
     wire        select_counter;
     wire [31:0] read_value;
 
@@ -72,6 +75,7 @@ module acu_csr_registers (
     assign select_control = word_aligned & (access_address[15:2] == 14'h0001);
     assign select_timeout = word_aligned & (access_address[15:2] == 14'h0002);
     assign select_busy = word_aligned & (access_address[15:2] == 14'h0003);
+    assign select_drain = word_aligned & (access_address[15:2] == 14'h0004);
     assign select_counter = word_aligned & (access_address[15:8] == 8'h01);
     assign counter_slice = access_address[7:5];
     assign counter_index = access_address[4:2];
@@ -79,7 +83,8 @@ module acu_csr_registers (
     assign read_value = ({32{select_identifier}} & IDENTIFIER)
                       | ({32{select_control}} & {31'd0, cfg_combine_enable})
                       | ({32{select_timeout}} & {24'd0, cfg_timeout})
-                      | ({32{select_busy}} & {24'd0, slice_busy})
+                      | ({32{select_busy}} & {23'd0, top_busy, slice_busy})
+                      | ({32{select_drain}} & {31'd0, drain})
                       | ({32{select_counter}} & counter_value);
 
     always @(posedge clk) begin
@@ -88,6 +93,16 @@ module acu_csr_registers (
         end
     end
 
+    // DRAIN: stops the request port while set. The core reset clears it;
+    // the register reset does not reach it.
+    always @(posedge clk) begin
+        if (reset) begin
+            drain <= 1'b0;
+        end else if (access_pending & access_write & select_drain) begin
+            drain <= access_wdata[0];
+        end
+    end
+
     // register file
     always @(posedge clk) begin
         if (reset) begin
diff --git a/rtl/acu_distribution.v b/rtl/acu_distribution.v
index 8009651..5ae90f1 100644
--- a/rtl/acu_distribution.v
+++ b/rtl/acu_distribution.v
@@ -18,7 +18,8 @@ module acu_distribution #(
     input  wire [7:0]   queue_empty,
     input  wire [7:0]   queue_full,
     output reg  [7:0]   dist_valid,
-    output reg  [157:0] dist_data
+    output reg  [157:0] dist_data,
+    output wire         busy
 );
 
     wire [47:0]  address;
@@ -36,6 +37,8 @@ module acu_distribution #(
     wire         target_blocked;
     wire [7:0]   spend;
     reg          read_pending;
+    reg          sent;
+    reg          sent_seen;
 
     // the counter holds every credit of a slice input queue
     localparam integer CREDIT_WIDTH = $clog2(SLICE_CREDITS + 1);
@@ -101,6 +104,21 @@ module acu_distribution #(
 
     assign spend = grant | (bypass ? target_select : 8'd0);
 
+    // A request leaves in the cycle after a bypass or a queue read, and its
+    // slice shows it in its BUSY bit only two cycles later, so the top stays
+    // busy for both cycles.
+    always @(posedge clk) begin
+        if (reset) begin
+            sent <= 1'b0;
+            sent_seen <= 1'b0;
+        end else begin
+            sent <= bypass | read_pending;
+            sent_seen <= sent;
+        end
+    end
+
+    assign busy = read_pending | sent | sent_seen;
+
     // distribution register
     always @(posedge clk) begin
         if (reset) begin
diff --git a/rtl/acu_ingress.v b/rtl/acu_ingress.v
index 7dca38b..7d6ab86 100644
--- a/rtl/acu_ingress.v
+++ b/rtl/acu_ingress.v
@@ -6,7 +6,9 @@ module acu_ingress (
     input  wire [152:0] req_data,
     output reg          ingress_valid,
     output reg  [152:0] ingress_data,
-    input  wire         ingress_take
+    input  wire         ingress_take,
+    input  wire         drain,
+    output wire         busy
 );
 
     reg         skid_valid;
@@ -18,6 +20,9 @@ module acu_ingress (
     assign accept = req_valid & req_ready;
     assign ingress_free = ~ingress_valid | ingress_take;
     assign skid_valid_next = (skid_valid | accept) & ~ingress_free;
+    // the skid register is loaded only behind a full ingress register, so the
+    // ingress register's valid covers both
+    assign busy = ingress_valid;
 
     // ingress register
     always @(posedge clk) begin
@@ -53,7 +58,7 @@ module acu_ingress (
         if (reset) begin
             req_ready <= 1'b0;
         end else begin
-            req_ready <= ~skid_valid_next;
+            req_ready <= ~skid_valid_next & ~drain;
         end
     end
 
diff --git a/rtl/acu_response_fifo.v b/rtl/acu_response_fifo.v
index 0cb0edd..b74693e 100644
--- a/rtl/acu_response_fifo.v
+++ b/rtl/acu_response_fifo.v
@@ -6,7 +6,8 @@ module acu_response_fifo (
     output reg          collect_room,
     output reg          rsp_valid,
     output reg  [103:0] rsp_data,
-    input  wire         rsp_ready
+    input  wire         rsp_ready,
+    output wire         busy
 );
 
     reg  [7:0]   stored;
@@ -108,6 +109,7 @@ module acu_response_fifo (
 
     assign egress_free = ~rsp_valid | rsp_ready;
     assign stage_valid = (stage_count != 2'd0);
+    assign busy = ~ram_empty | read_pending | stage_valid | rsp_valid;
     assign stage_head = stage_read ? stage_data1 : stage_data0;
     assign stage_pop = egress_free & stage_valid;
     assign stage_push = arrival_valid & ~(egress_free & ~stage_valid);
diff --git a/tb/EXTRA.rst b/tb/EXTRA.rst
index 9fce75f..22bda2d 100644
--- a/tb/EXTRA.rst
+++ b/tb/EXTRA.rst
@@ -81,6 +81,122 @@ entry number) then waited for all of them and broke the late bound. Whether
 it did depended on the slices that the burst drew, so the test failed after
 some of the runs that now precede it and passed alone.
 
+Drain tests
+===========
+
+Five tests cover the DRAIN register, BUSY bit 8 ``top_busy`` and the
+revision byte of ID. Each runs after other tests in the design description,
+checks no counter and ends with drain cleared and BUSY read back as 0. A drain
+test stops at its first failed check and clears drain, so that a design that
+never drains does not run every phase to its time limit. While
+drain is set, the bench fails any cycle in which ``req_ready`` is high, from
+the window of the write described below until the write that clears it
+starts. Every BUSY read in a drain asserts that bits 31:9 are 0 and that a
+BUSY of 0 finds every accepted request answered in the scoreboard. The read
+samples BUSY before its acknowledge, and no request is taken while drain is
+set, so the scoreboard can only hold fewer requests at the acknowledge than
+the block did when it was read. This is the port-level assertion for every
+occupancy term that ``top_busy`` leaves to another bit.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 14 22 40 24
+
+   * - Test
+     - Run that holds it
+     - What the test covers
+     - Rule of *Crevasse-ACU at its ports*
+   * - ``drain``
+     - ``+test=merge +then=ways,drain``
+     - Drain set and cleared 24 times with one request offered per cycle, on
+       spread traffic, on hot words, with a 96-cycle round trip and with
+       response stalls. Sixteen sets start in each sixteenth of the CORE_CLK
+       period against REG_CLK, and eight sets and clears are slow writes.
+       BUSY is read every few cycles until it reads 0, and the port must take
+       requests again after the clear.
+     - Register map, DRAIN and BUSY.
+   * - ``drain_stall``
+     - ``+test=starve +then=busy,drain_stall``
+     - With ``rsp_ready`` held low, drain is set behind one request, and then
+       after 50 of 100 requests have been taken. Once bits 7:0 of BUSY have
+       fallen, every read must give exactly 0x100 while the responses wait
+       at the top. Once ``rsp_ready`` returns, BUSY may read 0 only after the
+       last response has been delivered.
+     - BUSY bit 8.
+   * - ``drain_toggle``
+     - ``+test=channel +then=drain_toggle``
+     - Ten pairs of writes of 1 and 0 back to back in traffic (two of them
+       slow), writes of 1 twice and of 0 twice, and drain set across a
+       channel that goes down for 12 MEM_CLK cycles, lowered once after the
+       write and once before it, twice each. BUSY must show the slice while
+       its channel is down, and DRAIN must still read 1 once it is up.
+     - DRAIN, and the memory channel's up levels.
+   * - ``drain_reset``
+     - ``+test=resets +then=drain_reset``
+     - A request waits at the port with drain set. After a core reset (once
+       the block has drained, with responses held at the top, and together
+       with a register reset) DRAIN must read 0 and the request must be taken
+       within 10 cycles of the reset's end. After a register reset alone
+       DRAIN must read 1 and the request must still wait.
+     - Effect of each reset alone, and DRAIN.
+   * - ``drain_register``
+     - ``+test=csr +then=timeout_slots,drain_register``
+     - ID reads 0x41435502. DRAIN reads back bit 0 after writes of
+       0xFFFFFFFF, 0xFFFFFFFE, 0x80000001 and 0. With drain set, 0x0011 to
+       0x0014, 0x0090, 0x0210, 0x1010 and 0x8010 read 0. Writes of 0xFFFFFFFF
+       to those addresses, to ID, BUSY, CONTROL and TIMEOUT leave DRAIN at 0
+       and the port open, and CONTROL reads 1.
+     - Register map.
+
+The bench cannot see edge n, at which drain becomes 1, and places it from
+the register port. Let q be the REG_CLK edge that first samples
+``csr_req`` high and c the first CORE_CLK edge after q. The access crosses
+into CORE_CLK through two synchronizer flops, so the write is made no
+earlier than edge c + 2. The core side acknowledges once the write is made,
+and that level passes two REG_CLK synchronizer flops before ``csr_ack`` is
+seen, so edge n comes before the REG_CLK edge two periods ahead of the one
+at which the bench sees ``csr_ack``. If the port was open before the access,
+it must stay open through edge c + 3, the earliest n + 1. It must be closed
+at every edge after the latest n + 1, the first CORE_CLK edge at or after
+that REG_CLK edge. A clear is held to the same window for edge m. The port
+must be closed through edge c + 3 and open by the edge after the latest
+m + 1, since nothing holds it back once the block has drained.
+
+At full speed this window is five or six CORE_CLK edges wide, so a design
+that took a request at edge n + 2 would fit it. A slow write therefore
+stretches every CORE_CLK cycle by 12 REG_CLK cycles from the start of the
+access until its acknowledge. The core side's acknowledge then reaches
+``csr_ack`` within the cycle in which the write was made, and the latest
+n + 1 is the edge after the acknowledging edge. ``drain`` fails unless at
+least one slow set and one slow clear close and open the port at exactly
+that edge, so that the check keeps its resolution of one edge on every
+design it passes. With the stretched cycles edge n + 1 falls after
+``csr_ack``, so the rule that no request is taken after ``csr_ack`` is
+checked at full speed only. The windows of ``drain`` at seed 1 were these.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 28 24 24 24
+
+   * - Write
+     - Earliest n + 1
+     - Last edge with ``req_ready`` high
+     - Latest n + 1
+   * - Set at full speed (16)
+     - c + 3
+     - c + 4
+     - c + 8 or c + 9
+   * - Set, slow (8)
+     - c + 3
+     - c + 4
+     - c + 4
+
+A clear opened the port at edge c + 5 in every case, the latest m + 2 for
+each slow clear. The earliest side keeps one edge of slack, because the core
+side takes the write one edge after its second synchronizer flop. A design
+that closed the port at edge n itself, one edge early, therefore passes, and
+no port tells it from a design that makes the write one edge later.
+
 Surviving mutants
 =================
 
diff --git a/tb/README.rst b/tb/README.rst
index e7eb20e..bfa8926 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -99,12 +99,12 @@ Runs
        ``FIGURE throughput_permille`` (requests accepted per 1000 CORE_CLK
        cycles over 5000 cycles after 400 of warm-up) and ``FIGURE cycles``,
        then checks the counters of every slice.
-   * - ``+test=merge +then=ways``
+   * - ``+test=merge +then=ways,drain``
      - Bursts of 16 back-to-back requests to one word, one per opcode and one
        with response stalls: ``req_ready`` never low, four full entries, the
        four updates spread over no more than 12 cycles, and the counter steps
        16, 4, 12, 4 and 0. Then the victim choice and the queue bypass
-       (``ways``).
+       (``ways``), and drains in traffic (``drain``).
    * - ``+test=review``
      - One phase per finding of the design review: timeouts 1, 2 and 3 against
        merges with gaps, and a victim close with a merge in flight; lone
@@ -118,32 +118,36 @@ Runs
        may have closed it as victim; a merge burst; each reset alone on an idle, gated slice and
        then traffic; a memory reset with a hot word in traffic. Then the four
        runs below in turn, for the findings on the input queue.
-   * - ``+test=resets``
+   * - ``+test=resets +then=drain_reset``
      - Each reset alone in traffic with register accesses running; an access
        in the first cycle after each reset on the request and register ports;
        every combination of the three resets at their minimum lengths from a
-       random state.
+       random state. Then the core and register resets with drain set
+       (``drain_reset``).
    * - ``+test=sweep``
      - Minimum-length resets at each cycle of a register access (register,
        core and both), of an update crossing into MEM_CLK and of a response
        crossing back (memory, core and both), with combining disabled so that
        each request sends its update at once.
-   * - ``+test=channel``
+   * - ``+test=channel +then=drain_toggle``
      - The fabric end up 20 cycles after the block's end and the other way
        round, a memory reset on idle slices, a response that the fabric sends
        just after the block went down (200-cycle round trip) and the entry
        reused after it, error responses, and the fabric end lowered in traffic
        for 1, 3 and 10 cycles (held low until the block's end is seen down).
-   * - ``+test=starve +then=busy``
+       Then drain set and cleared in consecutive writes, and set across a
+       channel down and up (``drain_toggle``).
+   * - ``+test=starve +then=busy,drain_stall``
      - Requests queued in the top for slice 0 while a stream for slices 1 to
        7 arrives every cycle. Each must reach its channel within 16 cycles of
        the time it takes without the stream. Then BUSY with open entries and
-       with a full response path (``busy``).
-   * - ``+test=csr +then=timeout_slots``
+       with a full response path (``busy``), and BUSY bit 8 during a drain
+       with the response port stalled (``drain_stall``).
+   * - ``+test=csr +then=timeout_slots,drain_register``
      - Reset values, writes, read-only and unmapped addresses, counters
        against known traffic, BUSY, combining disabled, and the core and
        register resets. Then timeout closes against a stream of requests
-       (``timeout_slots``).
+       (``timeout_slots``), and the DRAIN register (``drain_register``).
    * - ``+test=random +seed=N``
      - Random rates, stalls, opcodes, hot words, round trips, withdrawn
        requests and error responses, with CONTROL and TIMEOUT written during
@@ -235,8 +239,8 @@ every slot. With the requests ahead still waiting, the other sets would
 share the slots that remain, and the groups could not run at one request per
 cycle, so the run lets them leave first.
 
-The tests ``ages``, ``ways``, ``busy`` and ``timeout_slots`` are described
-in *Appended tests and surviving mutants*.
+The tests ``ages``, ``ways``, ``busy`` and ``timeout_slots``, and the five
+drain tests, are described in *Appended tests and surviving mutants*.
 
 A bench may have twelve runs. The design description of the top lists seeds
 1 to 3 of ``+test=random`` with ``+test=counters``, and that of the slice
@@ -253,9 +257,9 @@ Tests in sequence
 
 A run can hold more than one test. ``+then`` names further tests, separated
 by commas, that follow the one named by ``+test`` after the same startup,
-and the checks at the end of the run come after the last of them. Four runs
-of the design description carry one such test each, so that the four fit
-within the twelve runs.
+and the checks at the end of the run come after the last of them. Six runs
+of the design description carry such tests, so that all of them fit within
+the twelve runs.
 
 Before each following test the bench stops its traffic and register loops,
 returns every fabric model to a 64-cycle round trip with no lag, errors or
@@ -264,12 +268,15 @@ CONTROL 1 and reads them back, and waits until every request is answered
 and BUSY reads 0. No reset is applied, so the counters and the scoreboard
 carry on from the test before.
 
-Only ``ages``, ``ways``, ``busy`` and ``timeout_slots`` may follow another
-test, since they count their minimum numbers of checks and values from
-their own start. Each also checks the counters of every slice against the
-bench's own counts, which hold only while no channel has gone down since the
-last core reset. The tests that they follow (``merge``, ``starve``, ``csr``
-and ``random`` at seed 1) leave the counters exact.
+Only ``ages``, ``ways``, ``busy``, ``timeout_slots`` and the drain tests may
+follow another test, since they count their minimum numbers of checks and
+values from their own start. The first four also check the counters of every
+slice against the bench's own counts, which hold only while no channel has
+gone down since the last core reset. The tests that they follow (``merge``,
+``starve``, ``csr`` and ``random`` at seed 1) leave the counters exact. The
+drain tests check no counter. Each stands last in its run, because
+``drain_toggle`` takes channels down and ``drain_reset`` applies core resets,
+and each ends with drain cleared.
 
 Running
 =======
diff --git a/tb/acu_tb.sv b/tb/acu_tb.sv
index 6d0e347..9d440b0 100644
--- a/tb/acu_tb.sv
+++ b/tb/acu_tb.sv
@@ -8,7 +8,9 @@ module acu_tb;
   localparam logic [15:0] REG_CONTROL = 16'h0004;
   localparam logic [15:0] REG_TIMEOUT = 16'h0008;
   localparam logic [15:0] REG_BUSY = 16'h000c;
-  localparam logic [31:0] ID_VALUE = 32'h4143_5501;
+  localparam logic [15:0] REG_DRAIN = 16'h0010;
+  localparam real REG_PERIOD = 5.0;
+  localparam logic [31:0] ID_VALUE = 32'h4143_5502;
 
   localparam int C_REQUESTS = 0;
   localparam int C_OPENS = 1;
@@ -18,6 +20,7 @@ module acu_tb;
 
   // clocks
   real core_period = 1.176;
+  real core_gap = 0;
   logic core_clk = 0;
   logic reg_clk = 0;
   logic [7:0] mem_clk = 0;
@@ -25,7 +28,11 @@ module acu_tb;
   initial begin
     if (!$value$plusargs("period_ns=%f", core_period))
       core_period = 1.176;
-    forever #(core_period / 2.0) core_clk = ~core_clk;
+    forever begin
+      #(core_period / 2.0) core_clk = ~core_clk;
+      if (!core_clk && core_gap > 0)
+        #(core_gap);
+    end
   end
 
   for (genvar k = 0; k < 8; k++) begin : g_mem_clock
@@ -347,6 +354,57 @@ module acu_tb;
     csr_ack_last = csr_ack && started;
   end
 
+  // drain watch
+
+  // Edge n, at which drain changes, is placed from the register port alone.
+  // The access crosses into CORE_CLK through two synchronizer flops behind
+  // the first REG_CLK edge that samples csr_req, so n is no earlier than two
+  // edges after the first CORE_CLK edge past it. The core side acknowledges
+  // once the write is done, and that level passes two REG_CLK flops before
+  // csr_ack is seen, so n comes before the REG_CLK edge two periods ahead of
+  // the one that sees csr_ack.
+  typedef struct {
+    real time_ns;
+    bit ready;
+    bit valid;
+  } port_sample_t;
+
+  port_sample_t port_log[$];
+  bit port_logging = 0;
+  bit port_closed = 0;
+  bit drain_state = 0;
+  realtime csr_first_sample = 0;
+  realtime csr_ack_sample = 0;
+  bit csr_req_sampled = 0;
+  realtime core_edge_time = 0;
+  int unsigned drain_tight_set = 0;
+  int unsigned drain_tight_clear = 0;
+
+  always @(posedge reg_clk) begin
+    if (csr_req && !csr_req_sampled)
+      csr_first_sample = $realtime;
+    csr_req_sampled = csr_req;
+    if (csr_req && csr_ack)
+      csr_ack_sample = $realtime;
+  end
+
+  always @(posedge core_clk) begin
+    core_edge_time = $realtime;
+    if (port_logging) begin
+      port_sample_t sample;
+      sample.time_ns = $realtime;
+      sample.ready = req_ready;
+      sample.valid = req_valid;
+      port_log.push_back(sample);
+    end
+    if (port_closed && core_rst_n && started) begin
+      if (req_ready)
+        fail("drain_port_closed", $sformatf("req_ready high with drain set (req_valid %0d)", req_valid));
+      else
+        pass("drain_port_closed");
+    end
+  end
+
   // common steps
 
   task automatic wait_core(int cycles);
@@ -450,7 +508,7 @@ module acu_tb;
     csr_wdata = wdata;
     csr_core_reset_seen = !core_rst_n;
     start = $realtime;
-    lenient = $realtime - core_release_time < 30.0 || $realtime - reg_release_time < 12.0;
+    lenient = $realtime - core_release_time < 30.0 || $realtime - reg_release_time < 12.0 || core_gap > 0;
     cycles = 0;
     forever begin
       @(posedge reg_clk);
@@ -2178,7 +2236,7 @@ module acu_tb;
     csr_expect(REG_BUSY, 0, "read_only_register");
     csr_write_register(16'h0160, 32'h1234);
     csr_expect(16'h0160, 0, "read_only_register");
-    unmapped = '{16'h0010, 16'h00fc, 16'h0114, 16'h011c, 16'h0200, 16'h8000, 16'hfffc, 16'h0005, 16'h0009, 16'h0102};
+    unmapped = '{16'h0014, 16'h00fc, 16'h0114, 16'h011c, 16'h0200, 16'h8000, 16'hfffc, 16'h0005, 16'h0009, 16'h0102};
     foreach (unmapped[i]) begin
       csr_write_register(unmapped[i], 32'hdead_be00);
       csr_expect(unmapped[i], 0, "unmapped_register");
@@ -2784,6 +2842,516 @@ module acu_tb;
     require("streams with entries expiring in them", own_checks("timeout_one_slot"), 4);
   endtask
 
+  // drain
+
+  function automatic int first_after(realtime t);
+    foreach (port_log[i])
+      if (port_log[i].time_ns > t + 0.0005)
+        return i;
+    return port_log.size();
+  endfunction
+
+  function automatic int first_from(realtime t);
+    foreach (port_log[i])
+      if (port_log[i].time_ns > t - 0.0005)
+        return i;
+    return port_log.size();
+  endfunction
+
+  // Waits for a REG_CLK edge such that an access started next is first
+  // sampled in the given sixteenth of a CORE_CLK period.
+  task automatic align_access(int bin);
+    realtime phase;
+    for (int i = 0; i < 400; i++) begin
+      @(posedge reg_clk);
+      phase = $realtime + 2 * REG_PERIOD - core_edge_time;
+      phase = phase - core_period * $floor(phase / core_period);
+      if (int'($floor(phase * 16 / core_period)) == bin)
+        return;
+    end
+  endtask
+
+  // edges between the last req_ready and the latest edge n + 1
+  int unsigned drain_margin[5];
+
+  // A write of DRAIN, with the port checked against the window in which the
+  // edge that changes drain can lie. A negative bin starts the write at once.
+  // A slow write stretches every CORE_CLK cycle by 12 REG_CLK cycles until
+  // the acknowledge, so that the acknowledge falls in the cycle after the
+  // core side took the write, and the window shrinks to that edge alone.
+  // The last request may then be taken after csr_ack.
+  task automatic drain_write(logic [31:0] value, int bin, bit slow, string label);
+    bit was_set;
+    int crossed;
+    int earliest;
+    int latest;
+    int last_high;
+    int first_high;
+    bit open_before;
+    bit late;
+    if (bin >= 0)
+      align_access(bin);
+    was_set = drain_state;
+    port_log.delete();
+    port_logging = 1;
+    if (!value[0])
+      port_closed = 0;
+    if (slow)
+      core_gap = 12 * REG_PERIOD;
+    csr_write_register(REG_DRAIN, value);
+    core_gap = 0;
+    wait_core(3);
+    if (value[0])
+      port_closed = 1;
+    drain_state = value[0];
+    port_logging = 0;
+
+    crossed = first_after(csr_first_sample);
+    earliest = crossed + 3;
+    latest = first_from(csr_ack_sample - 2 * REG_PERIOD);
+    if (earliest > latest || latest + 1 >= port_log.size()) begin
+      fail("drain_window", $sformatf("%s: no window for the edge of the write (csr_req sampled at %0.3f ns, csr_ack at %0.3f ns)",
+                                     label, csr_first_sample, csr_ack_sample));
+      return;
+    end
+    pass("drain_window");
+
+    // set: open through the earliest edge n + 1, closed after the latest
+    if (value[0] && !was_set) begin
+      open_before = 1;
+      for (int i = 0; i < crossed; i++)
+        if (!port_log[i].ready)
+          open_before = 0;
+      if (open_before) begin
+        first_high = -1;
+        for (int i = crossed; i <= earliest; i++)
+          if (!port_log[i].ready && first_high < 0)
+            first_high = i;
+        expect_true(first_high < 0, "drain_open_to_edge",
+                    $sformatf("%s: req_ready low at %0.3f ns, before the earliest edge n + 1 at %0.3f ns",
+                              label, port_log[first_high < 0 ? 0 : first_high].time_ns, port_log[earliest].time_ns));
+      end
+      last_high = -1;
+      late = 0;
+      foreach (port_log[i])
+        if (port_log[i].ready) begin
+          last_high = i;
+          if (i > latest && !late) begin
+            late = 1;
+            fail("drain_bound", $sformatf("%s: req_ready high at %0.3f ns (req_valid %0d), %0d edges after the latest edge n + 1 at %0.3f ns, csr_ack seen at %0.3f ns",
+                                          label, port_log[i].time_ns, port_log[i].valid, i - latest, port_log[latest].time_ns, csr_ack_sample));
+          end
+        end
+      if (!late)
+        pass("drain_bound");
+      if (!slow)
+        expect_true(last_high < 0 || port_log[last_high].time_ns < csr_ack_sample, "drain_after_ack",
+                    $sformatf("%s: req_ready high at %0.3f ns, after csr_ack at %0.3f ns", label,
+                              port_log[last_high < 0 ? 0 : last_high].time_ns, csr_ack_sample));
+      if (last_high >= 0 && last_high <= latest)
+        drain_margin[latest - last_high < 4 ? latest - last_high : 4]++;
+      if (last_high == latest)
+        drain_tight_set++;
+    end
+
+    // clear: closed through the earliest edge m + 1, open by the latest m + 2
+    if (!value[0] && was_set) begin
+      first_high = -1;
+      foreach (port_log[i])
+        if (port_log[i].ready && first_high < 0)
+          first_high = i;
+      expect_true(first_high < 0 || first_high > earliest, "drain_closed_to_edge",
+                  $sformatf("%s: req_ready high at %0.3f ns, before the earliest edge m + 2 at %0.3f ns", label,
+                            port_log[first_high < 0 ? 0 : first_high].time_ns, port_log[earliest + 1].time_ns));
+      expect_true(first_high >= 0 && first_high <= latest + 1, "drain_resume",
+                  $sformatf("%s: req_ready still low at %0.3f ns, the latest edge m + 2, csr_ack seen at %0.3f ns", label,
+                            port_log[latest + 1].time_ns, csr_ack_sample));
+      if (first_high == latest + 1)
+        drain_tight_clear++;
+    end
+  endtask
+
+  // The read samples BUSY before its acknowledge, and no request is taken
+  // while drain is set, so a BUSY of 0 allows no request without its
+  // delivered response in the scoreboard at the acknowledge.
+  task automatic drain_busy(output logic [31:0] busy, input string label);
+    csr_read(REG_BUSY, busy);
+    expect_true(busy[31:9] == 0, "busy_upper_bits", $sformatf("%s: BUSY reads %h", label, busy));
+    if (busy == 0)
+      expect_true(outstanding_count() == 0, "drain_busy_empty",
+                  $sformatf("%s: BUSY reads 0 with %0d accepted requests still without a delivered response",
+                            label, outstanding_count()));
+    else if (outstanding_count() > 0)
+      pass("drain_busy_held");
+  endtask
+
+  task automatic drain_wait_empty(realtime limit, string label);
+    logic [31:0] busy;
+    realtime start;
+    start = $realtime;
+    forever begin
+      drain_busy(busy, label);
+      if (busy == 0) begin
+        pass("drain_busy_clear");
+        return;
+      end
+      if ($realtime - start > limit) begin
+        fail("drain_busy_clear", $sformatf("%s: BUSY reads %h %0.0f ns into the drain, %0d requests unanswered",
+                                           label, busy, limit, outstanding_count()));
+        report_outstanding(4);
+        return;
+      end
+      wait_core(4);
+    end
+  endtask
+
+  task automatic drain_resumed(string label);
+    int unsigned first;
+    first = total_accepted;
+    wait_core(60);
+    expect_true(total_accepted - first >= 10, "drain_traffic_resumed",
+                $sformatf("%s: %0d requests taken in the 60 cycles after drain was cleared", label, total_accepted - first));
+  endtask
+
+  // A drain test stops at its first failure, so that a design that never
+  // drains does not run each phase to its time limit.
+  task automatic drain_abandon(string name);
+    port_closed = 0;
+    drain_state = 0;
+    port_logging = 0;
+    core_gap = 0;
+    traffic_off();
+    rsp_stall_permille = 0;
+    csr_write_register(REG_DRAIN, 0);
+    $display("  %s stopped at its first failure", name);
+  endtask
+
+  // drain in mid-traffic, one window in each sixteenth of the clock phase
+  task automatic run_drain();
+    int unsigned failures_before;
+    int unsigned tight_set;
+    int unsigned tight_clear;
+    tight_set = drain_tight_set;
+    tight_clear = drain_tight_clear;
+    failures_before = failures;
+    for (int i = 0; i < 5; i++)
+      drain_margin[i] = 0;
+    for (int t = 0; t < 24; t++) begin
+      string label;
+      bit slow;
+      slow = t >= 16;
+      label = $sformatf("%sdrain %0d", slow ? "slow " : "", t);
+      traffic_off();
+      rsp_stall_permille = (t % 4 == 3) ? 300 : 0;
+      if (t % 4 == 2) begin
+        pick_hot(8, 8'hff);
+        hot_permille = 300;
+      end
+      for (int k = 0; k < 8; k++)
+        round_trip[k] = (t % 4 == 1) ? 96 : 64;
+      generator_on = 1;
+      wait_core(120 + $urandom_range(60, 0));
+      drain_write(1, slow ? -1 : t, slow, label);
+      drain_wait_empty(6000.0, label);
+      rsp_stall_permille = 0;
+      drain_write(0, slow ? -1 : (5 * t + 3) % 16, slow, label);
+      drain_resumed(label);
+      if (failures > failures_before) begin
+        drain_abandon("drain");
+        break;
+      end
+    end
+    traffic_off();
+    for (int k = 0; k < 8; k++)
+      round_trip[k] = 64;
+    wait_drained(5000.0, "drain");
+    wait_idle(3000.0, "drain");
+    $display("  last req_ready 0, 1, 2, 3 and 4 or more edges before the latest edge n + 1: %0d %0d %0d %0d %0d",
+             drain_margin[0], drain_margin[1], drain_margin[2], drain_margin[3], drain_margin[4]);
+    require("drain windows checked", own_checks("drain_bound"), 24);
+    require("port closed at the latest edge n + 1", drain_tight_set - tight_set, 1);
+    require("port opened at the latest edge m + 2", drain_tight_clear - tight_clear, 1);
+    require("BUSY reads with requests held", own_checks("drain_busy_held"), 32);
+    require("traffic resumed after a clear", own_checks("drain_traffic_resumed"), 24);
+    require("response values checked", total_values - values_at_start, 1000);
+  endtask
+
+  // With the response port stalled, every slice empties and the top holds
+  // the responses, so BUSY must read exactly bit 8.
+  task automatic stall_hold(string label, int reads);
+    logic [31:0] busy;
+    realtime start;
+    start = $realtime;
+    forever begin
+      drain_busy(busy, label);
+      if (busy[7:0] == 0)
+        break;
+      if ($realtime - start > 5000.0) begin
+        fail("drain_stall_slices", $sformatf("%s: BUSY reads %h with the response port stalled for %0.0f ns",
+                                             label, busy, $realtime - start));
+        return;
+      end
+      wait_core(8);
+    end
+    pass("drain_stall_slices");
+    for (int i = 0; i < reads; i++) begin
+      wait_core(40);
+      drain_busy(busy, label);
+      expect_true(outstanding_count() > 0, "drain_stall_held", $sformatf("%s: no response held at the top", label));
+      expect_true(busy == 32'h100, "drain_stall_top",
+                  $sformatf("%s: BUSY reads %h with %0d responses held at the top and every slice idle",
+                            label, busy, outstanding_count()));
+    end
+  endtask
+
+  task automatic run_drain_stall();
+    int id;
+    int unsigned first;
+    int unsigned failures_before;
+    failures_before = failures;
+
+    $display("one response held in the egress register");
+    rsp_stall_permille = 1000;
+    wait_core(2);
+    id = queue_request(random_address($urandom_range(7, 0), $urandom_range(31, 0)), OP_ADD);
+    wait_offered();
+    drain_write(1, $urandom_range(15, 0), 0, "one response held");
+    stall_hold("one response held", 4);
+    rsp_stall_permille = 0;
+    drain_wait_empty(3000.0, "one response held");
+    expect_true(requests[id].answered, "drain_stall_answered", "the held response was not delivered");
+    drain_write(0, $urandom_range(15, 0), 0, "one response held");
+    if (failures > failures_before) begin
+      drain_abandon("drain_stall");
+      return;
+    end
+
+    $display("responses of 100 requests held at the top");
+    rsp_stall_permille = 1000;
+    first = total_accepted;
+    for (int i = 0; i < 100; i++)
+      void'(queue_request(random_address(i % 8, $urandom_range(31, 0)), pick_opcode(4'hf)));
+    while (total_accepted - first < 50)
+      @(posedge core_clk);
+    drain_write(1, -1, 0, "responses held");
+    expect_true(offer.size() > 0, "drain_stall_traffic", "every request was taken before drain was set");
+    stall_hold("responses held", 6);
+    expect_true(outstanding_count() >= 40, "drain_stall_held",
+                $sformatf("%0d responses held at the top, at least 40 expected", outstanding_count()));
+    rsp_stall_permille = 0;
+    drain_wait_empty(5000.0, "responses held");
+    drain_write(0, $urandom_range(15, 0), 0, "responses held");
+    wait_drained(5000.0, "responses held");
+    wait_idle(3000.0, "drain stall");
+    require("BUSY reads of bit 8 alone", own_checks("drain_stall_top"), 10);
+    require("BUSY reads with requests held", own_checks("drain_busy_held"), 10);
+    require("response values checked", total_values - values_at_start, 101);
+  endtask
+
+  // consecutive writes, and drain across a channel down and up
+  task automatic run_drain_toggle();
+    logic [31:0] busy;
+    int channel;
+    int unsigned downs;
+    int unsigned failures_before;
+    string label;
+    failures_before = failures;
+
+    $display("drain set and cleared in consecutive writes");
+    generator_rate = 1000;
+    generator_on = 1;
+    wait_core(100);
+    for (int t = 0; t < 10; t++) begin
+      drain_write(1, t < 8 ? 2 * t : -1, t >= 8, "consecutive writes");
+      drain_write(0, -1, t >= 8, "consecutive writes");
+      wait_core($urandom_range(40, 10));
+    end
+    drain_resumed("consecutive writes");
+    drain_write(1, -1, 0, "repeated writes");
+    drain_write(1, -1, 0, "repeated writes");
+    csr_expect(REG_DRAIN, 1, "drain_register");
+    drain_write(0, -1, 0, "repeated writes");
+    drain_write(0, -1, 0, "repeated writes");
+    csr_expect(REG_DRAIN, 0, "drain_register");
+    drain_resumed("repeated writes");
+    if (failures > failures_before) begin
+      drain_abandon("drain_toggle");
+      return;
+    end
+
+    $display("drain set across a channel down and up");
+    generator_rate = 700;
+    for (int v = 0; v < 4; v++) begin
+      channel = $urandom_range(7, 0);
+      label = $sformatf("channel %0d down %s drain is set", channel, v % 2 == 0 ? "after" : "before");
+      downs = fabric_downs[channel];
+      wait_core(150);
+      if (v % 2 == 1) begin
+        @(posedge mem_clk[channel]);
+        #0.1;
+        fabric_up[channel] = 0;
+      end
+      drain_write(1, 4 * v + 1, 0, label);
+      if (v % 2 == 0) begin
+        @(posedge mem_clk[channel]);
+        #0.1;
+        fabric_up[channel] = 0;
+      end
+      wait_mem(channel, 12);
+      drain_busy(busy, label);
+      expect_true(busy[channel], "drain_channel_busy", $sformatf("%s: BUSY reads %h while the channel is down", label, busy));
+      @(posedge mem_clk[channel]);
+      #0.1;
+      fabric_up[channel] = 1;
+      wait_channels_up(1000.0);
+      wait_mem(channel, 2);
+      expect_true(fabric_downs[channel] > downs, "drain_channel_down", $sformatf("%s: the channel did not go down", label));
+      csr_expect(REG_DRAIN, 1, "drain_register");
+      drain_wait_empty(5000.0, label);
+      drain_write(0, 4 * v + 3, 0, label);
+      drain_resumed(label);
+      if (failures > failures_before) begin
+        drain_abandon("drain_toggle");
+        return;
+      end
+    end
+    traffic_off();
+    wait_drained(5000.0, "drain toggle");
+    wait_idle(3000.0, "drain toggle");
+    require("clear windows checked", own_checks("drain_resume"), 15);
+    require("channels down and up under drain", own_checks("drain_channel_down"), 4);
+    require("BUSY reads with requests held", own_checks("drain_busy_held"), 4);
+  endtask
+
+  // A request waits at the port across the reset. The core reset clears
+  // drain, so it must be taken once the reset ends; the register reset
+  // keeps drain set, so it must still wait.
+  task automatic drain_reset(bit core, bit register, string label);
+    int waiting;
+    realtime start;
+    waiting = held;
+    expect_true(waiting >= 0 && req_valid, "drain_reset_offer", $sformatf("%s: no request waits at the port", label));
+    if (waiting < 0)
+      return;
+    if (core) begin
+      port_closed = 0;
+      drain_state = 0;
+    end
+    #0.3;
+    pulse_minimum(core, 0, register);
+    if (core) begin
+      start = $realtime;
+      while (!requests[waiting].accepted && $realtime - start < 100.0)
+        @(posedge core_clk);
+      expect_true(requests[waiting].accepted && requests[waiting].accept_time - core_release_time <= 10 * core_period,
+                  "drain_reset_accept", $sformatf("%s: the waiting request was %s", label,
+                                                  requests[waiting].accepted ? $sformatf("taken %0.3f ns after the reset ended",
+                                                  requests[waiting].accept_time - core_release_time) : "not taken"));
+      csr_expect(REG_DRAIN, 0, "drain_reset_value");
+    end else begin
+      wait_core(40);
+      expect_true(!requests[waiting].accepted, "drain_register_reset",
+                  $sformatf("%s: a request was taken after the register reset with drain set", label));
+      csr_expect(REG_DRAIN, 1, "drain_register_reset");
+    end
+  endtask
+
+  task automatic run_drain_reset();
+    int unsigned failures_before;
+    failures_before = failures;
+    generator_rate = 1000;
+    generator_on = 1;
+
+    $display("core reset after a drain");
+    wait_core(150);
+    drain_write(1, 3, 0, "core reset after a drain");
+    drain_wait_empty(5000.0, "core reset after a drain");
+    drain_reset(1, 0, "core reset after a drain");
+    drain_resumed("core reset after a drain");
+    if (failures > failures_before) begin
+      drain_abandon("drain_reset");
+      return;
+    end
+
+    $display("core reset with drain set and responses held at the top");
+    rsp_stall_permille = 1000;
+    wait_core(120);
+    drain_write(1, 9, 0, "core reset with responses held");
+    wait_core(200);
+    drain_reset(1, 0, "core reset with responses held");
+    rsp_stall_permille = 0;
+    drain_resumed("core reset with responses held");
+    if (failures > failures_before) begin
+      drain_abandon("drain_reset");
+      return;
+    end
+    wait_channels_up(500.0);
+
+    $display("register reset with drain set");
+    wait_core(120);
+    drain_write(1, 12, 0, "register reset");
+    drain_reset(0, 1, "register reset");
+    drain_wait_empty(5000.0, "register reset");
+    drain_write(0, 6, 0, "register reset");
+    drain_resumed("register reset");
+    if (failures > failures_before) begin
+      drain_abandon("drain_reset");
+      return;
+    end
+
+    $display("core and register resets together with drain set");
+    wait_core(120);
+    drain_write(1, 1, 0, "both resets");
+    drain_reset(1, 1, "both resets");
+    drain_resumed("both resets");
+    traffic_off();
+    wait_channels_up(500.0);
+    wait_drained(5000.0, "drain reset");
+    wait_idle(3000.0, "drain reset");
+    require("requests taken after a core reset with drain set", own_checks("drain_reset_accept"), 3);
+    require("register resets with drain kept", own_checks("drain_register_reset"), 2);
+  endtask
+
+  // DRAIN read-back, and writes elsewhere that must not reach it
+  task automatic run_drain_register();
+    logic [15:0] others[8];
+    csr_expect(REG_ID, ID_VALUE, "id_register");
+    csr_expect(REG_DRAIN, 0, "drain_register");
+    generator_rate = 500;
+    generator_on = 1;
+    wait_core(50);
+    drain_write(32'hffff_ffff, -1, 0, "DRAIN write of ffffffff");
+    csr_expect(REG_DRAIN, 1, "drain_register");
+    others = '{16'h0011, 16'h0012, 16'h0013, 16'h0014, 16'h0090, 16'h0210, 16'h1010, 16'h8010};
+    foreach (others[i])
+      csr_expect(others[i], 0, "drain_alias");
+    drain_write(32'hffff_fffe, -1, 0, "DRAIN write of fffffffe");
+    csr_expect(REG_DRAIN, 0, "drain_register");
+    drain_resumed("DRAIN write of fffffffe");
+    drain_write(32'h8000_0001, -1, 0, "DRAIN write of 80000001");
+    csr_expect(REG_DRAIN, 1, "drain_register");
+    drain_write(0, -1, 0, "DRAIN write of 0");
+    csr_expect(REG_DRAIN, 0, "drain_register");
+
+    foreach (others[i])
+      csr_write_register(others[i], 32'hffff_ffff);
+    csr_write_register(REG_ID, 32'hffff_ffff);
+    csr_write_register(REG_BUSY, 32'hffff_ffff);
+    csr_write_register(REG_CONTROL, 32'hffff_ffff);
+    csr_expect(REG_CONTROL, 1, "control_register");
+    csr_write_register(REG_TIMEOUT, 32'hffff_ffff);
+    csr_expect(REG_TIMEOUT, 32'hff, "timeout_register");
+    set_timeout(32);
+    csr_expect(REG_DRAIN, 0, "drain_alias");
+    csr_expect(REG_ID, ID_VALUE, "id_register");
+    drain_resumed("writes of ffffffff to other addresses");
+    traffic_off();
+    wait_drained(3000.0, "drain register");
+    wait_idle(3000.0, "drain register");
+    require("DRAIN reads", own_checks("drain_register"), 5);
+    require("reads and writes beside DRAIN", own_checks("drain_alias"), 9);
+  endtask
+
   // tests in sequence
 
   function automatic realtime test_budget(string name);
@@ -2814,6 +3382,11 @@ module acu_tb;
       "ways": run_ways();
       "busy": run_busy();
       "timeout_slots": run_timeout_slots();
+      "drain": run_drain();
+      "drain_stall": run_drain_stall();
+      "drain_toggle": run_drain_toggle();
+      "drain_reset": run_drain_reset();
+      "drain_register": run_drain_register();
       default: fail("test", $sformatf("no test named %s", name));
     endcase
   endtask
@@ -2823,7 +3396,7 @@ module acu_tb;
   // may follow another.
   task automatic run_following(string name);
     case (name)
-      "ages", "ways", "busy", "timeout_slots": ;
+      "ages", "ways", "busy", "timeout_slots", "drain", "drain_stall", "drain_toggle", "drain_reset", "drain_register": ;
       default: begin
         fail("test", $sformatf("%s cannot follow another test", name));
         return;
