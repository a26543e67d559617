diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -343,6 +343,56 @@
        30 beats of one chirp), ``DROPPED`` by the chirps in flight, the
        last chirp exact
      - Entries in the output FIFOs and the packer at an out reset
+   * - ``chirp_lanes_rejoin``
+     - profiles
+     - Lane 0 sends six back-to-back chirps. Lanes 1 to 3 run 1, 2, 3, 8,
+       9, 15 or 16 cycles ahead of it and send 1,024 words without their
+       first start mark, then five chirps. Then ``ALIGN.WINDOW`` 200 and
+       lanes 1 to 3 100 cycles ahead, whose first start is refused because
+       ``CTRL`` is 0x11 or 0xF0 until a write of 0xF1 that is acknowledged
+       after it and more than 400 ns before lane 0's start
+     - The first chirp with lane 0 alone, the other five with all four
+       lanes and exact, ``CHIRPS`` 6, ``STATUS`` with no absent lane
+     - Lanes whose starts lie within the alignment window of each other
+       sharing a chirp again after one of them missed a chirp
+   * - ``chirp_late_join``
+     - profiles
+     - ``ALIGN.WINDOW`` 255. Lane 0 starts a chirp and lanes 1 to 3 start
+       it 177, 178, 200, 222, 254 or 255 cycles later, each sending 1,024
+       words without a gap. Then lane 3 stops after 600 words, once
+       starting with the others and once 100 cycles after them. Last,
+       lane 3 starts 100 cycles after the others and stops after 1,000
+       words, after their last word
+     - One exact packet with all four lanes, ``STATUS`` with no absent
+       lane. For the lane that stops, a packet with lane 3 absent and
+       ``STATUS`` absent lanes 0x8, and in ``pnc_entry_tb`` the last angle
+       monitor, which counts from lane 3's last word in the last case
+     - Members that join 177 or more cycles after the opening, and the
+       time-out of a member that stops, in its 177th cycle without a word
+       since its start word
+   * - ``status_closing``
+     - profiles
+     - 80 back-to-back chirps, every second one without lane 1, 2 or 3 in
+       turn. Then 30 pairs of chirps in which lane 3 joins 12 cycles late
+       and starts again 9 cycles after lanes 0 to 2 complete, which closes
+       the chirp and opens the next. ``STATUS`` read back to back
+       throughout
+     - Every read that shows chirp ``n`` opened shows the absent lanes of
+       chirp ``n - 1``, or of ``n`` after its last word. Every packet,
+       exact where all four lanes are members, counters, ``STATUS``
+     - Closing and opening in consecutive cycles, as one status copy sees
+       them
+   * - ``chirp_window_hold``
+     - profiles
+     - ``ALIGN.WINDOW`` 255. Lane 0 opens a chirp with its start word alone
+       and is dropped in its 177th cycle without a word. Lanes 1 to 3, or
+       lane 2 alone, start 177, 178, 200 or 255 cycles after the opening.
+       Each delay is played on two consecutive chirps
+     - One packet for the chirp that lane 0 opened, with its chirp number
+       and txid, lane 0 absent and the other members' words rotated.
+       ``CHIRPS`` grown by 1 and ``STATUS`` with that chirp's absent lanes
+     - A chirp without members held open until its alignment window runs
+       out, at both parities
 
 ``+seed=N`` changes the random tready patterns and idle inputs,
 ``+trace`` prints every beat taken, and ``+messages=N`` raises the limit of
@@ -351,15 +401,24 @@
 ``+attempts=M`` attempts (40 unless given) from seeds N, N + 1 and so on,
 each at whatever phase it starts.
 
