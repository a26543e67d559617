diff -ruN a/rtl/pnc.v b/rtl/pnc.v
--- a/rtl/pnc.v
+++ b/rtl/pnc.v
@@ -314,6 +314,7 @@
   wire [7:0]   start_txid;
   wire [3:0]   incomplete;
   wire [39:0]  word_index;
+  wire [3:0]   word_valid;
   wire [3:0]   accept;
   wire [3:0]   drop;
   wire [1:0]   accept_bank;
@@ -434,6 +435,7 @@
     .start_txid    (start_txid[1:0]),
     .incomplete    (incomplete[0]),
     .word_index    (word_index[9:0]),
+    .word_valid    (word_valid[0]),
     .accept        (accept[0]),
     .drop          (drop[0]),
     .accept_bank   (accept_bank),
@@ -465,6 +467,7 @@
     .start_txid    (start_txid[3:2]),
     .incomplete    (incomplete[1]),
     .word_index    (word_index[19:10]),
+    .word_valid    (word_valid[1]),
     .accept        (accept[1]),
     .drop          (drop[1]),
     .accept_bank   (accept_bank),
@@ -496,6 +499,7 @@
     .start_txid    (start_txid[5:4]),
     .incomplete    (incomplete[2]),
     .word_index    (word_index[29:20]),
+    .word_valid    (word_valid[2]),
     .accept        (accept[2]),
     .drop          (drop[2]),
     .accept_bank   (accept_bank),
@@ -527,6 +531,7 @@
     .start_txid    (start_txid[7:6]),
     .incomplete    (incomplete[3]),
     .word_index    (word_index[39:30]),
+    .word_valid    (word_valid[3]),
     .accept        (accept[3]),
     .drop          (drop[3]),
     .accept_bank   (accept_bank),
@@ -706,6 +711,7 @@
     .start_txid      (start_txid),
     .incomplete      (incomplete),
     .word_index      (word_index),
+    .word_valid      (word_valid),
     .accept          (accept),
     .drop            (drop),
     .accept_bank     (accept_bank),
diff -ruN a/rtl/pnc_ingest.v b/rtl/pnc_ingest.v
--- a/rtl/pnc_ingest.v
+++ b/rtl/pnc_ingest.v
@@ -12,6 +12,7 @@
   output     [1:0]  start_txid,
   output            incomplete,
   output     [9:0]  word_index,
+  output            word_valid,
   input             accept,
   input             drop,
   input      [1:0]  accept_bank,
@@ -146,6 +147,7 @@
   // must see a word that completes the chirp while it is still here.
   assign incomplete = counting && !(mid_word && at_last);
   assign word_index = last_index;
+  assign word_valid = mid_valid;
 
   // settings of the chirp that begins next
   reg [1:0]  pend_bank;
diff -ruN a/rtl/pnc_sequencer.v b/rtl/pnc_sequencer.v
--- a/rtl/pnc_sequencer.v
+++ b/rtl/pnc_sequencer.v
@@ -17,6 +17,7 @@
   input      [7:0]   start_txid,
   input      [3:0]   incomplete,
   input      [39:0]  word_index,
+  input      [3:0]   word_valid,
   output reg [3:0]   accept,
   output reg [3:0]   drop,
   output reg [1:0]   accept_bank,
@@ -68,7 +69,7 @@
   localparam [1:0] CLOSED = 2'd2;
   localparam [1:0] READY = 2'd3;
 
-  localparam [10:0] TIMEOUT_LAST = 11'd1199;
+  localparam [7:0] MISSED_LAST = 8'd176;
 
   integer k;
   integer p;
@@ -92,7 +93,6 @@
   reg [3:0]  entry_joined [0:1];
   reg [3:0]  entry_pending [0:1];
   reg [3:0]  entry_done [0:1];
-  reg [10:0] entry_age [0:1];
 
   // lanes
   reg [3:0] lane_valid;
@@ -110,6 +110,11 @@
   reg [7:0] window_left;
   reg [3:0] lat_mask;
 
+  // A lane that has not joined the newest chirp opens the next one from 1,024 - WINDOW cycles after
+  // its opening on, so that lanes within the window of each other meet again after a lost start.
+  reg [9:0] late_wait;
+  reg       late_opens;
+
   // estimator and readout hand-over
   reg [1:0] est_arm;
   reg [1:0] est_guard;
@@ -125,9 +130,23 @@
   wire [3:0] owes = lane_valid & (incomplete | accept);
   wire [3:0] restart = start_word & owes;
 
