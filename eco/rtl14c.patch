diff -ruN a/rtl/pnc.v b/rtl/pnc.v
--- a/rtl/pnc.v
+++ b/rtl/pnc.v
@@ -341,6 +341,7 @@
   wire [3:0]   ext_done;
   wire [3:0]   ext_done_parity;
   wire [3:0]   ext_busy;
+  wire [3:0]   ring_writing;
   wire         est_rd_bank;
   wire [5:0]   est_rd_index;
   wire [95:0]  est_rd_u;
@@ -445,6 +446,7 @@
     .ring_wr_en    (ring_wr_en[0]),
     .ring_wr_addr  (ring_wr_addr[10:0]),
     .ring_wr_data  (ring_wr_data[31:0]),
+    .ring_writing  (ring_writing[0]),
     .x_valid       (x_valid[0]),
     .x_data        (x_data[31:0]),
     .x_index       (x_index[7:0]),
@@ -477,6 +479,7 @@
     .ring_wr_en    (ring_wr_en[1]),
     .ring_wr_addr  (ring_wr_addr[21:11]),
     .ring_wr_data  (ring_wr_data[63:32]),
+    .ring_writing  (ring_writing[1]),
     .x_valid       (x_valid[1]),
     .x_data        (x_data[63:32]),
     .x_index       (x_index[15:8]),
@@ -509,6 +512,7 @@
     .ring_wr_en    (ring_wr_en[2]),
     .ring_wr_addr  (ring_wr_addr[32:22]),
     .ring_wr_data  (ring_wr_data[95:64]),
+    .ring_writing  (ring_writing[2]),
     .x_valid       (x_valid[2]),
     .x_data        (x_data[95:64]),
     .x_index       (x_index[23:16]),
@@ -541,6 +545,7 @@
     .ring_wr_en    (ring_wr_en[3]),
     .ring_wr_addr  (ring_wr_addr[43:33]),
     .ring_wr_data  (ring_wr_data[127:96]),
+    .ring_writing  (ring_writing[3]),
     .x_valid       (x_valid[3]),
     .x_data        (x_data[127:96]),
     .x_index       (x_index[31:24]),
@@ -721,6 +726,7 @@
     .ext_done        (ext_done),
     .ext_done_parity (ext_done_parity),
     .ext_busy        (ext_busy),
+    .ring_writing    (ring_writing),
     .est_start       (est_start),
     .est_parity      (est_parity),
     .est_members     (est_members),
diff -ruN a/rtl/pnc_ingest.v b/rtl/pnc_ingest.v
--- a/rtl/pnc_ingest.v
+++ b/rtl/pnc_ingest.v
@@ -23,6 +23,7 @@
   output reg        ring_wr_en,
   output reg [10:0] ring_wr_addr,
   output reg [31:0] ring_wr_data,
+  output            ring_writing,
 
   output reg        x_valid,
   output reg [31:0] x_data,
@@ -146,6 +147,7 @@
   // A start word can follow the last word directly, so the sequencer
   // must see a word that completes the chirp while it is still here.
   assign incomplete = counting && !(mid_word && at_last);
+  assign ring_writing = out_write;
   assign word_index = last_index;
   assign word_valid = mid_valid;
 
diff -ruN a/rtl/pnc_sequencer.v b/rtl/pnc_sequencer.v
--- a/rtl/pnc_sequencer.v
+++ b/rtl/pnc_sequencer.v
@@ -28,6 +28,7 @@
   input      [3:0]   ext_done,
   input      [3:0]   ext_done_parity,
   input      [3:0]   ext_busy,
+  input      [3:0]   ring_writing,
 
   output reg         est_start,
   output reg         est_parity,
@@ -69,7 +70,9 @@
   localparam [1:0] CLOSED = 2'd2;
   localparam [1:0] READY = 2'd3;
 
-  localparam [7:0] MISSED_LAST = 8'd176;
+  // idle cycles a member may leave, counted from its own start word and from the opening
+  localparam [7:0] IDLE_OWN = 8'd176;
+  localparam [7:0] IDLE_OPENING = 8'd255;
 
   integer k;
   integer p;
@@ -130,17 +133,23 @@
   wire [3:0] owes = lane_valid & (incomplete | accept);
   wire [3:0] restart = start_word & owes;
 
