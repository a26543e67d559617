diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -369,7 +369,8 @@
        monitor, which counts from lane 3's last word in the last case
      - Members that join 177 or more cycles after the opening, and the
        time-out of a member that stops, in its 177th cycle without a word
-       since its start word
+       when it started with the opening and in its 156th when it joined
+       100 cycles later
    * - ``status_closing``
      - profiles
      - 80 back-to-back chirps, every second one without lane 1, 2 or 3 in
@@ -393,6 +394,35 @@
        ``CHIRPS`` grown by 1 and ``STATUS`` with that chirp's absent lanes
      - A chirp without members held open until its alignment window runs
        out, at both parities
+   * - ``chirp_late_gaps``
+     - profiles
+     - ``ALIGN.WINDOW`` 255. Lanes 0 to 2 send three back-to-back chirps.
+       In the first, lane 3 starts L cycles after them, sends words 0 to
+       1,022 without a gap and word 1,023 after G idle cycles, for (L, G)
+       of (240, 176), (248, 176), (255, 176), (200, 55), (79, 176),
+       (255, 0), (0, 176), (40, 176), (200, 56), (100, 156), (80, 176),
+       (0, 177) and (40, 177)
+     - Lane 3 a member of the first chirp where its last word comes within
+       1,200 cycles of its start word and within 1,279 cycles of the
+       opening, and absent otherwise. That chirp exact with four lanes, or
+       with lane 3 absent and the other words rotated, and the later
+       chirps with lane 3 absent. ``STATUS`` read between the closings of
+       the first two chirps, counters unchanged
+     - Idle cycles of a member that joins late, bounded so that the
+       chirp's last word stays within the readout margin of the chirp
+       that follows
+   * - ``ring_last_write``
+     - profiles
+     - ``ALIGN.WINDOW`` 16 and lane 3's designated channel 0. Two
+       back-to-back chirps on all four lanes, in the second of which lane
+       3 sends words 0 to 1,022 without a gap and word 1,023 after 150,
+       163 or 176 idle cycles. The ring address of that word holds word
+       511 of the first chirp, which the rotated check tells apart
+     - Both packets with four lanes, every word its input rotated, lane
+       3's word 1,023 included, counters unchanged. In ``pnc_entry_tb``,
+       in every run, no write select of the 14 macros still low at an edge
+       of the free core branch that the macro's clock did not take
+     - A lane's last ring write before its clock branch stops
 
 ``+seed=N`` changes the random tready patterns and idle inputs,
 ``+trace`` prints every beat taken, and ``+messages=N`` raises the limit of
@@ -402,7 +432,7 @@
 each at whatever phase it starts.
 
 The runs from ``chirp_owed`` to ``ring_collision`` and from
-``out_reset_lost`` to ``chirp_window_hold`` compose their lane streams from
+``out_reset_lost`` to ``ring_last_write`` compose their lane streams from
 the words of their case, so their chirps have other members and timings than
 the case's. They judge each packet themselves: the chirp number, txid, absent
 bits, ``tlast`` and ``tuser[3]`` of every beat, absent lanes zero, and member
diff -ruN a/tb/pnc_entry_tb.sv b/tb/pnc_entry_tb.sv
--- a/tb/pnc_entry_tb.sv
+++ b/tb/pnc_entry_tb.sv
@@ -204,6 +204,112 @@
                              bank_read_addr[bank]));
   end
 
