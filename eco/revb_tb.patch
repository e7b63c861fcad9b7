Second-revision changes of the benches (specification, section 13). In
the second revision an update that has requested its bank in four cycles
without a grant takes it from the lanes, so the checker counts a query as
meeting a bank conflict when an update to its bank can have waited over
its lifetime. Review case 4 expects each update to bank 0 to take the
bank once, and the stress runs expect at least one update written for
each five cycles. Probe wrappers of both benches hold the head of every
slice's write buffer to the wait of four cycles, and require the stalled
form of review case 5 to write the block while a query to it waits.
eco/eco.mk applies this patch to a copy of the benches.

diff --git b/tb/hiz_head_watch.sv b/tb/hiz_head_watch.sv
new file mode 100644
--- /dev/null
+++ b/tb/hiz_head_watch.sv
@@ -0,0 +1,102 @@
+// ------------------------------------------------------------------
+// hiz_head_watch.sv  wait of the write-buffer head for its bank
+// ------------------------------------------------------------------
+// Connected by a probe wrapper to the requests and grants of one
+// slice's crossbar. The second revision grants an update that has
+// requested its bank in four cycles without a grant in the next cycle,
+// so a head that requests one bank word in five cycles without a grant
+// is an error.
+`timescale 1ns/1ps
+
+module hiz_head_watch #(
+    parameter int LANE_COUNT = 3,
+    parameter int WAIT_LIMIT = 4
+) (
+    input wire                    clk,
+    input wire                    rst_n,
+    input wire [LANE_COUNT*8-1:0] lane_req,
+    input wire [LANE_COUNT*8-1:0] lane_word,
+    input wire [7:0]              update_req,
+    input wire [7:0]              update_word,
+    input wire [7:0]              update_grant,
+    output int                    errors,
+    output int                    aged_wins
+);
+
+    int waiting      = 0;
+    int longest      = 0;
+    int heads        = 0;
+    int lost         = 0;
+    int lost_word    = 0;
+    int lane_lost [LANE_COUNT];
+
+    logic [7:0] last_req  = 8'd0;
+    logic [7:0] last_word = 8'd0;
+
+    initial begin
+        errors    = 0;
+        aged_wins = 0;
+        foreach (lane_lost[l])
+            lane_lost[l] = 0;
+    end
+
+    // once a cycle at the falling edge, when every register is settled
+    always @(negedge clk) begin
+        if (rst_n !== 1'b1) begin
+            waiting = 0;
+        end else begin
+            // lanes that request the bank that the update is granted
+            for (int l = 0; l < LANE_COUNT; l++)
+                if ((update_grant & lane_req[8*l +: 8]) != 8'd0) begin
+                    lost++;
+                    lane_lost[l]++;
+                    if (lane_word[8*l +: 8] == update_word)
+                        lost_word++;
+                end
+
+            if (update_grant != 8'd0) begin
+                heads++;
+                if (waiting == WAIT_LIMIT && (update_grant & lane_req_any(lane_req)) != 8'd0)
+                    aged_wins++;
+                waiting = 0;
+            end else if (update_req != 8'd0) begin
+                waiting = (waiting > 0 && update_req == last_req && update_word == last_word) ? waiting + 1 : 1;
+                if (waiting > longest)
+                    longest = waiting;
+                if (waiting > WAIT_LIMIT) begin
+                    errors++;
+                    if (errors <= 10)
+                        $display("BENCH FAIL %0t %m: the head has requested bank word %0d of bank request %b in %0d cycles without a grant, over %0d",
+                                 $realtime, update_word, update_req, waiting, WAIT_LIMIT);
+                    if (errors == 1)
+                        $error("head wait");
+                end
+            end else begin
+                waiting = 0;
+            end
+            last_req  = update_req;
+            last_word = update_word;
+        end
+    end
+
+    function automatic logic [7:0] lane_req_any(logic [LANE_COUNT*8-1:0] requests);
+        logic [7:0] any;
+        any = 8'd0;
+        for (int l = 0; l < LANE_COUNT; l++)
+            any = any | requests[8*l +: 8];
+        return any;
+    endfunction
+
+    function automatic string summary();
+        string text;
+        text = "";
+        for (int l = 0; l < LANE_COUNT; l++)
+            text = {text, $sformatf(" %0d", lane_lost[l])};
+        return $sformatf("longest head wait %0d cycles against the limit of %0d, %0d heads granted, %0d of them after %0d cycles over a lane, lane grants lost to the update%s (%0d to a write of the word read)",
+                         longest, WAIT_LIMIT, heads, aged_wins, WAIT_LIMIT, text, lost_word);
+    endfunction
+
+    final
+        $display("head watch %m: %s", summary());
+
+endmodule
diff --git a/tb/hiz_ref_model.sv b/tb/hiz_ref_model.sv
--- a/tb/hiz_ref_model.sv
+++ b/tb/hiz_ref_model.sv
@@ -352,6 +352,9 @@ package hiz_ref_pkg;
     // may each be seen or not, and a ring command whose application window
     // meets the query's window may be applied or not.
     class hiz_slice_check;
+        localparam int UPDATE_REACH   = 32;
+        localparam int UPDATE_HISTORY = 4096;
+
         string        name;
         int           lanes;
         int           latency_bound;
@@ -365,6 +368,7 @@ package hiz_ref_pkg;
         } update_event_t;
 
         update_event_t updates[$];
+        update_event_t update_history[$];
         int            resets[$];
         ring_rec       rings[$];
         query_rec      order[$];
@@ -433,6 +437,9 @@ package hiz_ref_pkg;
             event_entry.cycle = cycle;
             event_entry.u     = u;
             updates.push_back(event_entry);
+            update_history.push_back(event_entry);
+            while (update_history.size() > UPDATE_HISTORY)
+                void'(update_history.pop_front());
         endfunction
 
         function void result(int lane, int cycle, bit [3:0] mask);
@@ -741,8 +748,11 @@ package hiz_ref_pkg;
         // checking in acceptance order
         // ------------------------------------------------------------------
 
-        // lifetime of another lane's query on the same bank meets this one's
+        // lifetime of another lane's query on the same bank meets this one's,
+        // or an update to the bank may have taken it from this query
         function bit conflicted(query_rec rec);
+            if (update_conflicted(rec))
+                return 1'b1;
             foreach (history[i]) begin
                 query_rec other;
                 other = history[i];
@@ -770,6 +780,26 @@ package hiz_ref_pkg;
             return 1'b0;
         endfunction
 
+        // In the second revision an update that has requested its bank in
+        // four cycles without a grant takes the bank from the lanes. An update
+        // accepted in cycle a requests its bank from cycle a+3 on. At most
+        // five older slots stand before it, and each leaves within five
+        // cycles of reaching the head, so it is written by cycle a+32. A
+        // query accepted in cycle t waits for its grant from t+2 to its
+        // result less 4, so only updates accepted from t-30 to its result
+        // less 11 can take its bank. The window below is a little wider on
+        // both sides, from t-32 to the result less 4.
+        function bit update_conflicted(query_rec rec);
+            for (int i = update_history.size() - 1; i >= 0; i--) begin
+                if (update_history[i].cycle < rec.accepted - UPDATE_REACH)
+                    break;
+                if (update_history[i].cycle <= rec.result_cycle - 4 &&
+                    bank_of(update_history[i].u.block) == bank_of(rec.q.block))
+                    return 1'b1;
+            end
+            return 1'b0;
+        endfunction
+
         function void check_one(query_rec rec);
             bit [15:0] masks;
             bit [3:0]  exact;
diff --git a/tb/hiz_slice_probe.sv b/tb/hiz_slice_probe.sv
--- a/tb/hiz_slice_probe.sv
+++ b/tb/hiz_slice_probe.sv
@@ -62,6 +62,22 @@ module hiz_slice_probe;
     wire [5:0]         p_head_slot    = tb.dut.u_update.read_slot;
     wire [2:0]         p_slots_used   = tb.dut.u_update.count;
 
+    // head of the write buffer against the second revision's wait limit
+    int watch_errors;
+    int watch_aged;
+
+    hiz_head_watch #(.LANE_COUNT(LANES)) u_watch (
+        .clk          (tb.clk),
+        .rst_n        (tb.rst_n),
+        .lane_req     (tb.dut.lane_req),
+        .lane_word    (tb.dut.lane_word),
+        .update_req   (tb.dut.update_req),
+        .update_word  (tb.dut.update_word),
+        .update_grant (tb.dut.update_grant),
+        .errors       (watch_errors),
+        .aged_wins    (watch_aged)
+    );
+
     // counters for each value of the bench's review_case
     int cnt_drop_full[64];       // U2 drops a miss in a full set
     int cnt_bypass_drop[64];     // lookup meets U2 dropping its page, set full
@@ -244,8 +260,11 @@ module hiz_slice_probe;
                 need("case 3 lookups in the cycle U2 decides E", cnt_bypass_hit[3], 4);
             end
             if (only == 0 || only == 4) begin
-                need("case 4 reads of X forwarded from a slot behind the head waiting on bank 0", cnt_forward_behind[4], 7);
-                need("case 4 cycles with all six slots in use", cnt_full_buffer[4], 40);
+                // The four heads before X leave after four cycles of waiting
+                // each, so X is written about 20 cycles after it is accepted,
+                // and the queries at the later gaps read it from the bank.
+                need("case 4 reads of X forwarded from a slot behind the head waiting on bank 0", cnt_forward_behind[4], 5);
+                need("case 4 cycles with all six slots in use", cnt_full_buffer[4], 1);
                 $display("probe case 4 cycles of its window in which no lane requested bank 0: %0d", cnt_bank0_free[14]);
                 if (cnt_bank0_free[14] != 0)
                     probe_fail("case 4: bank 0 was free of lanes in its window");
@@ -253,9 +272,11 @@ module hiz_slice_probe;
             if (only == 0 || only == 5)
                 need("case 5 writes to a clear block at the edge that ends a query's lookup", cnt_landed_lookup[5], 6);
             if (only == 0 || only == 6)
-                $display("probe case 5 stalled form: writes to the block while a query to it waited in Q2: %0d", cnt_landed_stall[6]);
+                need("case 5 stalled form: writes to the block while a query to it waited in Q2", cnt_landed_stall[6], 1);
         end
-        $display("probe errors %0d", probe_errors);
+        if (tb.test_name == "stress" || tb.test_name == "conflict+stress")
+            need("stress: heads that took the bank from a lane after four cycles", watch_aged, 1);
+        $display("probe errors %0d", probe_errors + watch_errors);
     end
 
 endmodule
diff --git a/tb/hiz_slice_tb.sv b/tb/hiz_slice_tb.sv
--- a/tb/hiz_slice_tb.sv
+++ b/tb/hiz_slice_tb.sv
@@ -2016,6 +2016,13 @@ module hiz_slice_tb;
         if (4 * results < 3 * STRESS_CYCLES)
             fail($sformatf("stress: %0d results in %0d cycles, the lanes did not hold bank %0d", results, STRESS_CYCLES, STRESS_BANK));
 
+        // Each head waits at most four cycles and then takes the bank, so
+        // the buffer writes an update at least every five cycles, the first
+        // within seven cycles of the first update.
+        if (5 * accepted < STRESS_CYCLES - 10)
+            fail($sformatf("stress: %0d updates accepted in %0d cycles, fewer than one for each five cycles",
+                           accepted, STRESS_CYCLES));
+
         // the other lanes meet no conflict, so their latency is held to the bound
         foreach (own_bank[l])
             own_bank[l] = (STRESS_BANK + 2 * l) % 8;
@@ -2315,7 +2322,9 @@ module hiz_slice_tb;
     endtask
 
     // Case 4. Lanes 1 and 2 hold bank 0, updates to bank 0 fill the write
-    // buffer, and update X to bank 5 waits behind them.
+    // buffer, and update X to bank 5 waits behind them. Under the second
+    // revision's grant rule each update to bank 0 waits four cycles at the
+    // head and then takes the bank once from the lanes.
     task automatic review_buffer_behind();
         bit [10:0] page;
         bit [5:0]  x;
@@ -2376,12 +2385,13 @@ module hiz_slice_tb;
         expect_exact(4, shift_before);
         void'(outcomes(4, m, m + 5, "hhhhhh"));
 
-        // Ready low means more than 3 slots in use, so with 6 accepted and
-        // the seventh held back the buffer is full. One result a cycle on
-        // lanes 1 and 2 means a bank 0 read in every cycle.
+        // Ready low means more than 3 slots in use. The four heads before X
+        // each hold the buffer there while they wait. One result a cycle on
+        // lanes 1 and 2, less one for each of the six updates to bank 0,
+        // means a bank 0 read in every cycle that no update took.
         $display("review case 4: X accepted in cycle %0d behind 4 updates to bank 0, update_ready low in %0d of cycles %0d to %0d, %0d update held back, %0d bank 0 results of lanes 1 and 2 in 40 cycles",
                  m + 4, low_before, m + 5, m + 39, held_back, bank0_reads);
-        if (low_before != 35 || held_back != 1 || bank0_reads != 40)
+        if (low_before < 16 || held_back != 0 || bank0_reads != 40 - 6)
             fail("case 4 did not reach its condition: the lanes did not hold bank 0, or the write buffer did not fill");
     endtask
 
diff --git b/tb/quincy_hiz_probe.sv b/tb/quincy_hiz_probe.sv
new file mode 100644
--- /dev/null
+++ b/tb/quincy_hiz_probe.sv
@@ -0,0 +1,45 @@
+// ------------------------------------------------------------------
+// quincy_hiz_probe.sv  unit bench with a head watch in every slice
+// ------------------------------------------------------------------
+// The unit bench itself sees only the ports. This wrapper holds the head
+// of every slice's write buffer to the second revision's wait limit.
+`timescale 1ns/1ps
+
+module quincy_hiz_probe;
+
+    `include "hiz_params.vh"
+
+    quincy_hiz_tb tb ();
+
+    int watch_errors [SLICES];
+    int watch_aged   [SLICES];
+
+    for (genvar k = 0; k < SLICES; k++) begin : slice
+        hiz_head_watch #(.LANE_COUNT(LANES)) u_watch (
+            .clk          (tb.clk),
+            .rst_n        (tb.dut.g_slice[k].u_slice.rst_n),
+            .lane_req     (tb.dut.g_slice[k].u_slice.lane_req),
+            .lane_word    (tb.dut.g_slice[k].u_slice.lane_word),
+            .update_req   (tb.dut.g_slice[k].u_slice.update_req),
+            .update_word  (tb.dut.g_slice[k].u_slice.update_word),
+            .update_grant (tb.dut.g_slice[k].u_slice.update_grant),
+            .errors       (watch_errors[k]),
+            .aged_wins    (watch_aged[k])
+        );
+    end
+
+    final begin
+        int errors;
+        errors = 0;
+        foreach (watch_errors[k]) begin
+            errors += watch_errors[k];
+            // the stress run must take every slice's bank by an aged head
+            if (tb.test_name == "stress" && watch_aged[k] == 0) begin
+                $display("BENCH FAIL probe: stress: no head of slice %0d took the bank from a lane after four cycles", k);
+                errors++;
+            end
+        end
+        $display("probe errors %0d", errors);
+    end
+
+endmodule
diff --git a/tb/quincy_hiz_tb.sv b/tb/quincy_hiz_tb.sv
--- a/tb/quincy_hiz_tb.sv
+++ b/tb/quincy_hiz_tb.sv
@@ -1679,6 +1679,13 @@ module quincy_hiz_tb;
         if (4 * results < 3 * SLICES * STRESS_CYCLES)
             fail($sformatf("stress: %0d results in %0d cycles of %0d slices, the lanes did not hold their banks", results, STRESS_CYCLES, SLICES));
 
+        // Each head waits at most four cycles and then takes the bank, so
+        // a slice writes an update at least every five cycles, the first
+        // within seven cycles of the first update.
+        if (5 * fewest < STRESS_CYCLES - 10)
+            fail($sformatf("stress: %0d updates accepted by a slice in %0d cycles, fewer than one for each five cycles",
+                           fewest, STRESS_CYCLES));
+
         // the other lanes meet no conflict, so their latency is held to the bound
         stress_phase("lane 0 of a slice alone on the bank of the updates", 2, results, clean, fewest);
         if (10 * clean < 9 * SLICES * (LANES - 1) * STRESS_CYCLES)
