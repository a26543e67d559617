diff --git a/rtl/pnc.v b/rtl/pnc.v
index c4bd22d..ff6af63 100644
--- a/rtl/pnc.v
+++ b/rtl/pnc.v
@@ -68,6 +68,7 @@ module pnc #(
   wire core_rst_n_s;
   wire out_rst_n_s;
   wire reg_rst_n_s;
+  wire status_rst_n;
 
   pnc_occ #(
     .BRANCHES (7),
@@ -246,6 +247,14 @@ module pnc #(
     .rst_out_n (reg_rst_n_s)
   );
 
+  // core reset in the register domain, for the status copy
+  pnc_reset_sync u_status_rst_sync (
+    .clk       (rclk),
+    .rst_in_n  (core_rst_n),
+    .test_mode (test_mode),
+    .rst_out_n (status_rst_n)
+  );
+
   // register file
   wire         set_update;
   wire         set_enable;
@@ -271,6 +280,7 @@ module pnc #(
   ) u_regs (
     .rclk          (rclk),
     .reg_rst_n_s   (reg_rst_n_s),
+    .status_rst_n  (status_rst_n),
     .reg_req       (reg_req),
     .reg_we        (reg_we),
     .reg_addr      (reg_addr),
@@ -364,7 +374,8 @@ module pnc #(
   wire [7:0]   rd_chirp;
   wire         rd_busy;
   wire [7:0]   wr_chirp;
-  wire [10:0]  wr_word_max;
+  wire [3:0]   wr_members;
+  wire [39:0]  wr_word_index;
   wire         wr_open;
   wire         lost_pulse;
   wire [13:0]  lost_words;
@@ -396,6 +407,7 @@ module pnc #(
   wire [7:0]   fifo_wr_txid;
   wire [3:0]   fifo_wr_ready;
   wire [3:0]   fifo_wr_accepting;
+  wire [15:0]  fifo_wr_delivered;
 
   wire [3:0]   fifo_rd_valid;
   wire [511:0] fifo_rd_data;
@@ -407,6 +419,7 @@ module pnc #(
   wire [7:0]   fifo_rd_txid;
   wire [3:0]   fifo_rd_flush_req;
   wire         fifo_rd_take;
+  wire [3:0]   fifo_rd_deliver;
   wire         fifo_rd_flush;
 
   pnc_ingest u_ingest0 (
@@ -716,7 +729,8 @@ module pnc #(
     .rd_chirp        (rd_chirp),
     .rd_busy         (rd_busy),
     .wr_chirp        (wr_chirp),
-    .wr_word_max     (wr_word_max),
+    .wr_members      (wr_members),
+    .wr_word_index   (wr_word_index),
     .wr_open         (wr_open),
     .lost_pulse      (lost_pulse),
     .lost_words      (lost_words),
@@ -782,7 +796,8 @@ module pnc #(
     .rd_chirp       (rd_chirp),
     .rd_busy        (rd_busy),
     .wr_chirp       (wr_chirp),
-    .wr_word_max    (wr_word_max),
+    .wr_members     (wr_members),
+    .wr_word_index  (wr_word_index),
     .wr_open        (wr_open),
     .lost_pulse     (lost_pulse),
     .lost_words     (lost_words),
@@ -794,6 +809,7 @@ module pnc #(
     .as_rd_addr     (as_rd_addr),
     .wr_ready       (fifo_wr_ready),
     .wr_accepting   (fifo_wr_accepting),
+    .wr_delivered   (fifo_wr_delivered),
     .step           (step),
     .step_addr      (step_addr),
     .step_members   (step_members),
@@ -952,6 +968,7 @@ module pnc #(
     .wr_txid      (fifo_wr_txid[1:0]),
     .wr_ready     (fifo_wr_ready[0]),
     .wr_accepting (fifo_wr_accepting[0]),
+    .wr_delivered (fifo_wr_delivered[3:0]),
     .oclk_free    (oclk_free),
     .out_rst_n_s  (out_rst_n_s),
     .rd_valid     (fifo_rd_valid[0]),
@@ -963,6 +980,7 @@ module pnc #(
     .rd_chirp     (fifo_rd_chirp[7:0]),
     .rd_txid      (fifo_rd_txid[1:0]),
     .rd_take      (fifo_rd_take),
+    .rd_deliver   (fifo_rd_deliver[0]),
     .rd_flush_req (fifo_rd_flush_req[0]),
     .rd_flush     (fifo_rd_flush)
   );
@@ -982,6 +1000,7 @@ module pnc #(
     .wr_txid      (fifo_wr_txid[3:2]),
     .wr_ready     (fifo_wr_ready[1]),
     .wr_accepting (fifo_wr_accepting[1]),
+    .wr_delivered (fifo_wr_delivered[7:4]),
     .oclk_free    (oclk_free),
     .out_rst_n_s  (out_rst_n_s),
     .rd_valid     (fifo_rd_valid[1]),
@@ -993,6 +1012,7 @@ module pnc #(
     .rd_chirp     (fifo_rd_chirp[15:8]),
     .rd_txid      (fifo_rd_txid[3:2]),
     .rd_take      (fifo_rd_take),
+    .rd_deliver   (fifo_rd_deliver[1]),
     .rd_flush_req (fifo_rd_flush_req[1]),
     .rd_flush     (fifo_rd_flush)
   );
