diff --git a/tb/pnc_entry_tb.sv b/tb/pnc_entry_tb.sv
index 95f1715..9084f9b 100644
--- a/tb/pnc_entry_tb.sv
+++ b/tb/pnc_entry_tb.sv
@@ -265,6 +265,17 @@ module pnc_entry_tb;
     end
   end
 
+  // highest word that the newest chirp has written in a lane of the chirp being read, one below the
+  // readout's index, which leads the ring write by one edge
+  function automatic logic [10:0] shared_word(logic [39:0] index, logic [3:0] lanes);
+    logic [10:0] highest;
+    highest = '0;
+    for (int lane = 0; lane < 4; lane++)
+      if (lanes[lane] && index[10*lane +: 10] > highest)
+        highest = index[10*lane +: 10];
+    return highest == '0 ? '0 : highest - 1'b1;
+  endfunction
+
   // readout stalls, one decision for the four lanes
   pnc_stall_monitor u_stalls (
     .clk        (clk),
@@ -276,7 +287,8 @@ module pnc_entry_tb;
     .reading    (bench.dut.u_readout.active),
     .ahead      (bench.dut.u_readout.ahead),
     .read_word  (bench.dut.u_readout.word),
-    .write_word (bench.dut.u_readout.wr_word_max)
+    .write_word (shared_word(bench.dut.u_readout.wr_word_index,
+                             bench.dut.u_readout.wr_members & bench.dut.u_readout.act_members))
   );
 
   // no stall within the tolerated pattern, judged in tready_phase and counted in every run