+  // A write select of a macro that is still low at an edge of the free branch that the macro's clock did
+  // not take is a write left behind by a stopped branch. Both are sampled at the falling edge of the free
+  // branch, half a cycle away from the edges of the gated branches.
+  localparam int MACROS = 14;
+
+  wire [MACROS-1:0] macro_clock = {bench.dut.u_angle_store.u_store1.u_macro.clk0,
+                                   bench.dut.u_angle_store.u_store0.u_macro.clk0,
+                                   bench.dut.u_ring3.u_bank2.u_macro.clk0,
+                                   bench.dut.u_ring3.u_bank1.u_macro.clk0,
+                                   bench.dut.u_ring3.u_bank0.u_macro.clk0,
+                                   bench.dut.u_ring2.u_bank2.u_macro.clk0,
+                                   bench.dut.u_ring2.u_bank1.u_macro.clk0,
+                                   bench.dut.u_ring2.u_bank0.u_macro.clk0,
+                                   bench.dut.u_ring1.u_bank2.u_macro.clk0,
+                                   bench.dut.u_ring1.u_bank1.u_macro.clk0,
+                                   bench.dut.u_ring1.u_bank0.u_macro.clk0,
+                                   bench.dut.u_ring0.u_bank2.u_macro.clk0,
+                                   bench.dut.u_ring0.u_bank1.u_macro.clk0,
+                                   bench.dut.u_ring0.u_bank0.u_macro.clk0};
+  wire [MACROS-1:0] macro_select = {bench.dut.u_angle_store.u_store1.u_macro.csb0,
+                                    bench.dut.u_angle_store.u_store0.u_macro.csb0,
+                                    bench.dut.u_ring3.u_bank2.u_macro.csb0,
+                                    bench.dut.u_ring3.u_bank1.u_macro.csb0,
+                                    bench.dut.u_ring3.u_bank0.u_macro.csb0,
+                                    bench.dut.u_ring2.u_bank2.u_macro.csb0,
+                                    bench.dut.u_ring2.u_bank1.u_macro.csb0,
+                                    bench.dut.u_ring2.u_bank0.u_macro.csb0,
+                                    bench.dut.u_ring1.u_bank2.u_macro.csb0,
+                                    bench.dut.u_ring1.u_bank1.u_macro.csb0,
+                                    bench.dut.u_ring1.u_bank0.u_macro.csb0,
+                                    bench.dut.u_ring0.u_bank2.u_macro.csb0,
+                                    bench.dut.u_ring0.u_bank1.u_macro.csb0,
+                                    bench.dut.u_ring0.u_bank0.u_macro.csb0};
+  wire [MACROS-1:0] macro_write_enable = {bench.dut.u_angle_store.u_store1.u_macro.web0,
+                                          bench.dut.u_angle_store.u_store0.u_macro.web0,
+                                          bench.dut.u_ring3.u_bank2.u_macro.web0,
+                                          bench.dut.u_ring3.u_bank1.u_macro.web0,
+                                          bench.dut.u_ring3.u_bank0.u_macro.web0,
+                                          bench.dut.u_ring2.u_bank2.u_macro.web0,
+                                          bench.dut.u_ring2.u_bank1.u_macro.web0,
+                                          bench.dut.u_ring2.u_bank0.u_macro.web0,
+                                          bench.dut.u_ring1.u_bank2.u_macro.web0,
+                                          bench.dut.u_ring1.u_bank1.u_macro.web0,
+                                          bench.dut.u_ring1.u_bank0.u_macro.web0,
+                                          bench.dut.u_ring0.u_bank2.u_macro.web0,
+                                          bench.dut.u_ring0.u_bank1.u_macro.web0,
+                                          bench.dut.u_ring0.u_bank0.u_macro.web0};
+  wire [8:0] macro_address [MACROS] = '{bench.dut.u_ring0.u_bank0.u_macro.addr0,
+                                        bench.dut.u_ring0.u_bank1.u_macro.addr0,
+                                        bench.dut.u_ring0.u_bank2.u_macro.addr0,
+                                        bench.dut.u_ring1.u_bank0.u_macro.addr0,
+                                        bench.dut.u_ring1.u_bank1.u_macro.addr0,
+                                        bench.dut.u_ring1.u_bank2.u_macro.addr0,
+                                        bench.dut.u_ring2.u_bank0.u_macro.addr0,
+                                        bench.dut.u_ring2.u_bank1.u_macro.addr0,
+                                        bench.dut.u_ring2.u_bank2.u_macro.addr0,
+                                        bench.dut.u_ring3.u_bank0.u_macro.addr0,
+                                        bench.dut.u_ring3.u_bank1.u_macro.addr0,
+                                        bench.dut.u_ring3.u_bank2.u_macro.addr0,
+                                        bench.dut.u_angle_store.u_store0.u_macro.addr0,
+                                        bench.dut.u_angle_store.u_store1.u_macro.addr0};
+
+  int macro_edges [MACROS];
+  bit [MACROS-1:0] write_due = '0;
+  bit [MACROS-1:0] write_held = '0;
+  int writes_taken = 0;
+  int writes_held = 0;
+
+  initial
+    for (int macro = 0; macro < MACROS; macro++)
+      macro_edges[macro] = 0;
+
+  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro_edges
+    always @(posedge macro_clock[macro])
+      macro_edges[macro]++;
+  end
+
+  function automatic string macro_name(int macro);
+    return macro < 12 ? $sformatf("ring %0d bank %0d", macro / 3, macro % 3)
+                      : $sformatf("angle store %0d", macro - 12);
+  endfunction
+
+  always @(negedge bench.dut.clk_free) begin
+    bit selected;
+    for (int macro = 0; macro < MACROS; macro++) begin
+      selected = macro_select[macro] === 1'b0 && macro_write_enable[macro] === 1'b0;
+      if (test !== 1'b0) begin
+        write_due[macro] = 1'b0;
+        write_held[macro] = 1'b0;
+      end else if (write_due[macro] && macro_edges[macro] > 0) begin
+        writes_taken++;
+        write_held[macro] = 1'b0;
+      end else if (write_due[macro] && selected) begin
+        if (!write_held[macro]) begin
+          writes_held++;
+          bench.fail($sformatf("%s: write of address %0d held across a free branch edge that its clock did not take",
+                               macro_name(macro), macro_address[macro]));
+        end
+        write_held[macro] = 1'b1;
+      end else
+        write_held[macro] = 1'b0;
+      write_due[macro] = selected && test === 1'b0;
+      macro_edges[macro] = 0;
+    end
+  end
+
   // an entry is never committed to a full FIFO
   wire [3:0] commit = {bench.dut.u_out_fifo3.wr_en, bench.dut.u_out_fifo2.wr_en, bench.dut.u_out_fifo1.wr_en,
                        bench.dut.u_out_fifo0.wr_en};
@@ -629,6 +735,8 @@
                       u_stalls.lane_cycles[2], u_stalls.lane_cycles[3],
                       u_stalls.least_margin == 1 << 30 ? "none"
                       : $sformatf("%0d words at %0.1f ns", u_stalls.least_margin, u_stalls.least_margin_time)),