-The runs from ``chirp_owed`` to ``ring_collision`` and ``out_reset_lost``
-compose their lane streams from the words of their case, so their chirps
-have other members and timings than the case's. They judge each packet
-themselves: the chirp number, txid, absent bits, ``tlast`` and
-``tuser[3]`` of every beat, absent lanes zero, and member words equal to
-``expect.hex`` where the chirp has the case chirp's members and settings.
-Elsewhere each member word must be its input word rotated, with the same
-magnitude within 3 LSB and 0.2 %. The counters are checked as grown from
-their values before each part.
+The runs from ``chirp_owed`` to ``ring_collision`` and from
+``out_reset_lost`` to ``chirp_window_hold`` compose their lane streams from
+the words of their case, so their chirps have other members and timings than
+the case's. They judge each packet themselves: the chirp number, txid, absent
+bits, ``tlast`` and ``tuser[3]`` of every beat, absent lanes zero, and member
+words equal to ``expect.hex`` where the chirp has the case chirp's members
+and settings. Elsewhere each member word must be its input word rotated, with
+the same magnitude within 3 LSB and 0.2 %. The counters are checked as grown
+from their values before each part.
+
+The status copy is taken every 6 reg_clk cycles (240 ns), so it meets the
+cycle of an opening only now and then. In the first part of
+``status_closing`` the openings of any 29 consecutive chirps fall about
+8.3 ns apart across those 240 ns, and in the second part each pair moves its
+restart 8.7 ns against the copy. Both steps are shorter than a core cycle
+(9.092 ns, since the simulator rounds each half period to 1 ps), so each
+part meets that cycle whatever its phase at the start, the first part at
+least twice. This holds for the clock periods of the testbench only.
 
 The attempts of ``chirp_close_room`` replay exactly, because each sets its
 seed and waits for its phase of out_clk against core_clk (ps after the last
diff -ruN a/tb/pnc_entry_tb.sv b/tb/pnc_entry_tb.sv
--- a/tb/pnc_entry_tb.sv
+++ b/tb/pnc_entry_tb.sv
@@ -95,11 +95,15 @@
                  bench.dut.u_out_fifo3.g_entry[1].u_entry.bits, bench.dut.u_out_fifo3.g_entry[0].u_entry.bits})
   );
 