@@ -1012,6 +1032,7 @@ module pnc #(
     .wr_txid      (fifo_wr_txid[5:4]),
     .wr_ready     (fifo_wr_ready[2]),
     .wr_accepting (fifo_wr_accepting[2]),
+    .wr_delivered (fifo_wr_delivered[11:8]),
     .oclk_free    (oclk_free),
     .out_rst_n_s  (out_rst_n_s),
     .rd_valid     (fifo_rd_valid[2]),
@@ -1023,6 +1044,7 @@ module pnc #(
     .rd_chirp     (fifo_rd_chirp[23:16]),
     .rd_txid      (fifo_rd_txid[5:4]),
     .rd_take      (fifo_rd_take),
+    .rd_deliver   (fifo_rd_deliver[2]),
     .rd_flush_req (fifo_rd_flush_req[2]),
     .rd_flush     (fifo_rd_flush)
   );
@@ -1042,6 +1064,7 @@ module pnc #(
     .wr_txid      (fifo_wr_txid[7:6]),
     .wr_ready     (fifo_wr_ready[3]),
     .wr_accepting (fifo_wr_accepting[3]),
+    .wr_delivered (fifo_wr_delivered[15:12]),
     .oclk_free    (oclk_free),
     .out_rst_n_s  (out_rst_n_s),
     .rd_valid     (fifo_rd_valid[3]),
@@ -1053,6 +1076,7 @@ module pnc #(
     .rd_chirp     (fifo_rd_chirp[31:24]),
     .rd_txid      (fifo_rd_txid[7:6]),
     .rd_take      (fifo_rd_take),
+    .rd_deliver   (fifo_rd_deliver[3]),
     .rd_flush_req (fifo_rd_flush_req[3]),
     .rd_flush     (fifo_rd_flush)
   );
@@ -1072,6 +1096,7 @@ module pnc #(
     .rd_chirp      (fifo_rd_chirp[7:0]),
     .rd_txid       (fifo_rd_txid[1:0]),
     .rd_take       (fifo_rd_take),
+    .rd_deliver    (fifo_rd_deliver),
     .rd_flush_req  (fifo_rd_flush_req),
     .rd_flush      (fifo_rd_flush),
     .m_axis_tdata  (m_axis_tdata),