+            $sformatf("macro writes: %0d taken by their own clock edge, %0d held across a stopped branch (%0d macros)\n",
+                      writes_taken, writes_held, MACROS),
             u_latency.report(), "\n",
             u_idle.report(),
             phase_report()};
diff -ruN a/tb/pnc_tb.sv b/tb/pnc_tb.sv
--- a/tb/pnc_tb.sv
+++ b/tb/pnc_tb.sv
@@ -2345,13 +2345,15 @@
 
   // One packet against its chirp number, txid and members. Member words are the model's beats of a case
   // chirp where one is given, and otherwise each the lane's input word rotated, found from the line of
-  // the lane's word 0. A packet cut by overflow after cut samples ends with one closing entry.
+  // the lane's word 0 and the idle cycles that the lane left before its word 1,023. A packet cut by
+  // overflow after cut samples ends with one closing entry.
   function automatic void check_packet(int packet, string what, int number, int txid, int members, int model_chirp,
-                                       int lane_lines [4], int cut = -1);
+                                       int lane_lines [4], int cut = -1, int last_gaps [4] = '{0, 0, 0, 0});
     int length;
     int first;
     int samples;
     int lane;
+    int word;
     int data_errors;
     bit reported;
     logic [270:0] beat;
@@ -2402,7 +2404,8 @@
             data_errors++;
         end else begin
           for (int channel = 0; channel < 4; channel++) begin
-            source = lane_word(lane, lane_lines[lane] + 4 * (index / 2) + channel);
+            word = 4 * (index / 2) + channel;
+            source = lane_word(lane, lane_lines[lane] + word + (word == 1023 ? last_gaps[lane] : 0));
             if (!rotated_from(source, half[32 * channel +: 32]))
               data_errors++;
           end
