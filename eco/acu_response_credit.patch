diff --git a/rtl/acu_response_skid.v b/rtl/acu_response_skid.v
--- a/rtl/acu_response_skid.v
+++ b/rtl/acu_response_skid.v
@@ -46,7 +46,8 @@
     end
 
     // one credit per free slot not yet granted, at most one a cycle
-    assign committed = {2'b00, head_valid} + {2'b00, tail_valid} + {1'b0, granted};
+    // a slot freed by this cycle's take is granted at once
+    assign committed = {2'b00, head_valid & ~head_take} + {2'b00, tail_valid} + {1'b0, granted};
     assign credit_next = link_up & (committed < 3'd2);
     assign granted_used = arrival_valid & (granted != 2'd0);
 
diff --git a/tb/EXTRA.rst b/tb/EXTRA.rst
--- a/tb/EXTRA.rst
+++ b/tb/EXTRA.rst
@@ -197,6 +197,52 @@
 that closed the port at edge n itself, one edge early, therefore passes, and
 no port tells it from a design that makes the write one edge later.
 
+Response link tests
+===================
+
+Each slice's response link ends in a two-entry skid buffer at the top, which
+grants the slice two credits. A response sent at edge n leaves the skid
+buffer at edge n + 2 at the earliest, and its credit can be used by the slice
+for edge n + 4, so one slice delivers at most two responses in every four
+cycles (*Crevasse-ACU plan*, section Sizes and margins, Top skid buffer).
+Two tests measure that loop at the response port. Both run after ``drain``,
+check no counter and end with TIMEOUT 32 and BUSY read back as 0.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 14 22 40 24
+
+   * - Test
+     - Run that holds it
+     - What the test covers
+     - Rule of *Crevasse-ACU at its ports*
+   * - ``response_rate``
+     - ``+test=merge +then=ways,drain,response_rate,response_spacing``
+     - At TIMEOUT 255 one fetch-add is offered in every cycle, each to one of
+       eight words of a random slice, in eight different sets. After 1500
+       cycles the slice must deliver at least 1996 responses in the next
+       4000 cycles.
+     - Throughput, the bound of 0.5 response per cycle for one slice.
+   * - ``response_spacing``
+     - ``+test=merge +then=ways,drain,response_rate,response_spacing``
+     - After a core reset, at TIMEOUT 255, four fetch-adds to one word are
+       taken at four consecutive edges and fill one entry, whose update the
+       fabric answers after 64 MEM_CLK cycles. The four responses must leave
+       the response port exactly 1, 3 and 1 cycles apart. The same follows on
+       every other slice from an idle block.
+     - Throughput, and responses of one entry in arrival order.
+
+The first two responses of an entry use the two credits, and the third and
+fourth use the credits of the first and second, four edges after each was
+sent. Nothing else is in flight, so every response takes the same path from
+the skid buffer to the response port, and the gaps at the port are those at
+the link. A credit returned one edge later gives gaps of 1, 4 and 1.
+
+Under the load of ``response_rate`` the slice's output queue never runs
+empty, so the link carries 2000 responses in the window, which is
+1000 whole loops. The bound of 1996 allows two loops in which the queue ran
+empty. A five-cycle loop gives 1600.
+
 Surviving mutants
 =================
 
diff --git a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -99,12 +99,14 @@
        ``FIGURE throughput_permille`` (requests accepted per 1000 CORE_CLK
        cycles over 5000 cycles after 400 of warm-up) and ``FIGURE cycles``,
        then checks the counters of every slice.
-   * - ``+test=merge +then=ways,drain``
+   * - ``+test=merge +then=ways,drain,response_rate,response_spacing``
      - Bursts of 16 back-to-back requests to one word, one per opcode and one
        with response stalls: ``req_ready`` never low, four full entries, the
        four updates spread over no more than 12 cycles, and the counter steps
        16, 4, 12, 4 and 0. Then the victim choice and the queue bypass
-       (``ways``), and drains in traffic (``drain``).
+       (``ways``), drains in traffic (``drain``), and the response link of one
+       slice at full load (``response_rate``) and for a single entry
+       (``response_spacing``).
    * - ``+test=review``
      - One phase per finding of the design review: timeouts 1, 2 and 3 against
        merges with gaps, and a victim close with a merge in flight; lone
@@ -239,8 +241,9 @@
 share the slots that remain, and the groups could not run at one request per
 cycle, so the run lets them leave first.
 
-The tests ``ages``, ``ways``, ``busy`` and ``timeout_slots``, and the five
-drain tests, are described in *Appended tests and surviving mutants*.
+The tests ``ages``, ``ways``, ``busy`` and ``timeout_slots``, the five
+drain tests and the two response link tests are described in *Appended tests
+and surviving mutants*.
 
 A bench may have twelve runs. The design description of the top lists seeds
 1 to 3 of ``+test=random`` with ``+test=counters``, and that of the slice
@@ -268,15 +271,16 @@
 and BUSY reads 0. No reset is applied, so the counters and the scoreboard
 carry on from the test before.
 
-Only ``ages``, ``ways``, ``busy``, ``timeout_slots`` and the drain tests may
-follow another test, since they count their minimum numbers of checks and
-values from their own start. The first four also check the counters of every
-slice against the bench's own counts, which hold only while no channel has
-gone down since the last core reset. The tests that they follow (``merge``,
-``starve``, ``csr`` and ``random`` at seed 1) leave the counters exact. The
-drain tests check no counter. Each stands last in its run, because
-``drain_toggle`` takes channels down and ``drain_reset`` applies core resets,
-and each ends with drain cleared.
+Only ``ages``, ``ways``, ``busy``, ``timeout_slots``, the drain tests and the
+response link tests may follow another test, since they count their minimum
+numbers of checks and values from their own start. The first four also check
+the counters of every slice against the bench's own counts, which hold only
+while no channel has gone down since the last core reset. The tests that they
+follow (``merge``, ``starve``, ``csr`` and ``random`` at seed 1) leave the
+counters exact. The drain tests and the response link tests check no counter.
+Every drain test ends with drain cleared. ``drain_toggle`` takes channels
+down, and ``drain_reset`` and ``response_spacing`` apply a core reset, so
+these three stand last in their runs.
 
 Running
 =======
diff --git a/tb/acu_tb.sv b/tb/acu_tb.sv
--- a/tb/acu_tb.sv
+++ b/tb/acu_tb.sv
@@ -3352,6 +3352,117 @@
     require("reads and writes beside DRAIN", own_checks("drain_alias"), 9);
   endtask
 
+  // response link of one slice
+
+  function automatic int cycles_between(realtime earlier, realtime later);
+    return int'($floor((later - earlier) / core_period + 0.5));
+  endfunction
+
+  // The slice sends the first two responses of an entry on the link's two
+  // credits and each later one on a credit that returns four edges after its
+  // response was sent. The top adds the same delay to each, so the four
+  // leave the response port 1, 3 and 1 cycles apart.
+  task automatic spacing_trial(int slice, string label);
+    longint unsigned word;
+    int ids[4];
+    int accepted_gaps[3];
+    int gaps[3];
+    int uid;
+    bit one_entry;
+    word = random_address(slice, fresh_set(slice));
+    for (int i = 0; i < 4; i++)
+      ids[i] = queue_request(word, OP_ADD);
+    wait_offered();
+    for (int i = 0; i < 3; i++)
+      accepted_gaps[i] = cycles_between(requests[ids[i]].accept_time, requests[ids[i + 1]].accept_time);
+    expect_true(accepted_gaps[0] == 1 && accepted_gaps[1] == 1 && accepted_gaps[2] == 1, "spacing_offer",
+                $sformatf("%s: four requests taken %0d, %0d and %0d cycles apart", label,
+                          accepted_gaps[0], accepted_gaps[1], accepted_gaps[2]));
+    wait_answered(ids[3], 1000.0, "spacing_answer");
+    for (int i = 0; i < 3; i++)
+      wait_answered(ids[i], 100.0, "spacing_answer");
+
+    uid = requests[ids[0]].update;
+    one_entry = requests[ids[0]].state == RQ_GROUPED && updates[uid].size == 4;
+    for (int i = 1; i < 4; i++)
+      if (requests[ids[i]].state != RQ_GROUPED || requests[ids[i]].update != uid)
+        one_entry = 0;
+    expect_true(one_entry, "spacing_entry", $sformatf("%s: the four requests did not share one full entry", label));
+
+    for (int i = 0; i < 3; i++)
+      gaps[i] = cycles_between(requests[ids[i]].response_time, requests[ids[i + 1]].response_time);
+    $display("  %s: responses %0d, %0d and %0d cycles apart", label, gaps[0], gaps[1], gaps[2]);
+    expect_true(gaps[0] == 1 && gaps[1] == 3 && gaps[2] == 1, "response_spacing",
+                $sformatf("%s: the four responses of one entry left %0d, %0d and %0d cycles apart, 1, 3 and 1 expected",
+                          label, gaps[0], gaps[1], gaps[2]));
+  endtask
+
+  // The first entry follows a core reset and the others start from an
+  // idle block.
+  task automatic run_response_spacing();
+    $display("one full entry on each slice, the first after a core reset");
+    #0.3;
+    pulse_minimum(1, 0, 0);
+    wait_channels_up(500.0);
+    set_timeout(255);
+    wait_idle(3000.0, "after the core reset");
+    spacing_trial(0, "slice 0 after a core reset");
+    wait_idle(3000.0, "response spacing");
+    for (int k = 1; k < 8; k++) begin
+      spacing_trial(k, $sformatf("slice %0d", k));
+      wait_idle(3000.0, "response spacing");
+    end
+    set_timeout(32);
+    wait_idle(3000.0, "response spacing");
+    require("entries with their responses spaced", own_checks("response_spacing"), 8);
+    require("response values checked", total_values - values_at_start, 32);
+  endtask
+
+  // One request in every cycle, each a fetch-add to one of eight words of
+  // one slice in different sets, keeps that slice's output queue full, so
+  // its response link carries two responses in every four cycles, exactly
+  // 2000 in the window. The bound allows two loops in which the queue ran
+  // empty.
+  task automatic run_response_rate();
+    int slice;
+    int first;
+    int count;
+    int unsigned full_before;
+    realtime window_start;
+    realtime window_end;
+    real rate;
+    slice = $urandom_range(7, 0);
+    set_timeout(255);
+    for (int i = 0; i < 8; i++)
+      special_addresses.push_back(random_address(slice, fresh_set(slice)));
+    special_period = 1;
+    generator_opcodes = 1 << OP_ADD;
+    full_before = group_sizes[4];
+    first = request_next;
+    generator_on = 1;
+    wait_core(1500);
+    window_start = $realtime;
+    wait_core(4000);
+    window_end = $realtime;
+    traffic_off();
+    wait_drained(5000.0, "response rate");
+
+    count = 0;
+    for (int id = first; id < request_next; id++)
+      if (requests[id].answered && requests[id].slice == slice &&
+          requests[id].response_time > window_start && requests[id].response_time <= window_end)
+        count++;
+    rate = count / 4000.0;
+    $display("  slice %0d: %0d responses in 4000 cycles, %0.3f per cycle, %0d full entries", slice, count, rate,
+             group_sizes[4] - full_before);
+    expect_true(count >= 1996, "response_rate",
+                $sformatf("slice %0d: %0d responses in 4000 cycles (%0.3f per cycle), at least 1996 for 0.5 per cycle",
+                          slice, count, rate));
+    set_timeout(32);
+    wait_idle(3000.0, "response rate");
+    require("response values checked", total_values - values_at_start, count);
+  endtask
+
   // tests in sequence
 
   function automatic realtime test_budget(string name);
@@ -3387,6 +3498,8 @@
       "drain_toggle": run_drain_toggle();
       "drain_reset": run_drain_reset();
       "drain_register": run_drain_register();
+      "response_spacing": run_response_spacing();
+      "response_rate": run_response_rate();
       default: fail("test", $sformatf("no test named %s", name));
     endcase
   endtask
@@ -3396,7 +3509,8 @@
   // may follow another.
   task automatic run_following(string name);
     case (name)
-      "ages", "ways", "busy", "timeout_slots", "drain", "drain_stall", "drain_toggle", "drain_reset", "drain_register": ;
+      "ages", "ways", "busy", "timeout_slots", "drain", "drain_stall", "drain_toggle", "drain_reset", "drain_register",
+          "response_spacing", "response_rate": ;
       default: begin
         fail("test", $sformatf("%s cannot follow another test", name));
         return;