-  // The newest chirp counts as closed from the decision of its last word on,
-  // one edge before close_now moves its state.
-  wire       latest_open = latest_writing && (in_window || ((entry_pending[last_par] & owes) != 4'd0));
+  // A member is dropped at its 177th cycle without a word, counted from its start word, because its
+  // 1,024th word can then no longer come within 1,200 cycles of that start word. The counts are
+  // decided with the word in the ingest's second stage, as the completions are.
+  reg [7:0] lane_missed [0:3];
+
+  wire [3:0] timeout;
+
+  assign timeout[0] = !word_valid[0] && (lane_missed[0] == MISSED_LAST);
+  assign timeout[1] = !word_valid[1] && (lane_missed[1] == MISSED_LAST);
+  assign timeout[2] = !word_valid[2] && (lane_missed[2] == MISSED_LAST);
+  assign timeout[3] = !word_valid[3] && (lane_missed[3] == MISSED_LAST);
+
+  // A start word meets the decision of the word before it on its lane, so the newest chirp counts as
+  // closed for it from the edge that decides its last member's last word or time-out. A restart in
+  // that edge leaves the chirp open for the other lanes' starts of the same cycle.
+  wire       latest_open = latest_writing && !late_opens
+                        && (in_window || ((entry_pending[last_par] & owes & ~timeout) != 4'd0));
 
   wire [3:0] may_open = {4{set_enable}} & start_word & set_lane_mask;
   wire [3:0] opener = may_open & (latest_open ? latest_joined : 4'hf);
@@ -155,11 +174,6 @@
   wire [3:0] abandon_members = entry_members[next_par];
 
   // lanes leaving their chirp
-  wire [1:0] timeout;
-
-  assign timeout[0] = (entry_state[0] == WRITING) && (entry_age[0] == TIMEOUT_LAST);
-  assign timeout[1] = (entry_state[1] == WRITING) && (entry_age[1] == TIMEOUT_LAST);
-
   reg [3:0] drop_now;
   reg [3:0] leave_drop [0:1];
   reg [3:0] leave_all [0:1];
@@ -168,7 +182,7 @@
 
   always @* begin
     for (k = 0; k < 4; k = k + 1) begin
-      drop_now[k] = owes[k] && (timeout[lane_par[k]] || (abandon && (lane_par[k] == next_par)));
+      drop_now[k] = owes[k] && (timeout[k] || (abandon && (lane_par[k] == next_par)));
     end
     for (p = 0; p < 2; p = p + 1) begin
       for (k = 0; k < 4; k = k + 1) begin
@@ -183,15 +197,20 @@
     end
   end
 
-  // closing
+  // A chirp closes at the edge that decides its last member's last word or drop, the newest one not
+  // before the edge that ends its window. Pending lanes are valid in their chirp, so the ones that
+  // stay pending owe words and neither start again nor time out.
+  wire [3:0] stays = owes & ~start_word & ~timeout;
+  wire       window_holds = (in_window && !open_now && (window_left != 8'd1)) || (window_join != 4'd0);
+
   wire [1:0] close_now;
   wire [3:0] close_members0 = entry_members[0] & ~leave_drop[0];
   wire [3:0] close_members1 = entry_members[1] & ~leave_drop[1];
 
-  assign close_now[0] = (entry_state[0] == WRITING) && !(open_now && !next_par)
-                     && (timeout[0] || ((entry_pending[0] == 4'd0) && !(in_window && !last_par)));
-  assign close_now[1] = (entry_state[1] == WRITING) && !(open_now && next_par)
-                     && (timeout[1] || ((entry_pending[1] == 4'd0) && !(in_window && last_par)));
+  assign close_now[0] = (entry_state[0] == WRITING) && !(open_now && !next_par) && !(window_holds && !last_par)
+                     && ((entry_pending[0] & stays) == 4'd0);
+  assign close_now[1] = (entry_state[1] == WRITING) && !(open_now && next_par) && !(window_holds && last_par)
+                     && ((entry_pending[1] & stays) == 4'd0);
 
   // estimation in chirp order
   wire older_par = !last_par;
@@ -221,6 +240,8 @@
       in_window <= 1'b0;
       window_left <= 8'd0;
       lat_mask <= 4'd0;
+      late_wait <= 10'd0;
+      late_opens <= 1'b0;
       lane_valid <= 4'd0;
       lane_par <= 4'd0;
       owed0 <= 4'd0;
@@ -234,6 +255,8 @@
       accept_tune <= 128'd0;
       st_chirp <= 8'd0;
       st_absent <= 4'd0;
+      for (k = 0; k < 4; k = k + 1)
+        lane_missed[k] <= 8'd0;
       for (p = 0; p < 2; p = p + 1) begin
         entry_state[p] <= FREE;
         entry_chirp[p] <= 8'd0;
@@ -245,7 +268,6 @@
         entry_joined[p] <= 4'd0;
         entry_pending[p] <= 4'd0;
         entry_done[p] <= 4'd0;
-        entry_age[p] <= 11'd0;
       end
     end else begin
       accept <= join_now;
@@ -269,6 +291,14 @@
         window_left <= window_left - 8'd1;
       end
 
+      if (open_now) begin
+        late_wait <= {2'b11, ~set_window};
+        late_opens <= 1'b0;
+      end else if (late_wait != 10'd0) begin
+        late_wait <= late_wait - 10'd1;
+        late_opens <= (late_wait == 10'd1);
+      end
+
       // lanes
       for (k = 0; k < 4; k = k + 1) begin
         if (join_now[k]) begin
@@ -278,6 +308,11 @@
           lane_valid[k] <= 1'b0;
         end
 
+        if (join_now[k])
+          lane_missed[k] <= 8'd0;
+        else if (owes[k] && !word_valid[k])
+          lane_missed[k] <= lane_missed[k] + 8'd1;
+
         if (join_now[k] && !join_par)
           owed0[k] <= 1'b1;
         else if (done_hit[0][k] || leave_drop[0][k])
@@ -307,11 +342,7 @@
           entry_joined[p] <= open_join;
           entry_pending[p] <= open_join;
           entry_done[p] <= 4'd0;
-          entry_age[p] <= 11'd0;
         end else begin
-          if (entry_state[p] == WRITING)
-            entry_age[p] <= entry_age[p] + 11'd1;
-
           if ((join_par == p[0]) && !open_now) begin
             entry_members[p] <= (entry_members[p] & ~leave_drop[p]) | window_join;
             entry_joined[p] <= entry_joined[p] | window_join;