@@ -2743,7 +2746,8 @@
 
   // the members first, so that a lost lane is named as such, then the whole packet
   function automatic void check_members_packet(int packet, string what, int number, int txid, int members,
-                                               int model_chirp, int lane_lines [4]);
+                                               int model_chirp, int lane_lines [4],
+                                               int last_gaps [4] = '{0, 0, 0, 0});
     int absent;
     absent = packet_absent(packet);
     if (absent >= 0 && absent != (~members & 4'hF)) begin
@@ -2751,7 +2755,7 @@
                      4'(~members)));
       return;
     end
-    check_packet(packet, what, number, txid, members, model_chirp, lane_lines);
+    check_packet(packet, what, number, txid, members, model_chirp, lane_lines, -1, last_gaps);
   endfunction
 
   // Lane 0 sends six back-to-back chirps from line start. Lanes 1 to 3 run lead cycles ahead and send
@@ -3099,6 +3103,130 @@
       end
   endtask
 
+  // ALIGN.WINDOW 255. Lanes 0 to 2 send three back-to-back chirps. In the first, lane 3 starts late
+  // cycles after them, sends words 0 to 1,022 back to back and word 1,023 after gap idle cycles. It
+  // completes only if that word comes within 1,200 cycles of its own start word and within 1,279 cycles
+  // of the opening, and is dropped otherwise, so that the chirp's last word stays within the readout
+  // margin of the chirp that follows. STATUS is read between the closings of chirps 0 and 1.
+  task automatic run_chirp_late_gaps();
+    int lates [13] = '{240, 248, 255, 200, 79, 255, 0, 40, 200, 100, 80, 0, 40};
+    int gaps [13] = '{176, 176, 176, 55, 176, 0, 176, 176, 56, 156, 176, 177, 177};
+    int lines [4];
+    int start;
+    int chirp;
+    int txid;
+    int members;
+    logic [31:0] status;
+    string what;
+    keep_source();
+    write_case_settings();
+    register_write(ADDR_ALIGN, 32'd255);
+    #500.0;
+    own_packets = 1'b1;
+    foreach (lates[index]) begin
+      members = 1023 + gaps[index] < 1200 && lates[index] + 1023 + gaps[index] < 1279 ? 4'hF : 4'h7;
+      what = $sformatf("lane 3 %0d cycles late with %0d idle cycles before its last word", lates[index],
+                       gaps[index]);
+      note_counts();
+      clear_lanes();
+      start = 8;
+      for (int part = 0; part < 3; part++) begin
+        chirp = (index + part) % 4;
+        txid = source_txid(0, lane_start[0][chirp]);
+        for (int lane = 0; lane < 3; lane++)
+          place_words(lane, start + 1024 * part, lane_start[lane][chirp], 1024, txid);
+      end
+      chirp = index % 4;
+      txid = source_txid(0, lane_start[0][chirp]);
+      place_words(3, start + lates[index], lane_start[3][chirp], 1023, txid);
+      place_words(3, start + lates[index] + 1023 + gaps[index], lane_start[3][chirp] + 1023, 1);
+
+      fork
+        play_composed();
+        begin
+          wait (playing);
+          while (play_line < start + 1700)
+            @(core_tick);
+          register_read(ADDR_STATUS, status);
+          if (status[11:0] !== {4'(~members), 8'(number_of(1))})
+            fail($sformatf("%s: STATUS %h after chirp 0 closed, expected chirp %0d opened and absent lanes %h",
+                           what, status, number_of(1), 4'(~members)));
+        end
+      join
+
+      check_packet_count(what, 3);
+      lines = '{start, start, start, start + lates[index]};
+      check_members_packet(0, {what, ", chirp 0"}, number_of(0), txid, members, members == 4'hF ? chirp : -1,
+                           lines);
+      for (int part = 1; part < 3; part++) begin
+        lines = '{start + 1024 * part, start + 1024 * part, start + 1024 * part, 0};
+        check_members_packet(part, $sformatf("%s, chirp %0d", what, part), number_of(part),
+                             source_txid(0, lane_start[0][(index + part) % 4]), 4'h7, -1, lines);
+      end
+      check_status(what, 3, 0, 0, 0, 4'h8);
+    end
+  endtask
+
+  // ALIGN.WINDOW 16 and lane 3's designated channel 0, so that lane 3's extractor finishes during the
+  // gap. Every lane sends chirp P, and then chirp T in the next cycle, in which lane 3 sends words 0 to
+  // 1,022 back to back and word 1,023 after gap idle cycles. Lane 3's branch then stops soon after that word,
+  // which the ring must still take. T's word 1,023 goes to the ring address of P's word 511, so a word
+  // left unwritten comes out as P's word.
+  task automatic run_ring_last_write();
+    int gaps [3] = '{150, 163, 176};
+    int lines [4];
+    int start;
+    int first;
+    int second;
+    int first_txid;
+    int second_txid;
+    logic [31:0] desig;
+    logic [35:0] fresh;
+    logic [35:0] stale;
+    string what;
+    keep_source();
+    write_case_settings();
+    register_write(ADDR_ALIGN, 32'd16);
+    register_read(ADDR_DESIG, desig);
+    register_write(ADDR_DESIG, desig & 32'hFFFF_FF3F);
+    #500.0;
+    own_packets = 1'b1;
+    foreach (gaps[index]) begin
+      what = $sformatf("lane 3's word 1,023 after %0d idle cycles", gaps[index]);
+      note_counts();
+      clear_lanes();
+      start = 8;
+      first = index;
+      second = index + 1;
+      first_txid = source_txid(0, lane_start[0][first]);
+      second_txid = source_txid(0, lane_start[0][second]);
+      for (int lane = 0; lane < 4; lane++)
+        place_words(lane, start, lane_start[lane][first], 1024, first_txid);
+      for (int lane = 0; lane < 3; lane++)
+        place_words(lane, start + 1024, lane_start[lane][second], 1024, second_txid);
+      place_words(3, start + 1024, lane_start[3][second], 1023, second_txid);
+      place_words(3, start + 2047 + gaps[index], lane_start[3][second] + 1023, 1);
+
+      // the check must tell the two words apart
+      fresh = source_memory[3][lane_start[3][second] + 1023];
+      stale = source_memory[3][lane_start[3][first] + 511];
+      if (rotated_from(fresh[31:0], stale[31:0])) begin
+        fatal($sformatf("%s: P's word 511 %h would pass for T's word 1,023 %h rotated", what, stale[31:0],
+                        fresh[31:0]));
+        return;
+      end
+
+      play_composed();
+      check_packet_count(what, 2);
+      lines = '{start, start, start, start};
+      check_members_packet(0, {what, ", chirp P"}, number_of(0), first_txid, 4'hF, -1, lines);
+      lines = '{start + 1024, start + 1024, start + 1024, start + 1024};
+      check_members_packet(1, {what, ", chirp T"}, number_of(1), second_txid, 4'hF, -1, lines,
+                           '{0, 0, 0, gaps[index]});
+      check_status(what, 2, 0, 0, 0, 0);
+    end
+  endtask
+
   // waits until this many beats have been taken since the last clear, and returns just after the edge
   // that took the last of them
   task automatic wait_taken(int count);
@@ -3263,7 +3391,8 @@
                         "tready_ok", "tready_over", "registers", "resets", "out_resets", "shift", "scan_clock",
                         "entry_write", "chirp_close_room", "chirp_owed", "chirp_restart", "chirp_closing",
                         "overflow_members", "ring_collision", "status_reset", "out_reset_lost", "chirp_lanes_rejoin",
-                        "chirp_late_join", "status_closing", "chirp_window_hold"};
+                        "chirp_late_join", "status_closing", "chirp_window_hold", "chirp_late_gaps",
+                        "ring_last_write"};
   endfunction
 
   function automatic string case_of(string test);
@@ -3271,7 +3400,7 @@
       "tready_ok", "tready_over", "shift", "scan_clock", "chirp_close_room": return "workload";
       "registers", "resets", "out_resets", "entry_write", "chirp_owed", "chirp_closing", "ring_collision",
       "status_reset", "out_reset_lost", "chirp_lanes_rejoin", "chirp_late_join", "status_closing",
-      "chirp_window_hold":
+      "chirp_window_hold", "chirp_late_gaps", "ring_last_write":
         return "profiles";
       "chirp_restart": return "single";
       "overflow_members": return "lane3";
@@ -3562,5 +3691,21 @@
       finish_run();
     end
   end
+
+  initial begin
+    @(tests_start);
+    if (test_name == "chirp_late_gaps") begin
+      run_chirp_late_gaps();
+      finish_run();
+    end
+  end
+
+  initial begin
+    @(tests_start);
+    if (test_name == "ring_last_write") begin
+      run_ring_last_write();
+      finish_run();
+    end
+  end
 
 endmodule
