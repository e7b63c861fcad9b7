Second revision of the culling slice: an update at the head of the write
buffer that has requested its bank in four cycles without a grant wins the
bank in the next cycle over every lane (specification, section 13).
The head slot gains a wait counter (u_update.head_wait), and each bank's
arbiter masks the lanes' requests while the update's request is aged, so
that its grant term reads update_req & (~lane_any | aged). The stall logic
is unchanged: every requester still stalls on its own grant.
eco/eco.mk applies this patch to a copy of the frozen RTL.

--- a/rtl/hiz_bank_xbar.v
+++ b/rtl/hiz_bank_xbar.v
@@ -17,6 +17,7 @@
   output wire [LANE_COUNT*8-1:0]  lane_grant,
   input  wire [7:0]               update_req,
   input  wire [7:0]               update_word,
+  input  wire                     update_aged,
   output wire [7:0]               update_grant,
 
   // bank pins
@@ -42,24 +43,29 @@
   // one arbiter per bank
   // ------------------------------------------------------------------
 
-  // The grant of a bank depends on that bank's requests alone. Queries
-  // win over the update, and lanes take turns.
+  // The grant of a bank depends on that bank's requests and on the age
+  // of the update's request. Queries win over the update unless it is
+  // aged, and lanes take turns. An aged update takes the bank from every
+  // lane: the lanes' requests are masked before the arbiter, so the grant
+  // term reads update_req & (~lane_any | aged).
   generate
     for (b = 0; b < BANKS; b = b + 1) begin : bank
       wire [LANE_COUNT-1:0] request;
       wire [LANE_COUNT-1:0] grant;
       wire                  lane_any;
+      wire                  update_first;
       wire                  update_win;
       reg  [7:0]            address;
       integer               k;
 
       for (l = 0; l < LANE_COUNT; l = l + 1) begin : gather
-        assign request[l]           = lane_req[l*8 + b];
+        assign request[l]           = lane_req[l*8 + b] & ~update_first;
         assign lane_grant[l*8 + b]  = grant[l];
       end
 
-      assign lane_any   = |request;
-      assign update_win = update_req[b] & ~lane_any;
+      assign update_first = update_req[b] & update_aged;
+      assign lane_any     = |request;
+      assign update_win   = update_req[b] & ~lane_any;
 
       if (LANE_COUNT == 1) begin : single
         assign grant = request;
--- a/rtl/hiz_slice.v
+++ b/rtl/hiz_slice.v
@@ -147,6 +147,7 @@
   wire [7:0]              update_req;
   wire [7:0]              update_word;
   wire [7:0]              update_grant;
+  wire                    update_aged;
   wire [127:0]            write_data;
   wire                    write_valid;
   wire [4:0]              write_frame;
@@ -308,6 +309,7 @@
     .bank_word      (update_word),
     .write_data     (write_data),
     .bank_grant     (update_grant),
+    .head_aged      (update_aged),
     .write_valid    (write_valid),
     .write_frame    (write_frame),
     .write_block    (write_block),
@@ -332,6 +334,7 @@
     .lane_grant    (lane_grant),
     .update_req    (update_req),
     .update_word   (update_word),
+    .update_aged   (update_aged),
     .update_grant  (update_grant),
     .bank_addr     (bank_addr),
     .bank_ce       (bank_ce),
--- a/rtl/hiz_update_pipe.v
+++ b/rtl/hiz_update_pipe.v
@@ -42,6 +42,7 @@
   output wire [7:0]           bank_word,
   output wire [127:0]         write_data,
   input  wire [7:0]           bank_grant,
+  output wire                 head_aged,
   output wire                 write_valid,
   output wire [4:0]           write_frame,
   output wire [5:0]           write_block,
@@ -264,6 +265,28 @@
     head_block <= head_block_next;
   end
 
+  // Second revision: the head counts the cycles in which it requested its
+  // bank without a grant. After four such cycles it is aged, and the
+  // crossbar grants it the bank over every lane in the next cycle. A
+  // grant, or a cycle without a request, starts the count again, so the
+  // count never passes 4.
+  reg  [2:0]         head_wait;
+  wire               head_waiting;
+
+  assign head_waiting = (|bank_req) & ~grant;
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      head_wait <= 3'd0;
+    end else if (head_waiting) begin
+      head_wait <= head_wait + 3'd1;
+    end else begin
+      head_wait <= 3'd0;
+    end
+  end
+
+  assign head_aged = head_wait[2];
+
   assign bank_word   = {head_frame, head_block[5:3]};
   assign write_data  = head_data;
   assign write_valid = grant;
