diff -ruN a/rtl/files.f b/rtl/files.f
--- a/rtl/files.f
+++ b/rtl/files.f
@@ -4,6 +4,7 @@
 rtl/pnc_clock_gate.v
 rtl/pnc_leaf_gate.v
 rtl/pnc_gated_register.v
+rtl/pnc_fifo_entry.v
 rtl/pnc_clock_mux.v
 rtl/pnc_occ.v
 rtl/pnc_sram.v
diff -ruN a/rtl/pnc.v b/rtl/pnc.v
--- a/rtl/pnc.v
+++ b/rtl/pnc.v
@@ -386,6 +386,7 @@
   wire [3:0]   pack_members;
 
   wire [3:0]   fifo_wr_en;
+  wire [11:0]  fifo_wr_word;
   wire [511:0] fifo_wr_data;
   wire [3:0]   fifo_wr_first;
   wire [3:0]   fifo_wr_last;
@@ -831,6 +832,7 @@
     .pack_txid    (pack_txid),
     .pack_member  (pack_members[0]),
     .wr_en        (fifo_wr_en[0]),
+    .wr_word      (fifo_wr_word[2:0]),
     .wr_data      (fifo_wr_data[127:0]),
     .wr_first     (fifo_wr_first[0]),
     .wr_last      (fifo_wr_last[0]),
@@ -861,6 +863,7 @@
     .pack_txid    (pack_txid),
     .pack_member  (pack_members[1]),
     .wr_en        (fifo_wr_en[1]),
+    .wr_word      (fifo_wr_word[5:3]),
     .wr_data      (fifo_wr_data[255:128]),
     .wr_first     (fifo_wr_first[1]),
     .wr_last      (fifo_wr_last[1]),
@@ -891,6 +894,7 @@
     .pack_txid    (pack_txid),
     .pack_member  (pack_members[2]),
     .wr_en        (fifo_wr_en[2]),
+    .wr_word      (fifo_wr_word[8:6]),
     .wr_data      (fifo_wr_data[383:256]),
     .wr_first     (fifo_wr_first[2]),
     .wr_last      (fifo_wr_last[2]),
@@ -921,6 +925,7 @@
     .pack_txid    (pack_txid),
     .pack_member  (pack_members[3]),
     .wr_en        (fifo_wr_en[3]),
+    .wr_word      (fifo_wr_word[11:9]),
     .wr_data      (fifo_wr_data[511:384]),
     .wr_first     (fifo_wr_first[3]),
     .wr_last      (fifo_wr_last[3]),
@@ -937,6 +942,7 @@
     .clk_free     (clk_free),
     .core_rst_n_s (rst_output_n[0]),
     .wr_en        (fifo_wr_en[0]),
+    .wr_word      (fifo_wr_word[2:0]),
     .wr_data      (fifo_wr_data[127:0]),
     .wr_first     (fifo_wr_first[0]),
     .wr_last      (fifo_wr_last[0]),
@@ -966,6 +972,7 @@
     .clk_free     (clk_free),
     .core_rst_n_s (rst_output_n[1]),
     .wr_en        (fifo_wr_en[1]),
+    .wr_word      (fifo_wr_word[5:3]),
     .wr_data      (fifo_wr_data[255:128]),
     .wr_first     (fifo_wr_first[1]),
     .wr_last      (fifo_wr_last[1]),
@@ -995,6 +1002,7 @@
     .clk_free     (clk_free),
     .core_rst_n_s (rst_output_n[2]),
     .wr_en        (fifo_wr_en[2]),
+    .wr_word      (fifo_wr_word[8:6]),
     .wr_data      (fifo_wr_data[383:256]),
     .wr_first     (fifo_wr_first[2]),
     .wr_last      (fifo_wr_last[2]),
@@ -1024,6 +1032,7 @@
     .clk_free     (clk_free),
     .core_rst_n_s (rst_output_n[3]),
     .wr_en        (fifo_wr_en[3]),
+    .wr_word      (fifo_wr_word[11:9]),
     .wr_data      (fifo_wr_data[511:384]),
     .wr_first     (fifo_wr_first[3]),
     .wr_last      (fifo_wr_last[3]),