-  // last angle of each lane's chirp after its last sample
+  // last angle of each chirp after its last sample
   pnc_latency_monitor u_latency (
     .clk_free    (bench.dut.clk_free),
     .clk_est     (bench.dut.clk_est),
     .rst_n       (bench.dut.rst_estimator_n & bench.dut.rst_control_n & (&bench.dut.rst_lane_n)),
+    .member_word ({bench.dut.u_ingest3.counted | (bench.dut.u_ingest3.mid_first & bench.dut.u_ingest3.accept),
+                   bench.dut.u_ingest2.counted | (bench.dut.u_ingest2.mid_first & bench.dut.u_ingest2.accept),
+                   bench.dut.u_ingest1.counted | (bench.dut.u_ingest1.mid_first & bench.dut.u_ingest1.accept),
+                   bench.dut.u_ingest0.counted | (bench.dut.u_ingest0.mid_first & bench.dut.u_ingest0.accept)}),
     .last_word   ({bench.dut.u_ingest3.counted & bench.dut.u_ingest3.at_last,
                    bench.dut.u_ingest2.counted & bench.dut.u_ingest2.at_last,
                    bench.dut.u_ingest1.counted & bench.dut.u_ingest1.at_last,
diff -ruN a/tb/pnc_latency_monitor.sv b/tb/pnc_latency_monitor.sv
--- a/tb/pnc_latency_monitor.sv
+++ b/tb/pnc_latency_monitor.sv
@@ -1,11 +1,13 @@
 `timescale 1ns/1ps
 
-// Each lane's last sample of a chirp against the angle store's write of index 255 for that chirp.
+// The last sample of each chirp, the last word that any member lane's ring took for it, against the
+// angle store's write of index 255 for that chirp, judged on every lane that completes the chirp.
 // Time counts in rising edges of the free core clock branch, so a sample period is four edges.
 module pnc_latency_monitor (
     input  logic            clk_free,
     input  logic            clk_est,
     input  logic            rst_n,
+    input  logic [3:0]      member_word,
     input  logic [3:0]      last_word,
     input  logic [3:0]      lane_parity,
     input  logic [1:0][7:0] entry_chirp,
@@ -44,6 +46,11 @@
   int last_cycle [4][2];
   int chirp_number [4][2];
 
+  // newest member word a parity, over all lanes
+  bit word_seen [2];
+  int word_cycle [2];
+  int word_chirp [2];
+
   int cycle = 0;
   bit none_reported = 1'b0;
 
@@ -73,6 +80,7 @@
 
   // a core reset ends every chirp in flight before its angles
   function automatic void reset_all();
+    word_seen = '{1'b0, 1'b0};
     for (int lane = 0; lane < 4; lane++)
       for (int parity = 0; parity < 2; parity++)
         if (pending[lane][parity]) begin
@@ -105,8 +113,18 @@
             clear(lane, drop_parity);
           end
 
-      // The ingest counts the 1,024th word in its second stage, so the port register took that word
-      // at the edge before this cycle's.
+      // The ingest takes a member's words into the ring from its second stage, so the port register
+      // took them at the edge before this cycle's. A member that is dropped later keeps its words in
+      // the ring, so they count for the chirp's last sample as well.
+      for (int lane = 0; lane < 4; lane++)
+        if (member_word[lane] === 1'b1) begin
+          parity = lane_parity[lane];
+          word_seen[parity] = 1'b1;
+          word_cycle[parity] = cycle - 1;
+          word_chirp[parity] = entry_chirp[parity];
+        end
+
+      // a lane completes with its 1,024th word
       for (int lane = 0; lane < 4; lane++)
         if (last_word[lane] === 1'b1) begin
           parity = lane_parity[lane];
@@ -119,13 +137,20 @@
           chirp_number[lane][parity] = entry_chirp[parity];
         end
 
+      // every lane waiting for its chirp's estimation counts from the chirp's newest word
+      for (int lane = 0; lane < 4; lane++)
+        for (parity = 0; parity < 2; parity++)
+          if (pending[lane][parity] && !started[lane][parity] && word_seen[parity]
+              && word_chirp[parity] == chirp_number[lane][parity] && word_cycle[parity] > last_cycle[lane][parity])
+            last_cycle[lane][parity] = word_cycle[parity];
+
       // a write at the next edge would already be late
       for (int lane = 0; lane < 4; lane++)
         for (parity = 0; parity < 2; parity++)
           if (pending[lane][parity] && !overdue[lane][parity] && cycle + 1 - last_cycle[lane][parity] > limit) begin
             overdue[lane][parity] = 1'b1;
             late++;
-            error($sformatf("lane %0d: last angle of chirp %0d not written within %0d core cycles (%0d sample periods) of its last sample",
+            error($sformatf("lane %0d: last angle of chirp %0d not written within %0d core cycles (%0d sample periods) of the chirp's last sample",
                             lane, chirp_number[lane][parity], limit, limit_periods));
           end
     end
diff -ruN a/tb/pnc_tb.sv b/tb/pnc_tb.sv
--- a/tb/pnc_tb.sv
+++ b/tb/pnc_tb.sv
@@ -2,7 +2,7 @@
 
 module pnc_tb;
 
-  localparam int MAX_LINES = 65536;
+  localparam int MAX_LINES = 131072;
   localparam int MAX_BEATS = 16384;
   localparam int MAX_CHIRPS = 64;
   localparam int MAX_SENT = 512;
@@ -2230,8 +2230,8 @@
 
   // Runs of chirp control compose their own lane streams from the words of a case and judge every
   // packet themselves, because their chirps have other members and timings than the case's.
-  localparam int MAX_PACKETS = 64;
-  localparam int TAKEN_BEATS = 8192;
+  localparam int MAX_PACKETS = 128;
+  localparam int TAKEN_BEATS = 65536;
 
   logic [35:0] source_memory [4][MAX_LINES];
   int compose_end = 0;
@@ -2730,6 +2730,375 @@
     end
   endtask
 
+  // absent lanes of a packet from the tuser bits of its first beat pair, lane 0 in bit 0
+  function automatic int packet_absent(int packet);
+    logic [270:0] even;
+    logic [270:0] odd;
+    if (packet >= packets || packet_length[packet] < 2)
+      return -1;
+    even = taken_memory[packet_first[packet]];
+    odd = taken_memory[packet_first[packet] + 1];
+    return {odd[261], odd[260], even[261], even[260]};
+  endfunction
+
+  // the members first, so that a lost lane is named as such, then the whole packet
+  function automatic void check_members_packet(int packet, string what, int number, int txid, int members,
+                                               int model_chirp, int lane_lines [4]);
+    int absent;
+    absent = packet_absent(packet);
+    if (absent >= 0 && absent != (~members & 4'hF)) begin
+      fail($sformatf("%s, packet %0d: absent lanes %h (tuser bits 4 and 5), expected %h", what, packet, 4'(absent),
+                     4'(~members)));
+      return;
+    end
+    check_packet(packet, what, number, txid, members, model_chirp, lane_lines);
+  endfunction
+
+  // Lane 0 sends six back-to-back chirps from line start. Lanes 1 to 3 run lead cycles ahead and send
+  // 1,024 words before their first chirp whose start either is cleared (lost) or is refused because CTRL
+  // does not yet enable them. The CTRL write that enables them is acknowledged after their start word and
+  // more than 400 ns before lane 0's. From the second chirp on, the four lanes must share every chirp.
+  task automatic play_rejoin(string what, int lead, bit refused);
+    int lines [4];
+    int start;
+    int chirp;
+    int txid;
+    realtime first;
+    logic [35:0] word;
+    note_counts();
+    clear_lanes();
+    start = 8 + lead;
+    for (int index = 0; index < 6; index++) begin
+      chirp = index % 4;
+      txid = source_txid(0, lane_start[0][chirp]);
+      place_words(0, start + 1024 * index, lane_start[0][chirp], 1024, txid);
+      for (int lane = 1; lane < 4; lane++)
+        place_words(lane, start - lead + 1024 * index, lane_start[lane][chirp], 1024, txid);
+    end
+    if (!refused)
+      for (int lane = 1; lane < 4; lane++) begin
+        word = lane_word(lane, start - lead);
+        word[34] = 1'b0;
+        set_lane_word(lane, start - lead, word);
+      end
+    lines = '{start, 0, 0, 0};
+
+    fork
+      play_composed();
+      if (refused) begin
+        wait (playing);
+        first = core_tick_time;
+        while (play_line <= start - lead)
+          @(core_tick);
+        register_write(ADDR_CTRL, 32'h0000_00F1);
+        if ($realtime - REG_PERIOD > first + start * core_period - 400.0)
+          fatal($sformatf("%s: CTRL write acknowledged less than 400 ns before lane 0's start", what));
+      end
+    join
+
+    check_packet_count(what, 6);
+    check_members_packet(0, {what, ", chirp 0"}, number_of(0), source_txid(0, lane_start[0][0]), 4'h1, -1, lines);
+    for (int index = 1; index < 6; index++)
+      check_members_packet(index, $sformatf("%s, chirp %0d", what, index), number_of(index),
+                           source_txid(0, lane_start[0][index % 4]), 4'hF, index % 4, lines);
+    check_status(what, 6, 0, 0, 0, 0);
+  endtask
+
+  task automatic run_chirp_lanes_rejoin();
+    int leads [7] = '{1, 2, 3, 8, 9, 15, 16};
+    keep_source();
+    write_case_settings();
+    #500.0;
+    own_packets = 1'b1;
+    foreach (leads[index])
+      play_rejoin($sformatf("lanes 1 to 3 %0d cycle%s ahead, first start lost", leads[index],
+                            leads[index] == 1 ? "" : "s"), leads[index], 1'b0);
+
+    // ALIGN.WINDOW 200 leaves room for the CTRL write between the starts
+    register_write(ADDR_ALIGN, 32'd200);
+    register_write(ADDR_CTRL, 32'h0000_0011);
+    #500.0;
+    play_rejoin("lanes 1 to 3 100 cycles ahead, first start refused by the lane mask", 100, 1'b1);
+    register_write(ADDR_CTRL, 32'h0000_00F0);
+    #500.0;
+    play_rejoin("lanes 1 to 3 100 cycles ahead, first start refused with ENABLE clear", 100, 1'b1);
+  endtask
+
+  // ALIGN.WINDOW 255. Lane 0 starts a chirp and lanes 1 to 3 start it delay cycles later, each with
+  // 1,024 words in consecutive cycles, so that their last word comes 1,200 or more cycles after the
+  // opening. Then a member that stops after 600 words, on time and 100 cycles late, which must still be
+  // dropped so that the chirp closes and its packet comes out. Last, lane 3 joins 100 cycles late and
+  // stops after 1,000 words, so that the chirp's last sample is the last word of a dropped member.
+  task automatic run_chirp_late_join();
+    int delays [6] = '{177, 178, 200, 222, 254, 255};
+    int lines [4];
+    int start;
+    int late;
+    int words;
+    int chirp;
+    int txid;
+    string what;
+    keep_source();
+    write_case_settings();
+    register_write(ADDR_ALIGN, 32'd255);
+    #500.0;
+    own_packets = 1'b1;
+    foreach (delays[index]) begin
+      what = $sformatf("lanes 1 to 3 join %0d cycles after lane 0", delays[index]);
+      note_counts();
+      clear_lanes();
+      start = 8;
+      chirp = index % 4;
+      txid = source_txid(0, lane_start[0][chirp]);
+      place_words(0, start, lane_start[0][chirp], 1024, txid);
+      for (int lane = 1; lane < 4; lane++)
+        place_words(lane, start + delays[index], lane_start[lane][chirp], 1024, txid);
+      lines = '{start, start + delays[index], start + delays[index], start + delays[index]};
+      play_composed();
+      check_packet_count(what, 1);
+      check_members_packet(0, what, number_of(0), txid, 4'hF, chirp, lines);
+      check_status(what, 1, 0, 0, 0, 0);
+    end
+
+    for (int part = 0; part < 3; part++) begin
+      late = part == 0 ? 0 : 100;
+      words = part == 2 ? 1000 : 600;
+      what = $sformatf("lane 3 %sstops after %0d words", part == 0 ? "" : "joins 100 cycles late and ", words);
+      note_counts();
+      clear_lanes();
+      start = 8;
+      txid = source_txid(0, lane_start[0][part]);
+      for (int lane = 0; lane < 3; lane++)
+        place_words(lane, start, lane_start[lane][part], 1024, txid);
+      place_words(3, start + late, lane_start[3][part], words, txid);
+      lines = '{start, start, start, start + late};
+      play_composed();
+      check_packet_count(what, 1);
+      check_members_packet(0, what, number_of(0), txid, 4'h7, -1, lines);
+      check_status(what, 1, 0, 0, 0, 4'h8);
+    end
+  endtask
+
+  // status reads of a part of status_closing, against the chirps that it composes
+  localparam int CLOSING_CHIRPS = 96;
+
+  int closing_count = 0;
+  int closing_last_line [CLOSING_CHIRPS];
+  int closing_absent [CLOSING_CHIRPS];
+  bit closing_seen [CLOSING_CHIRPS];
+  int closing_absent_before = 0;
+  realtime closing_start = 0.0;
+  bit closing_reading = 1'b0;
+  int closing_reads = 0;
+  int closing_early_reads = 0;
+
+  // STATUS read back to back while the lanes play. A read that shows chirp k opened must show the absent
+  // lanes of chirp k - 1, or of chirp k itself once k may have closed, which is never before its last word
+  // is on the pins.
+  task automatic read_status_closing(string what);
+    logic [31:0] data;
+    realtime taken;
+    int chirp;
+    int expected;
+    bit at_once;
+    at_once = 1'b0;
+    closing_reads = 0;
+    closing_early_reads = 0;
+    while (closing_reading) begin
+      register_read(ADDR_STATUS, data, at_once);
+      at_once = 1'b1;
+      taken = $realtime - REG_PERIOD;
+      closing_reads++;
+      chirp = (data[7:0] - count_before[0]) & 255;
+      if (data[31:13] !== '0)
+        fail($sformatf("%s: STATUS %h has bits above 12 set", what, data));
+      if (chirp >= closing_count)
+        continue;
+      expected = chirp == 0 ? closing_absent_before : closing_absent[chirp - 1];
+      if (taken < closing_start + (closing_last_line[chirp] + 1) * core_period) begin
+        closing_early_reads++;
+        closing_seen[chirp] = 1'b1;
+      end else if (data[11:8] == closing_absent[chirp])
+        continue;
+      if (data[11:8] !== 4'(expected))
+        fail($sformatf("%s: STATUS %h read at %0.1f ns shows chirp %0d opened with absent lanes %h, expected %h of chirp %0d",
+                       what, data, taken, data[7:0], data[11:8], 4'(expected), number_of(chirp - 1)));
+    end
+  endtask
+
+  function automatic void add_closing_chirp(int last_line, int absent);
+    if (closing_count >= CLOSING_CHIRPS) begin
+      fatal("too many chirps in a status_closing part");
+      return;
+    end
+    closing_last_line[closing_count] = last_line;
+    closing_absent[closing_count] = absent;
+    closing_seen[closing_count] = 1'b0;
+    closing_count++;
+  endfunction
+
+  // zero words where no earlier part has written, so that a silent lane is not unknown
+  task automatic zero_lanes(int count);
+    for (int lane = 0; lane < 4; lane++)
+      for (int line = 0; line < count; line++)
+        set_lane_word(lane, line, '0);
+  endtask
+
+  // plays the composed part with STATUS read throughout, then checks every packet and the counters
+  task automatic play_closing(string what);
+    logic [31:0] status;
+    int seen;
+    register_read(ADDR_STATUS, status);
+    closing_absent_before = status[11:8];
+    closing_reading = 1'b1;
+    fork
+      begin
+        play_composed();
+        closing_reading = 1'b0;
+      end
+      begin
+        wait (playing);
+        closing_start = core_tick_time;
+      end
+      read_status_closing(what);
+    join
+    $display("%t %s: %0d STATUS reads, %0d of them before the shown chirp's last word", $realtime, what,
+             closing_reads, closing_early_reads);
+    seen = 0;
+    for (int chirp = 0; chirp < closing_count; chirp++)
+      seen += closing_seen[chirp];
+    if (seen != closing_count)
+      fail($sformatf("%s: STATUS showed only %0d of %0d chirps open before their last word", what, seen,
+                     closing_count));
+  endtask
+
+  // Back-to-back chirps on all four lanes, every second one without one of lanes 1 to 3 in turn, each
+  // starting in the cycle after the last word of the one before. Then pairs of chirps in which lane 3
+  // starts 12 cycles late and restarts 9 cycles after lanes 0 to 2 complete. The restart drops it,
+  // closes the chirp and opens the next, which lanes 0 to 2 join 2 cycles later.
+  // A copy can show a late closing only if it is taken in the cycle of an opening. The copy is taken
+  // every 6 reg_clk cycles (240 ns). The openings of any 29 consecutive chirps of the first part fall
+  // about 8.3 ns apart across that time, and a pair of the second part (2,058 cycles) moves its restart
+  // 8.7 ns. Both are less than a core cycle of 9.092 ns (the simulator rounds each half period to 1 ps),
+  // so each part meets that cycle whatever its phase at the start.
+  task automatic run_status_closing();
+    int lines [4];
+    int start;
+    int line;
+    int chirp;
+    int txid;
+    int absent;
+    int restart;
+    string what;
+    keep_source();
+    write_case_settings();
+    #500.0;
+    own_packets = 1'b1;
+
+    what = "80 back-to-back chirps";
+    note_counts();
+    clear_lanes();
+    zero_lanes(8 + 80 * 1024);
+    closing_count = 0;
+    start = 8;
+    for (int index = 0; index < 80; index++) begin
+      line = start + 1024 * index;
+      chirp = index % 4;
+      txid = source_txid(0, lane_start[0][chirp]);
+      absent = index % 2 == 0 ? 0 : 1 << (1 + (index / 2) % 3);
+      for (int lane = 0; lane < 4; lane++)
+        if (!absent[lane])
+          place_words(lane, line, lane_start[lane][chirp], 1024, txid);
+      add_closing_chirp(line + 1023, absent);
+    end
+    play_closing(what);
+    check_packet_count(what, 80);
+    for (int index = 0; index < 80 && index < packets; index++) begin
+      line = start + 1024 * index;
+      lines = '{line, line, line, line};
+      check_members_packet(index, $sformatf("%s, chirp %0d", what, index), number_of(index),
+                           source_txid(0, lane_start[0][index % 4]), ~closing_absent[index] & 4'hF,
+                           closing_absent[index] == 0 ? index % 4 : -1, lines);
+    end
+    check_status(what, 80, 0, 0, 0, closing_absent[79]);
+
+    what = "restarts of the last member";
+    note_counts();
+    clear_lanes();
+    zero_lanes(8 + 30 * 2058);
+    closing_count = 0;
+    line = 8;
+    for (int pair = 0; pair < 30; pair++) begin
+      chirp = pair % 4;
+      txid = source_txid(0, lane_start[0][chirp]);
+      place_words(3, line, lane_start[3][chirp], 1024, txid);
+      for (int lane = 0; lane < 3; lane++)
+        place_words(lane, line + 2, lane_start[lane][chirp], 1024, txid);
+      add_closing_chirp(line + 1025, 0);
+      line += 1026;
+      chirp = (pair + 1) % 4;
+      for (int lane = 0; lane < 3; lane++)
+        place_words(lane, line, lane_start[lane][chirp], 1024, txid);
+      place_words(3, line + 12, lane_start[3][chirp], 1020, txid);
+      add_closing_chirp(line + 1032, 4'h8);
+      line += 1032;
+    end
+    play_closing(what);
+    check_packet_count(what, 60);
+    line = 8;
+    for (int pair = 0; pair < 30 && 2 * pair + 1 < packets; pair++) begin
+      txid = source_txid(0, lane_start[0][pair % 4]);
+      lines = '{line + 2, line + 2, line + 2, line};
+      check_members_packet(2 * pair, $sformatf("%s, chirp %0d", what, 2 * pair), number_of(2 * pair), txid, 4'hF,
+                           pair % 4, lines);
+      line += 1026;
+      lines = '{line, line, line, 0};
+      check_members_packet(2 * pair + 1, $sformatf("%s, chirp %0d", what, 2 * pair + 1), number_of(2 * pair + 1),
+                           txid, 4'h7, -1, lines);
+      line += 1032;
+    end
+    check_status(what, 60, 0, 0, 0, 4'h8);
+  endtask
+
+  // ALIGN.WINDOW 255. Lane 0 opens a chirp with its start word alone and is dropped in its 177th cycle
+  // without a word, inside the window, which leaves the chirp with no member. Lanes 1 to 3, or lane 2
+  // alone, start delay cycles after the opening and must join that chirp, so the chirp must not close
+  // before its window runs out. Each delay is played on two consecutive chirps, one of each parity.
+  task automatic run_chirp_window_hold();
+    int delays [4] = '{177, 178, 200, 255};
+    int lines [4];
+    int start;
+    int chirp;
+    int members;
+    string what;
+    keep_source();
+    write_case_settings();
+    register_write(ADDR_ALIGN, 32'd255);
+    #500.0;
+    own_packets = 1'b1;
+    foreach (delays[index])
+      for (int part = 0; part < 2; part++) begin
+        members = part == 0 ? 4'hE : 4'h4;
+        what = $sformatf("lane 0 dropped, %s %0d cycles after the opening", part == 0 ? "lanes 1 to 3" : "lane 2",
+                         delays[index]);
+        note_counts();
+        clear_lanes();
+        start = 8;
+        chirp = (2 * index + part) % 4;
+        place_words(0, start, lane_start[0][chirp], 1, 3);
+        lines = '{0, 0, 0, 0};
+        for (int lane = 1; lane < 4; lane++)
+          if (members[lane]) begin
+            place_words(lane, start + delays[index], lane_start[lane][chirp], 1024, 2);
+            lines[lane] = start + delays[index];
+          end
+        play_composed();
+        check_packet_count(what, 1);
+        check_members_packet(0, what, number_of(0), 3, members, -1, lines);
+        check_status(what, 1, 0, 0, 0, ~members & 4'hF);
+      end
+  endtask
+
   // waits until this many beats have been taken since the last clear, and returns just after the edge
   // that took the last of them
   task automatic wait_taken(int count);
@@ -2893,14 +3262,17 @@
     return test inside {"workload", "profiles", "separate", "modulation", "pm200k", "pm500k", "lane3", "settings",
                         "tready_ok", "tready_over", "registers", "resets", "out_resets", "shift", "scan_clock",
                         "entry_write", "chirp_close_room", "chirp_owed", "chirp_restart", "chirp_closing",
-                        "overflow_members", "ring_collision", "status_reset", "out_reset_lost"};
+                        "overflow_members", "ring_collision", "status_reset", "out_reset_lost", "chirp_lanes_rejoin",
+                        "chirp_late_join", "status_closing", "chirp_window_hold"};
   endfunction
 
   function automatic string case_of(string test);
     case (test)
       "tready_ok", "tready_over", "shift", "scan_clock", "chirp_close_room": return "workload";
       "registers", "resets", "out_resets", "entry_write", "chirp_owed", "chirp_closing", "ring_collision",
-      "status_reset", "out_reset_lost": return "profiles";
+      "status_reset", "out_reset_lost", "chirp_lanes_rejoin", "chirp_late_join", "status_closing",
+      "chirp_window_hold":
+        return "profiles";
       "chirp_restart": return "single";
       "overflow_members": return "lane3";
       "modulation": return "pm200k";
@@ -3158,5 +3530,37 @@
       finish_run();
     end
   end
+
+  initial begin
+    @(tests_start);
+    if (test_name == "chirp_lanes_rejoin") begin
+      run_chirp_lanes_rejoin();
+      finish_run();
+    end
+  end
+
+  initial begin
+    @(tests_start);
+    if (test_name == "chirp_late_join") begin
+      run_chirp_late_join();
+      finish_run();
+    end
+  end
+
+  initial begin
+    @(tests_start);
+    if (test_name == "status_closing") begin
+      run_status_closing();
+      finish_run();
+    end
+  end
+
+  initial begin
+    @(tests_start);
+    if (test_name == "chirp_window_hold") begin
+      run_chirp_window_hold();
+      finish_run();
+    end
+  end
 
 endmodule