-  // A member is dropped at its 177th cycle without a word, counted from its start word, because its
-  // 1,024th word can then no longer come within 1,200 cycles of that start word. The counts are
-  // decided with the word in the ingest's second stage, as the completions are.
-  reg [7:0] lane_missed [0:3];
+  // A member is dropped in the first cycle without a word once its 1,024th word can no longer come
+  // within 1,200 cycles of its own start word and within 1,279 cycles of the opening start word. A
+  // lane that joins W cycles after the opening may therefore leave min(176, 255 - W) idle cycles,
+  // which keeps the chirp's last word within 255 cycles of a lane that opened it and sent no gap,
+  // the spread that the ring's readout margin allows. The counts are decided with the word in the
+  // ingest's second stage, as the completions are.
+  reg [7:0] lane_idle_left [0:3];
+  reg [7:0] opening_left;
+
+  wire [7:0] join_idle = (opening_left > IDLE_OWN) ? IDLE_OWN : opening_left;
 
   wire [3:0] timeout;
 
-  assign timeout[0] = !word_valid[0] && (lane_missed[0] == MISSED_LAST);
-  assign timeout[1] = !word_valid[1] && (lane_missed[1] == MISSED_LAST);
-  assign timeout[2] = !word_valid[2] && (lane_missed[2] == MISSED_LAST);
-  assign timeout[3] = !word_valid[3] && (lane_missed[3] == MISSED_LAST);
+  assign timeout[0] = !word_valid[0] && (lane_idle_left[0] == 8'd0);
+  assign timeout[1] = !word_valid[1] && (lane_idle_left[1] == 8'd0);
+  assign timeout[2] = !word_valid[2] && (lane_idle_left[2] == 8'd0);
+  assign timeout[3] = !word_valid[3] && (lane_idle_left[3] == 8'd0);
 
   // A start word meets the decision of the word before it on its lane, so the newest chirp counts as
   // closed for it from the edge that decides its last member's last word or time-out. A restart in
@@ -255,8 +264,9 @@
       accept_tune <= 128'd0;
       st_chirp <= 8'd0;
       st_absent <= 4'd0;
+      opening_left <= 8'd0;
       for (k = 0; k < 4; k = k + 1)
-        lane_missed[k] <= 8'd0;
+        lane_idle_left[k] <= 8'd0;
       for (p = 0; p < 2; p = p + 1) begin
         entry_state[p] <= FREE;
         entry_chirp[p] <= 8'd0;
@@ -291,6 +301,12 @@
         window_left <= window_left - 8'd1;
       end
 
+      // a start decided in the next cycle comes one cycle after the opening start word
+      if (open_now)
+        opening_left <= IDLE_OPENING - 8'd1;
+      else if (opening_left != 8'd0)
+        opening_left <= opening_left - 8'd1;
+
       if (open_now) begin
         late_wait <= {2'b11, ~set_window};
         late_opens <= 1'b0;
@@ -309,9 +325,9 @@
         end
 
         if (join_now[k])
-          lane_missed[k] <= 8'd0;
+          lane_idle_left[k] <= open_now ? IDLE_OWN : join_idle;
         else if (owes[k] && !word_valid[k])
-          lane_missed[k] <= lane_missed[k] + 8'd1;
+          lane_idle_left[k] <= lane_idle_left[k] - 8'd1;
 
         if (join_now[k] && !join_par)
           owed0[k] <= 1'b1;
@@ -466,7 +482,10 @@
   end
 
   // Branch requests are registered and pass one more flop beside the gate,
-  // so every branch gets two edges after its last activity.
+  // so every branch gets two edges after its last activity. A ring write
+  // reaches its macro three lane edges after the ingest issues it, so the
+  // issuing cycle counts as activity, and the branch stops only after the
+  // macro has taken the write and its select is high again.
   reg [3:0] lane_request;
   reg       est_request;
   reg       rot_request;
@@ -477,7 +496,7 @@
       est_request <= 1'b0;
       rot_request <= 1'b0;
     end else begin
-      lane_request <= start_word | lane_valid | owed0 | owed1 | ext_busy | accept | drop;
+      lane_request <= start_word | lane_valid | owed0 | owed1 | ext_busy | accept | drop | ring_writing;
       est_request <= est_go || (est_arm != 2'd0) || est_start || (est_guard != 2'd0) || est_busy;
       rot_request <= rd_go || (rd_arm != 2'd0) || rd_start || (rd_guard != 2'd0) || rd_busy
                   || !(&wr_accepting);