diff -ruN a/rtl/pnc_fifo_entry.v b/rtl/pnc_fifo_entry.v
--- a/rtl/pnc_fifo_entry.v
+++ b/rtl/pnc_fifo_entry.v
@@ -0,0 +1,55 @@
+module pnc_fifo_entry (
+    input  wire         clk,
+    input  wire [3:0]   word_enable,
+    input  wire [141:0] d,
+    output wire [141:0] q
+);
+
+    // One gate for each word. The marks are stored only at the commit, with word 3, so they share
+    // its gate. The layout splits each gate into gates of at most eight flops.
+    wire [3:0]   gclk;
+    reg  [141:0] bits;
+
+    pnc_leaf_gate u_gate (
+        .clk    (clk),
+        .enable (word_enable[0]),
+        .gclk   (gclk[0])
+    );
+
+    pnc_leaf_gate u_gate_word1 (
+        .clk    (clk),
+        .enable (word_enable[1]),
+        .gclk   (gclk[1])
+    );
+
+    pnc_leaf_gate u_gate_word2 (
+        .clk    (clk),
+        .enable (word_enable[2]),
+        .gclk   (gclk[2])
+    );
+
+    pnc_leaf_gate u_gate_word3 (
+        .clk    (clk),
+        .enable (word_enable[3]),
+        .gclk   (gclk[3])
+    );
+
+    always @(posedge gclk[0]) begin
+        bits[31:0] <= d[31:0];
+    end
+
+    always @(posedge gclk[1]) begin
+        bits[63:32] <= d[63:32];
+    end
+
+    always @(posedge gclk[2]) begin
+        bits[95:64] <= d[95:64];
+    end
+
+    always @(posedge gclk[3]) begin
+        bits[141:96] <= d[141:96];
+    end
+
+    assign q = bits;
+
+endmodule
diff -ruN a/rtl/pnc_out_fifo.v b/rtl/pnc_out_fifo.v
--- a/rtl/pnc_out_fifo.v
+++ b/rtl/pnc_out_fifo.v
@@ -3,6 +3,7 @@
     input  wire         clk_free,
     input  wire         core_rst_n_s,
     input  wire         wr_en,
+    input  wire [2:0]   wr_word,
     input  wire [127:0] wr_data,
     input  wire         wr_first,
     input  wire         wr_last,
@@ -123,18 +124,23 @@
     end
 
     // entries
-    wire [141:0] wr_word = {wr_txid, wr_chirp, wr_overflow, wr_absent, wr_last, wr_first, wr_data};
+    // Words 0 to 2 are stored as they arrive, into the entry under the write pointer, which no reader
+    // holds while the fifo is not full. The commit with word 3 stores the whole entry once more, so a
+    // word held back by a full fifo is stored from the gathering register then.
+    wire [141:0] wr_word_bits = {wr_txid, wr_chirp, wr_overflow, wr_absent, wr_last, wr_first, wr_data};
+    wire         wr_free = wr_open & ~wr_full;
+    wire [3:0]   word_store = {4{wr_accept}} | {1'b0, wr_word & {3{wr_free}}};
 
     genvar e;
     generate
         for (e = 0; e < 8; e = e + 1) begin : g_entry
-            pnc_gated_register #(
-                .WIDTH (142)
-            ) u_entry (
-                .clk    (clk_rot),
-                .enable (wr_accept & (wr_bin[2:0] == e)),
-                .d      (wr_word),
-                .q      (stored[e])
+            wire selected = wr_bin[2:0] == e;
+
+            pnc_fifo_entry u_entry (
+                .clk         (clk_rot),
+                .word_enable (word_store & {4{selected}}),
+                .d           (wr_word_bits),
+                .q           (stored[e])
             );
         end
     endgenerate
diff -ruN a/rtl/pnc_rotator.v b/rtl/pnc_rotator.v
--- a/rtl/pnc_rotator.v
+++ b/rtl/pnc_rotator.v
@@ -19,6 +19,7 @@
   input      [1:0]   pack_txid,
   input              pack_member,
   output reg         wr_en,
+  output reg [2:0]   wr_word,
   output reg [127:0] wr_data,
   output reg         wr_first,
   output reg         wr_last,
@@ -151,4 +152,14 @@
       wr_en <= pack_en && pack_write;
   end
 
+  // words 0 to 2 go to the fifo in the cycle after the gathering register takes them
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      wr_word <= 3'd0;
+    else if (pack_en && !pack_close)
+      wr_word <= 3'b001 << pack_slot;
+    else
+      wr_word <= 3'd0;
+  end
+
 endmodule
