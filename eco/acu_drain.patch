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