diff --git a/rtl/pnc_out_fifo.v b/rtl/pnc_out_fifo.v
index b71ffbb..4bbc754 100644
--- a/rtl/pnc_out_fifo.v
+++ b/rtl/pnc_out_fifo.v
@@ -13,6 +13,7 @@ module pnc_out_fifo (
     input  wire [1:0]   wr_txid,
     output reg          wr_ready,
     output wire         wr_accepting,
+    output wire [3:0]   wr_delivered,
     input  wire         oclk_free,
     input  wire         out_rst_n_s,
     output wire         rd_valid,
@@ -24,6 +25,7 @@ module pnc_out_fifo (
     output wire [7:0]   rd_chirp,
     output wire [1:0]   rd_txid,
     input  wire         rd_take,
+    input  wire         rd_deliver,
     output wire         rd_flush_req,
     input  wire         rd_flush
 );
@@ -52,6 +54,7 @@ module pnc_out_fifo (
     wire [3:0]   wr_seen_gray_sync;
     wire         wr_seen_up;
     wire         wr_seen_ack;
+    wire [3:0]   wr_delivered_gray;
 
     // read side
     reg  [3:0]   rd_bin;
@@ -60,6 +63,7 @@ module pnc_out_fifo (
     reg          rd_ack;
     reg          rd_run;
     reg  [3:0]   rd_seen_gray;
+    reg  [3:0]   rd_delivered_gray;
     wire [3:0]   rd_seen_gray_sync;
     wire         rd_seen_req;
 
@@ -201,4 +205,23 @@ module pnc_out_fifo (
         end
     end
 
+    // delivered member entries
+    // The count has no out reset, so that the write side can read it after one. The flush clears it,
+    // which happens only after the write side has stopped accepting and read it.
+    always @(posedge oclk_free) begin
+        if (rd_ack)
+            rd_delivered_gray <= 4'd0;
+        else if (rd_deliver)
+            rd_delivered_gray <= to_gray(from_gray(rd_delivered_gray) + 4'd1);
+    end
+
+    pnc_sync #(.WIDTH(4)) u_wr_delivered_sync (
+        .clk   (clk_free),
+        .rst_n (core_rst_n_s),
+        .d     (rd_delivered_gray),
+        .q     (wr_delivered_gray)
+    );
+
+    assign wr_delivered = from_gray(wr_delivered_gray);
+
 endmodule
diff --git a/rtl/pnc_packer.v b/rtl/pnc_packer.v
index 79bcd05..8a5d3d8 100644
--- a/rtl/pnc_packer.v
+++ b/rtl/pnc_packer.v
@@ -11,6 +11,7 @@ module pnc_packer (
     input  wire [7:0]   rd_chirp,
     input  wire [1:0]   rd_txid,
     output wire         rd_take,
+    output wire [3:0]   rd_deliver,
     input  wire [3:0]   rd_flush_req,
     output wire         rd_flush,
     output reg  [255:0] m_axis_tdata,
@@ -25,6 +26,7 @@ module pnc_packer (
     reg         odd_next;
     reg         hold_last;
     reg         hold_overflow;
+    reg         beat_entries;
     reg [1:0]   awake;
     reg [4:0]   idle_count;
     reg [3:0]   absent;
@@ -60,6 +62,12 @@ module pnc_packer (
     assign rd_take = load & ~odd_next & ~flush_any;
     assign rd_flush = ~packet_open;
 
+    // member entries delivered, lanes 0 and 1 with the even beat and lanes 2 and 3 with the odd one
+    wire taken = m_axis_tvalid & m_axis_tready & beat_entries;
+
+    assign rd_deliver[1:0] = {2{taken & odd_next}} & ~m_axis_tuser[5:4];
+    assign rd_deliver[3:2] = {2{taken & ~odd_next}} & ~m_axis_tuser[5:4];
+
     // The idle enable request comes from free-branch flops without a register of its own, and it stays
     // high for 16 cycles after the last work, so that the gap between back-to-back chirps costs no restart.
     wire work = packet_open | (|rd_valid);
@@ -74,6 +82,7 @@ module pnc_packer (
             odd_next <= 1'b0;
             hold_last <= 1'b0;
             hold_overflow <= 1'b0;
+            beat_entries <= 1'b0;
             awake <= 2'd0;
             idle_count <= 5'd16;
         end else begin
@@ -85,6 +94,11 @@ module pnc_packer (
                 hold_last <= |rd_last;
                 hold_overflow <= |rd_overflow;
             end
+            // a beat still waiting when a flush starts belongs to entries that the flush discards
+            if (load)
+                beat_entries <= ~flush_any & ~(odd_next ? hold_overflow : |rd_overflow);
+            else if (flush_any)
+                beat_entries <= 1'b0;
             awake <= {awake[0], busy};
 
             if (work)
diff --git a/rtl/pnc_readout.v b/rtl/pnc_readout.v
index 8b5aa54..d527a00 100644
--- a/rtl/pnc_readout.v
+++ b/rtl/pnc_readout.v
@@ -9,7 +9,8 @@ module pnc_readout (
   input      [7:0]  rd_chirp,
   output            rd_busy,
   input      [7:0]  wr_chirp,
-  input      [10:0] wr_word_max,
+  input      [3:0]  wr_members,
+  input      [39:0] wr_word_index,
   input             wr_open,
   output reg        lost_pulse,
   output reg [13:0] lost_words,
@@ -21,6 +22,7 @@ module pnc_readout (
   output reg [8:0]  as_rd_addr,
   input      [3:0]  wr_ready,
   input      [3:0]  wr_accepting,
+  input      [15:0] wr_delivered,
   output            step,
   output     [10:0] step_addr,
   output     [3:0]  step_members,
@@ -37,9 +39,18 @@ module pnc_readout (
 );
 
   localparam [10:0] RING_LAST = 11'd1535;
-  localparam [10:0] OVERFLOW_GAP = 11'd504;
-  localparam [11:0] SECOND_REACH = 12'd520;
-  localparam [10:0] LAST_WORD_REACH = 11'd503;
+
+  // A lane's word index leads its ring write by one edge, so each limit on
+  // it is one word above that of the overflow rule.
+  localparam [10:0] OVERFLOW_GAP = 11'd505;
+  localparam [11:0] SECOND_REACH = 12'd519;
+  localparam [10:0] LAST_WORD_REACH = 11'd504;
+
+  // The overflow rule acts one edge after its decision and cannot stop the
+  // first read of a chirp, two edges after the activation. A lane one chirp
+  // ahead at index 511 writes word 512 over word 0 in that cycle, so such a
+  // readout is abandoned before its first read.
+  localparam [9:0]  START_REACH = 10'd511;
   localparam        TAG_STAGES = 6;
 
   // active chirp
@@ -52,6 +63,8 @@ module pnc_readout (
   reg [3:0]  act_members;
   reg [1:0]  act_txid;
   reg [7:0]  act_chirp;
+  reg [7:0]  act_later;
+  reg        act_angles_done;
   reg        overflow_seen;
 
   // chirp waiting to start
@@ -61,6 +74,8 @@ module pnc_readout (
   reg [3:0]  pend_members;
   reg [1:0]  pend_txid;
   reg [7:0]  pend_chirp;
+  reg [7:0]  pend_later;
+  reg        pend_angles_done;
 
   // chirps opened while the output was not accepting
   reg        block_valid;
@@ -69,6 +84,14 @@ module pnc_readout (
   reg        angle_wait;
   reg        write_pending;
 
+  // member entries issued since the output last stopped accepting
+  reg [3:0]  issued0;
+  reg [3:0]  issued1;
+  reg [3:0]  issued2;
+  reg [3:0]  issued3;
+  reg [2:0]  accepted;
+  reg [5:0]  undelivered_sum;
+
   reg [TAG_STAGES-1:0] tag_valid;
   reg [1:0]  tag_slot [0:TAG_STAGES-1];
   reg        tag_write [0:TAG_STAGES-1];
@@ -81,6 +104,12 @@ module pnc_readout (
 
   wire       accepting = &wr_accepting;
   wire       room = &wr_ready;
+
+  // wr_ready keeps two entries free, for the closing entry and one entry in
+  // flight. Entries are issued at least four cycles apart, so the closing
+  // entry waits until the first three stages hold none.
+  wire       entry_near = (tag_valid[0] && tag_write[0]) || (tag_valid[1] && tag_write[1])
+                       || (tag_valid[2] && tag_write[2]);
   wire [7:0] sample = word[9:2];
   wire [7:0] sample_next = sample + 8'd1;
 
@@ -88,25 +117,33 @@ module pnc_readout (
   wire est_other = est_wr_parity != act_parity;
   wire angle_ready = est_other || (est_wr_count > {1'b0, sample});
   wire angle_next_ready = est_other || (est_wr_count > {1'b0, sample_next});
-  wire pend_angle_ready = (est_wr_parity != pend_parity) || (est_wr_count != 9'd0);
+  wire pend_est_other = est_wr_parity != pend_parity;
+  wire pend_angle_ready = pend_est_other || (est_wr_count != 9'd0);
+
+  // Chirp n + 2 writes the angles of chirp n. Once all 256 angles of a chirp
+  // are written or the estimator has moved on, a write count of its parity
+  // below 256 belongs to a later chirp.
+  wire act_angles_lost = act_angles_done && !est_other && !est_wr_count[8];
+  wire pend_angles_lost = pend_angles_done && !pend_est_other && !est_wr_count[8];
 
   // Word r of chirp n is overwritten by word r + 512 of chirp n + 1 or by
   // word r - 512 of chirp n + 2, so both chirps are compared with the same
   // gap of 8 words. The opening of chirp n + 2 alone is not a loss, because
   // readout in a run of chirps is still at about word 888 at that point.
+  // A ring is written only by chirps of its lane, so each lane of chirp n
+  // is judged by its own last chirp, counted in chirps after n (3 for three
+  // or more) while that chirp is the newest and kept once it is not.
   wire [7:0]  ahead = wr_chirp - act_chirp;
-  wire [11:0] word_limit = {1'b0, word} + {1'b0, OVERFLOW_GAP};
-  wire [11:0] writer_reach = {1'b0, wr_word_max} + SECOND_REACH;
+  // word + 505 and word - 519, kept beside word so that no adder stands in the decision
+  reg  [11:0] word_limit;
+  reg  [11:0] word_floor;
   wire        ahead_far = (ahead[7:2] != 6'd0) || (ahead == 8'd3);
-  wire        overflow_now = active && wr_open
-                          && (((ahead == 8'd1) && ({1'b0, wr_word_max} >= word_limit))
-                           || ((ahead == 8'd2) && (writer_reach >= {1'b0, word}))
-                           || ahead_far);
+  wire [1:0]  ahead_level = ahead_far ? 2'd3 : ahead[1:0];
 
   // issue decisions, one for all lanes
   wire running = active && !closing && !overflow_seen && accepting;
   wire word_go = running && fetched && room && !word[10];
-  wire close_go = active && closing && accepting && room;
+  wire close_go = active && closing && accepting && room && !entry_near;
   wire last_word = word_go && (word[9:0] == 10'd1023);
   wire chirp_end = last_word || close_go;
   wire sample_end = word_go && (word[1:0] == 2'd3);
@@ -122,7 +159,35 @@ module pnc_readout (
   wire       activation = pending && (!active || chirp_end);
   wire       activate_drop = activation && (!accepting || pend_blocked);
   wire       pend_far = (pend_ahead[7:2] != 6'd0) || (pend_ahead == 8'd3);
-  wire       pend_gone = pend_far || ((pend_ahead == 8'd2) && (wr_word_max >= LAST_WORD_REACH));
+  wire [1:0] pend_ahead_level = pend_far ? 2'd3 : pend_ahead[1:0];
+
+  // lanes of the active and the waiting chirp
+  reg [7:0] act_level;
+  reg [7:0] pend_level;
+  reg [3:0] lane_over;
+  reg [3:0] lane_start_hit;
+  reg [3:0] lane_gone;
+  reg [9:0] lane_word;
+  integer   k;
+
+  always @* begin
+    for (k = 0; k < 4; k = k + 1) begin
+      lane_word = wr_word_index[10*k +: 10];
+      act_level[2*k +: 2] = wr_members[k] ? ahead_level : act_later[2*k +: 2];
+      pend_level[2*k +: 2] = wr_members[k] ? pend_ahead_level : pend_later[2*k +: 2];
+      lane_over[k] = act_members[k]
+                  && (((act_level[2*k +: 2] == 2'd1) && ({2'b00, lane_word} >= word_limit))
+                   || ((act_level[2*k +: 2] == 2'd2) && (word_floor[11] || ({2'b00, lane_word} >= word_floor)))
+                   || (act_level[2*k +: 2] == 2'd3));
+      lane_start_hit[k] = pend_members[k] && (pend_level[2*k +: 2] == 2'd1) && (lane_word == START_REACH);
+      lane_gone[k] = pend_members[k]
+                  && ((pend_level[2*k +: 2] == 2'd3)
+                   || ((pend_level[2*k +: 2] == 2'd2) && ({1'b0, lane_word} >= LAST_WORD_REACH)));
+    end
+  end
+
+  wire       overflow_now = active && ((wr_open && (lane_over != 4'd0)) || act_angles_lost);
+  wire       pend_gone = (lane_gone != 4'd0) || pend_angles_lost;
   wire       activate_lost = activation && !activate_drop && wr_open && pend_gone;
   wire       activate_ok = activation && !activate_drop && !activate_lost;
   wire       fetch_first = activate_ok && pend_angle_ready;
@@ -133,9 +198,6 @@ module pnc_readout (
   wire [3:0]  lost_members = (activate_drop || activate_lost) ? pend_members : act_members;
   wire [2:0]  lost_count = {2'd0, lost_members[0]} + {2'd0, lost_members[1]}
                          + {2'd0, lost_members[2]} + {2'd0, lost_members[3]};
-  wire [12:0] lost_total = (lost_count[2] ? {lost_lane, 2'b00} : 13'd0)
-                         + (lost_count[1] ? {1'b0, lost_lane, 1'b0} : 13'd0)
-                         + (lost_count[0] ? {2'b00, lost_lane} : 13'd0);
 
   // a waiting chirp that the next rd_start replaces loses every word
   wire        pend_replace = rd_start && pending && !activation;
@@ -144,20 +206,44 @@ module pnc_readout (
   wire [12:0] replace_total = {replace_count, 10'd0};
   wire        lost_event = overflow_decide || (drop_now && !closing) || activate_drop || activate_lost;
 
+  // Entries issued but not delivered are taken one cycle after the output stops accepting, when every
+  // beat taken before the out reset has passed the synchronizer of the delivered counts, and summed
+  // into the lost words a cycle later.
+  wire        stop_read = accepted[2] && !accepted[1];
+  wire        issued_clear = !accepting && !accepted[0];
+  wire [3:0]  undelivered0 = issued0 - wr_delivered[3:0];
+  wire [3:0]  undelivered1 = issued1 - wr_delivered[7:4];
+  wire [3:0]  undelivered2 = issued2 - wr_delivered[11:8];
+  wire [3:0]  undelivered3 = issued3 - wr_delivered[15:12];
+  wire [5:0]  undelivered = {2'd0, undelivered0} + {2'd0, undelivered1}
+                          + {2'd0, undelivered2} + {2'd0, undelivered3};
+  // the two terms use separate bits, so they share one adder input
+  wire [13:0] other_total = (pend_replace ? {1'b0, replace_total} : 14'd0)
+                          | (stop_read ? {6'd0, undelivered_sum, 2'b00} : 14'd0);
+
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       active <= 1'b0;
       closing <= 1'b0;
       fetched <= 1'b0;
       word <= 11'd0;
+      word_limit <= {1'b0, OVERFLOW_GAP};
+      word_floor <= 12'd0 - SECOND_REACH;
       addr_next <= 11'd0;
       act_parity <= 1'b0;
       act_members <= 4'd0;
       act_txid <= 2'd0;
       act_chirp <= 8'd0;
+      act_later <= 8'd0;
+      act_angles_done <= 1'b0;
       overflow_seen <= 1'b0;
     end else begin
-      overflow_seen <= overflow_now && !chirp_end && !activation;
+      overflow_seen <= activation ? (activate_ok && (lane_start_hit != 4'd0)) : (overflow_now && !chirp_end);
+      act_later <= activation ? pend_level : act_level;
+      if (activation)
+        act_angles_done <= pend_angles_done || pend_est_other || est_wr_count[8];
+      else
+        act_angles_done <= act_angles_done || est_other || est_wr_count[8];
 
       if (drop_now)
         active <= 1'b0;
@@ -170,6 +256,8 @@ module pnc_readout (
         closing <= 1'b0;
         fetched <= fetch_first;
         word <= 11'd0;
+        word_limit <= {1'b0, OVERFLOW_GAP};
+        word_floor <= 12'd0 - SECOND_REACH;
         addr_next <= pend_base;
         act_parity <= pend_parity;
         act_members <= pend_members;
@@ -187,6 +275,8 @@ module pnc_readout (
           fetched <= 1'b1;
         if (word_go) begin
           word <= word + 11'd1;
+          word_limit <= word_limit + 12'd1;
+          word_floor <= word_floor + 12'd1;
           addr_next <= (addr_next == RING_LAST) ? 11'd0 : addr_next + 11'd1;
         end
       end
@@ -201,9 +291,14 @@ module pnc_readout (
       pend_members <= 4'd0;
       pend_txid <= 2'd0;
       pend_chirp <= 8'd0;
+      pend_later <= 8'd0;
+      pend_angles_done <= 1'b0;
       block_valid <= 1'b0;
       block_chirp <= 8'd0;
     end else begin
+      pend_later <= rd_start ? 8'd0 : pend_level;
+      pend_angles_done <= !rd_start && (pend_angles_done || pend_est_other || est_wr_count[8]);
+
       if (rd_start) begin
         pending <= 1'b1;
         pend_parity <= rd_parity;
@@ -245,17 +340,68 @@ module pnc_readout (
   end
 
   // status pulses
+  // The lost words are summed in the cycle after their event, from registered terms, because the
+  // sum behind the readout's decisions does not fit in one cycle. The other counts wait with them.
+  reg        event_lost;
+  reg [10:0] event_lane;
+  reg [2:0]  event_count;
+  reg [13:0] event_other;
+  reg [1:0]  event_overflow;
+  reg        event_dropped;
+
+  wire [12:0] lost_total = (event_count[2] ? {event_lane, 2'b00} : 13'd0)
+                         + (event_count[1] ? {1'b0, event_lane, 1'b0} : 13'd0)
+                         + (event_count[0] ? {2'b00, event_lane} : 13'd0);
+
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
+      event_lost <= 1'b0;
+      event_lane <= 11'd0;
+      event_count <= 3'd0;
+      event_other <= 14'd0;
+      event_overflow <= 2'd0;
+      event_dropped <= 1'b0;
       lost_pulse <= 1'b0;
       lost_words <= 14'd0;
       overflow_count <= 2'd0;
       dropped_pulse <= 1'b0;
     end else begin
-      lost_pulse <= lost_event || pend_replace;
-      lost_words <= (lost_event ? {1'b0, lost_total} : 14'd0) + (pend_replace ? {1'b0, replace_total} : 14'd0);
-      overflow_count <= {1'b0, overflow_decide || activate_lost} + {1'b0, pend_replace};
-      dropped_pulse <= drop_now || activate_drop;
+      event_lost <= lost_event || pend_replace || stop_read;
+      event_lane <= lost_lane;
+      event_count <= lost_event ? lost_count : 3'd0;
+      event_other <= other_total;
+      event_overflow <= {1'b0, overflow_decide || activate_lost} + {1'b0, pend_replace};
+      event_dropped <= drop_now || activate_drop;
+      lost_pulse <= event_lost;
+      lost_words <= {1'b0, lost_total} + event_other;
+      overflow_count <= event_overflow;
+      dropped_pulse <= event_dropped;
+    end
+  end
+
+  // issued member entries
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      issued0 <= 4'd0;
+      issued1 <= 4'd0;
+      issued2 <= 4'd0;
+      issued3 <= 4'd0;
+      accepted <= 3'd0;
+      undelivered_sum <= 6'd0;
+    end else begin
+      accepted <= {accepted[1:0], accepting};
+      undelivered_sum <= undelivered;
+      if (issued_clear) begin
+        issued0 <= 4'd0;
+        issued1 <= 4'd0;
+        issued2 <= 4'd0;
+        issued3 <= 4'd0;
+      end else if (sample_end) begin
+        issued0 <= issued0 + {3'd0, act_members[0]};
+        issued1 <= issued1 + {3'd0, act_members[1]};
+        issued2 <= issued2 + {3'd0, act_members[2]};
+        issued3 <= issued3 + {3'd0, act_members[3]};
+      end
     end
   end
 
diff --git a/rtl/pnc_regs.v b/rtl/pnc_regs.v
index 92ec4a7..5f63dd1 100644
--- a/rtl/pnc_regs.v
+++ b/rtl/pnc_regs.v
@@ -3,6 +3,7 @@ module pnc_regs #(
 ) (
     input  wire        rclk,
     input  wire        reg_rst_n_s,
+    input  wire        status_rst_n,
     input  wire        reg_req,
     input  wire        reg_we,
     input  wire [15:0] reg_addr,
@@ -232,13 +233,15 @@ module pnc_regs #(
 
     pnc_sync u_status_ack_sync (
         .clk(rclk),
-        .rst_n(reg_rst_n_s),
+        .rst_n(status_rst_n),
         .d(status_req_d),
         .q(status_ack_s)
     );
 
-    always @(posedge rclk or negedge reg_rst_n_s) begin
-        if (!reg_rst_n_s) begin
+    // The copy and its handshake take the core reset, because the counters behind them are not
+    // cleared by reg_rst_n and a read right after a register reset must still find them.
+    always @(posedge rclk or negedge status_rst_n) begin
+        if (!status_rst_n) begin
             status_req <= 1'b0;
             status_word <= 13'd0;
             chirps <= 32'd0;
diff --git a/rtl/pnc_sequencer.v b/rtl/pnc_sequencer.v
index 1454afc..d7403b0 100644
--- a/rtl/pnc_sequencer.v
+++ b/rtl/pnc_sequencer.v
@@ -43,7 +43,8 @@ module pnc_sequencer (
   output reg [7:0]   rd_chirp,
   input              rd_busy,
   output reg [7:0]   wr_chirp,
-  output reg [10:0]  wr_word_max,
+  output reg [3:0]   wr_members,
+  output reg [39:0]  wr_word_index,
   output reg         wr_open,
   input              lost_pulse,
   input      [13:0]  lost_words,
@@ -99,6 +100,11 @@ module pnc_sequencer (
   reg [3:0] owed0;
   reg [3:0] owed1;
 
+  // A lane can join a chirp while its extractor still finishes the chirp two
+  // before, which the new chirp's opening has dropped. The dropped chirp's
+  // done comes first and is not counted.
+  reg [3:0] done_stale;
+
   // alignment window and the settings latched at the opening
   reg       in_window;
   reg [7:0] window_left;
@@ -114,19 +120,20 @@ module pnc_sequencer (
 
   // opening and membership
   wire       latest_writing = opened_any && (entry_state[last_par] == WRITING);
-  wire [3:0] latest_members = latest_writing ? entry_members[last_par] : 4'd0;
   wire [3:0] latest_joined = latest_writing ? entry_joined[last_par] : 4'd0;
-  wire [3:0] owed_latest = last_par ? owed1 : owed0;
-  wire [3:0] owed_next = next_par ? owed1 : owed0;
 
   wire [3:0] owes = lane_valid & (incomplete | accept);
   wire [3:0] restart = start_word & owes;
 
-  wire [3:0] window_join = {4{in_window}} & start_word & lat_mask & ~latest_joined & ~owed_latest;
-  wire [3:0] may_open = {4{!in_window && set_enable}} & start_word & set_lane_mask & ~owed_next;
-  wire [3:0] opener = may_open & (latest_writing ? latest_members : 4'hf);
+  // The newest chirp counts as closed from the decision of its last word on,
+  // one edge before close_now moves its state.
+  wire       latest_open = latest_writing && (in_window || ((entry_pending[last_par] & owes) != 4'd0));
+
+  wire [3:0] may_open = {4{set_enable}} & start_word & set_lane_mask;
+  wire [3:0] opener = may_open & (latest_open ? latest_joined : 4'hf);
   wire       open_now = |opener;
   wire [3:0] open_join = {4{open_now}} & may_open;
+  wire [3:0] window_join = {4{in_window && !open_now}} & start_word & lat_mask & ~latest_joined;
   wire [3:0] join_now = window_join | open_join;
   wire       join_par = open_now ? next_par : last_par;
 
@@ -157,6 +164,7 @@ module pnc_sequencer (
   reg [3:0] leave_drop [0:1];
   reg [3:0] leave_all [0:1];
   reg [3:0] done_hit [0:1];
+  reg [3:0] stale_join;
 
   always @* begin
     for (k = 0; k < 4; k = k + 1) begin
@@ -166,9 +174,13 @@ module pnc_sequencer (
       for (k = 0; k < 4; k = k + 1) begin
         leave_drop[p][k] = lane_valid[k] && (lane_par[k] == p[0]) && (restart[k] || drop_now[k]);
         leave_all[p][k] = lane_valid[k] && (lane_par[k] == p[0]) && (!owes[k] || restart[k] || drop_now[k]);
-        done_hit[p][k] = ext_done[k] && (ext_done_parity[k] == p[0]);
+        done_hit[p][k] = ext_done[k] && !done_stale[k] && (ext_done_parity[k] == p[0]);
       end
     end
+    for (k = 0; k < 4; k = k + 1) begin
+      stale_join[k] = join_now[k] && (join_par ? owed1[k] : owed0[k])
+                   && !leave_drop[join_par][k] && !done_hit[join_par][k];
+    end
   end
 
   // closing
@@ -213,6 +225,7 @@ module pnc_sequencer (
       lane_par <= 4'd0;
       owed0 <= 4'd0;
       owed1 <= 4'd0;
+      done_stale <= 4'd0;
       accept <= 4'd0;
       drop <= 4'd0;
       accept_bank <= 2'd0;
@@ -274,6 +287,11 @@ module pnc_sequencer (
           owed1[k] <= 1'b1;
         else if (done_hit[1][k] || leave_drop[1][k])
           owed1[k] <= 1'b0;
+
+        if (stale_join[k])
+          done_stale[k] <= 1'b1;
+        else if (ext_done[k])
+          done_stale[k] <= 1'b0;
       end
 
       // descriptors
@@ -298,7 +316,7 @@ module pnc_sequencer (
             entry_members[p] <= (entry_members[p] & ~leave_drop[p]) | window_join;
             entry_joined[p] <= entry_joined[p] | window_join;
             entry_pending[p] <= (entry_pending[p] & ~leave_all[p]) | window_join;
-            entry_done[p] <= (entry_done[p] & ~window_join) | done_hit[p];
+            entry_done[p] <= (entry_done[p] | done_hit[p]) & ~window_join;
           end else begin
             entry_members[p] <= entry_members[p] & ~leave_drop[p];
             entry_pending[p] <= entry_pending[p] & ~leave_all[p];
@@ -395,35 +413,24 @@ module pnc_sequencer (
     end
   end
 
-  // progress of the chirp being written, two stages
-  reg [9:0] index_max01;
-  reg [9:0] index_max23;
-  reg [7:0] chirp_stage;
-  reg       open_stage;
-
-  wire [3:0] index_use = entry_members[last_par] & ~accept & {4{opened_any}};
-  wire [9:0] index0 = index_use[0] ? word_index[9:0] : 10'd0;
-  wire [9:0] index1 = index_use[1] ? word_index[19:10] : 10'd0;
-  wire [9:0] index2 = index_use[2] ? word_index[29:20] : 10'd0;
-  wire [9:0] index3 = index_use[3] ? word_index[39:30] : 10'd0;
+  // Progress of the lanes' chirps, one edge ahead of the ring writes. In the cycle in which a lane
+  // joins a chirp its index still belongs to the last one, so it is taken as 0.
+  wire [9:0] index0 = accept[0] ? 10'd0 : word_index[9:0];
+  wire [9:0] index1 = accept[1] ? 10'd0 : word_index[19:10];
+  wire [9:0] index2 = accept[2] ? 10'd0 : word_index[29:20];
+  wire [9:0] index3 = accept[3] ? 10'd0 : word_index[39:30];
 
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      index_max01 <= 10'd0;
-      index_max23 <= 10'd0;
-      chirp_stage <= 8'd0;
-      open_stage <= 1'b0;
-      wr_word_max <= 11'd0;
+      wr_members <= 4'd0;
+      wr_word_index <= 40'd0;
       wr_chirp <= 8'd0;
       wr_open <= 1'b0;
     end else begin
-      index_max01 <= (index0 > index1) ? index0 : index1;
-      index_max23 <= (index2 > index3) ? index2 : index3;
-      chirp_stage <= next_chirp - 8'd1;
-      open_stage <= opened_any;
-      wr_word_max <= {1'b0, (index_max01 > index_max23) ? index_max01 : index_max23};
-      wr_chirp <= chirp_stage;
-      wr_open <= open_stage;
+      wr_members <= entry_members[last_par];
+      wr_word_index <= {index3, index2, index1, index0};
+      wr_chirp <= next_chirp - 8'd1;
+      wr_open <= opened_any;
     end
   end
 
