diff -ruN a/tb/pnc_entry_monitor.sv b/tb/pnc_entry_monitor.sv
--- a/tb/pnc_entry_monitor.sv
+++ b/tb/pnc_entry_monitor.sv
@@ -0,0 +1,304 @@
+`timescale 1ns/1ps
+
+// One rotator lane and its output FIFO's write side, sampled at every falling edge of the rotator
+// clock. A word that the ring reads at rising edge n (ring_rd_en high in the cycle before) must be in
+// the FIFO storage after edge n + 7 at the latest, and the commit of word 3 comes at edge n + 6.
+module pnc_entry_monitor #(
+    parameter int LANE = 0
+) (
+    input  logic                 clk,
+    input  logic                 rst_n,
+    input  logic                 test,
+    input  logic                 read_any,
+    input  logic [1:0]           read_word,
+    input  logic                 read_own,
+    input  logic [10:0]          read_addr,
+    input  logic [3:0]           wr_bin,
+    input  logic [3:0]           wr_count,
+    input  logic                 wr_full,
+    input  logic                 wr_open,
+    input  logic [7:0][141:0]    entries
+);
+
+  localparam int LIMIT = 8;
+  localparam int STORE_DELAY = 6;
+  localparam int GROUPS = 8;
+
+  // results, read by the testbench top
+  int errors = 0;
+  string messages [$];
+  int words = 0;
+  int own_words = 0;
+  int unchanged_words = 0;
+  int full_words = 0;
+  int closed_words = 0;
+  int latency_count [4][16];
+  int closing_entries = 0;
+  int absent_closing_entries = 0;
+  int uncommitted_entries = 0;
+  int ahead_entries = 0;
+  int closing_over_ahead = 0;
+  int cut_by_reset [8];
+  int cut_by_close [8];
+  int fill_at_word0 [9];
+
+  // groups of four reads that make one entry, oldest first
+  int group_read [GROUPS][4];
+  bit group_own [GROUPS];
+  bit group_full [GROUPS][4];
+  bit group_closed [GROUPS][4];
+  int group_next [GROUPS];
+  int group_pointer [GROUPS];
+  int head = 0;
+  int count = 0;
+
+  int cycle = 0;
+  bit ahead_left = 1'b0;
+  int ahead_entry = 0;
+  bit closing_seen = 1'b0;
+  int closing_entry = 0;
+  logic [7:0][141:0] previous_entries;
+  int last_change [8][4];
+  logic [3:0] previous_bin = '0;
+  logic previous_rst_n = 1'b0;
+  logic previous_open = 1'b0;
+  logic previous_full = 1'b0;
+  bit have_previous = 1'b0;
+
+  function automatic void error(string text);
+    errors++;
+    messages.push_back($sformatf("lane %0d: %s", LANE, text));
+  endfunction
+
+  function automatic int slot(int index);
+    return (head + index) % GROUPS;
+  endfunction
+
+  function automatic void drop_oldest();
+    head = (head + 1) % GROUPS;
+    count--;
+  endfunction
+
+  // an entry that is never committed, with the number of words it stored ahead
+  function automatic void drop(int group);
+    int stored;
+    stored = 0;
+    for (int word = 0; word < group_next[group]; word++)
+      if (group_read[group][word] + STORE_DELAY <= cycle && !group_full[group][word] && !group_closed[group][word])
+        stored++;
+    uncommitted_entries++;
+    if (stored > 0) begin
+      ahead_entries++;
+      if (closing_seen && closing_entry == group_pointer[group])
+        closing_over_ahead++;
+      else begin
+        ahead_left = 1'b1;
+        ahead_entry = group_pointer[group];
+      end
+    end
+  endfunction
+
+  // A cut in cycle 1, 2 or 3 after the store of an entry's word 0 comes before that entry's commit.
+  // Other cuts are counted apart when an entry is in flight.
+  function automatic void record_cut(ref int histogram [8]);
+    int phase;
+    int group;
+    if (count == 0)
+      return;
+    for (int index = 0; index < count; index++) begin
+      group = slot(index);
+      phase = cycle - (group_read[group][0] + STORE_DELAY) + 1;
+      if (group_next[group] > 0 && phase >= 1 && phase <= 3) begin
+        histogram[phase]++;
+        return;
+      end
+    end
+    histogram[0]++;
+  endfunction
+
+  function automatic void commit(int entry);
+    int matched;
+    int group;
+    int stored;
+    int latency;
+    logic [141:0] value;
+    value = entries[entry];
+    matched = -1;
+    for (int index = 0; index < count; index++) begin
+      group = slot(index);
+      if (group_next[group] == 4 && group_read[group][3] + STORE_DELAY == cycle)
+        matched = index;
+    end
+    if (matched < 0) begin
+      if (value[131] !== 1'b1)
+        error($sformatf("entry %0d committed without ring reads and without the overflow mark", entry));
+      else begin
+        closing_entries++;
+        if (ahead_left && ahead_entry == entry)
+          closing_over_ahead++;
+        ahead_left = 1'b0;
+        closing_seen = 1'b1;
+        closing_entry = entry;
+        if (value[130] === 1'b1)
+          absent_closing_entries++;
+        if (value[127:0] !== '0)
+          error($sformatf("closing entry %0d with words %h", entry, value[127:0]));
+      end
+      return;
+    end
+    for (int index = 0; index < matched; index++) begin
+      drop(slot(0));
+      drop_oldest();
+    end
+    ahead_left = 1'b0;
+    closing_seen = 1'b0;
+    group = slot(0);
+    for (int word = 0; word < 4; word++) begin
+      words++;
+      if (group_own[group])
+        own_words++;
+      if (group_closed[group][word])
+        error($sformatf("entry %0d committed although the write side was closed when word %0d was due",
+                        entry, word));
+      stored = last_change[entry][word];
+      if (stored < group_read[group][word]) begin
+        unchanged_words++;
+        continue;
+      end
+      latency = stored - group_read[group][word] + 1;
+      latency_count[word][latency > 15 ? 15 : latency]++;
+      if (latency > LIMIT) begin
+        if (group_full[group][word]) begin
+          if (stored != cycle)
+            error($sformatf("word %0d of entry %0d found the FIFO full and was not stored with the commit",
+                            word, entry));
+        end else
+          error($sformatf("word %0d of entry %0d stored %0d core cycles after its ring read (limit %0d)", word,
+                          entry, latency, LIMIT));
+      end
+    end
+    drop_oldest();
+  endfunction
+
+  always @(negedge clk) begin
+    int group;
+    int word;
+    cycle++;
+
+    // storage writes: only the entry under the write pointer, with the write side open and not full
+    for (int entry = 0; entry < 8; entry++)
+      for (word = 0; word < 5; word++) begin
+        if (!have_previous)
+          continue;
+        if (word < 4 ? entries[entry][32 * word +: 32] === previous_entries[entry][32 * word +: 32]
+                     : entries[entry][141:128] === previous_entries[entry][141:128])
+          continue;
+        if (word < 4)
+          last_change[entry][word] = cycle;
+        if (!test && (entry != previous_bin[2:0] || previous_open !== 1'b1 || previous_full !== 1'b0))
+          error($sformatf("entry %0d changed with write pointer %0d, write side open %b, full %b", entry,
+                          previous_bin, previous_open, previous_full));
+      end
+
+    if (rst_n !== 1'b1) begin
+      if (previous_rst_n === 1'b1)
+        record_cut(cut_by_reset);
+      for (int index = 0; index < count; index++)
+        drop(slot(index));
+      count = 0;
+    end else begin
+      if (previous_open === 1'b1 && wr_open !== 1'b1)
+        record_cut(cut_by_close);
+
+      // commit: the write pointer moves by one
+      if (previous_rst_n === 1'b1 && !$isunknown(previous_bin) && wr_bin !== previous_bin) begin
+        if (wr_bin !== previous_bin + 4'd1)
+          error($sformatf("write pointer moved from %0d to %0d", previous_bin, wr_bin));
+        else
+          commit(previous_bin[2:0]);
+      end
+
+      // groups whose commit is past
+      while (count > 0) begin
+        group = slot(0);
+        if (group_next[group] < 4 || group_read[group][3] + STORE_DELAY >= cycle)
+          break;
+        drop(group);
+        drop_oldest();
+      end
+
+      // the store cycle of each pending word: room and an open write side
+      for (int index = 0; index < count; index++) begin
+        group = slot(index);
+        for (word = 0; word < group_next[group]; word++)
+          if (group_read[group][word] + STORE_DELAY - 1 == cycle) begin
+            group_full[group][word] = wr_full === 1'b1;
+            group_closed[group][word] = wr_open !== 1'b1;
+            if (wr_open === 1'b1 && wr_full === 1'b1)
+              full_words++;
+            if (wr_open !== 1'b1)
+              closed_words++;
+            if (word == 0)
+              group_pointer[group] = wr_bin[2:0];
+            if (word == 0 && wr_open === 1'b1)
+              fill_at_word0[wr_count > 8 ? 8 : wr_count]++;
+          end
+      end
+
+      // reads; an absent lane takes the reads of the others as its own steps
+      if (read_any === 1'b1) begin
+        if (read_own === 1'b1 && read_addr[1:0] !== read_word)
+          error($sformatf("ring read of address %0d while the other lanes read word %0d", read_addr, read_word));
+        if (read_word == 0) begin
+          if (count > 0 && group_next[slot(count - 1)] < 4) begin
+            drop(slot(count - 1));
+            count--;
+          end
+          if (count == GROUPS) begin
+            error("more than eight entries in flight");
+            drop_oldest();
+          end
+          group = slot(count);
+          count++;
+          group_next[group] = 0;
+          group_own[group] = read_own === 1'b1;
+        end else begin
+          group = count > 0 ? slot(count - 1) : -1;
+          if (group < 0 || group_next[group] != read_word) begin
+            error($sformatf("ring read of word %0d does not follow word %0d", read_word, read_word - 1));
+            group = -1;
+          end
+        end
+        if (group >= 0) begin
+          group_read[group][read_word] = cycle + 1;
+          group_full[group][read_word] = 1'b0;
+          group_closed[group][read_word] = 1'b0;
+          group_next[group] = read_word + 1;
+        end
+      end
+    end
+
+    previous_entries = entries;
+    previous_bin = wr_bin;
+    previous_rst_n = rst_n;
+    previous_open = wr_open;
+    previous_full = wr_full;
+    have_previous = 1'b1;
+  end
+
+  initial begin
+    for (int entry = 0; entry < 8; entry++)
+      for (int word = 0; word < 4; word++)
+        last_change[entry][word] = -1000;
+    for (int word = 0; word < 4; word++)
+      for (int latency = 0; latency < 16; latency++)
+        latency_count[word][latency] = 0;
+    for (int phase = 0; phase < 8; phase++) begin
+      cut_by_reset[phase] = 0;
+      cut_by_close[phase] = 0;
+    end
+    for (int fill = 0; fill < 9; fill++)
+      fill_at_word0[fill] = 0;
+  end
+
+endmodule
diff -ruN a/tb/pnc_entry_tb.sv b/tb/pnc_entry_tb.sv
--- a/tb/pnc_entry_tb.sv
+++ b/tb/pnc_entry_tb.sv
@@ -0,0 +1,516 @@
+`timescale 1ns/1ps
+
+// The testbench with the entry write monitors on the four rotator lanes. It reaches inside the block,
+// so it runs on the RTL only.
+module pnc_entry_tb;
+
+  pnc_tb bench ();
+
+  wire clk = bench.dut.u_rotator0.clk;
+  wire test = bench.test_mode | bench.scan_en;
+  wire [3:0] read_en = {bench.dut.u_rotator3.ring_rd_en, bench.dut.u_rotator2.ring_rd_en,
+                        bench.dut.u_rotator1.ring_rd_en, bench.dut.u_rotator0.ring_rd_en};
+  wire [10:0] read_addr [4] = '{bench.dut.u_rotator0.ring_rd_addr, bench.dut.u_rotator1.ring_rd_addr,
+                                bench.dut.u_rotator2.ring_rd_addr, bench.dut.u_rotator3.ring_rd_addr};
+
+  // the word that the reading lanes take in this cycle
+  logic [1:0] read_word;
+
+  always_comb begin
+    read_word = 2'd0;
+    for (int lane = 3; lane >= 0; lane--)
+      if (read_en[lane] === 1'b1)
+        read_word = read_addr[lane][1:0];
+  end
+
+  pnc_entry_monitor #(.LANE(0)) u_lane0 (
+    .clk       (clk),
+    .rst_n     (bench.dut.u_rotator0.rst_n),
+    .test      (test),
+    .read_any  (|read_en),
+    .read_word (read_word),
+    .read_own  (read_en[0]),
+    .read_addr (read_addr[0]),
+    .wr_bin    (bench.dut.u_out_fifo0.wr_bin),
+    .wr_count  (bench.dut.u_out_fifo0.wr_count),
+    .wr_full   (bench.dut.u_out_fifo0.wr_full),
+    .wr_open   (bench.dut.u_out_fifo0.wr_open),
+    .entries   ({bench.dut.u_out_fifo0.g_entry[7].u_entry.bits, bench.dut.u_out_fifo0.g_entry[6].u_entry.bits,
+                 bench.dut.u_out_fifo0.g_entry[5].u_entry.bits, bench.dut.u_out_fifo0.g_entry[4].u_entry.bits,
+                 bench.dut.u_out_fifo0.g_entry[3].u_entry.bits, bench.dut.u_out_fifo0.g_entry[2].u_entry.bits,
+                 bench.dut.u_out_fifo0.g_entry[1].u_entry.bits, bench.dut.u_out_fifo0.g_entry[0].u_entry.bits})
+  );
+
+  pnc_entry_monitor #(.LANE(1)) u_lane1 (
+    .clk       (clk),
+    .rst_n     (bench.dut.u_rotator1.rst_n),
+    .test      (test),
+    .read_any  (|read_en),
+    .read_word (read_word),
+    .read_own  (read_en[1]),
+    .read_addr (read_addr[1]),
+    .wr_bin    (bench.dut.u_out_fifo1.wr_bin),
+    .wr_count  (bench.dut.u_out_fifo1.wr_count),
+    .wr_full   (bench.dut.u_out_fifo1.wr_full),
+    .wr_open   (bench.dut.u_out_fifo1.wr_open),
+    .entries   ({bench.dut.u_out_fifo1.g_entry[7].u_entry.bits, bench.dut.u_out_fifo1.g_entry[6].u_entry.bits,
+                 bench.dut.u_out_fifo1.g_entry[5].u_entry.bits, bench.dut.u_out_fifo1.g_entry[4].u_entry.bits,
+                 bench.dut.u_out_fifo1.g_entry[3].u_entry.bits, bench.dut.u_out_fifo1.g_entry[2].u_entry.bits,
+                 bench.dut.u_out_fifo1.g_entry[1].u_entry.bits, bench.dut.u_out_fifo1.g_entry[0].u_entry.bits})
+  );
+
+  pnc_entry_monitor #(.LANE(2)) u_lane2 (
+    .clk       (clk),
+    .rst_n     (bench.dut.u_rotator2.rst_n),
+    .test      (test),
+    .read_any  (|read_en),
+    .read_word (read_word),
+    .read_own  (read_en[2]),
+    .read_addr (read_addr[2]),
+    .wr_bin    (bench.dut.u_out_fifo2.wr_bin),
+    .wr_count  (bench.dut.u_out_fifo2.wr_count),
+    .wr_full   (bench.dut.u_out_fifo2.wr_full),
+    .wr_open   (bench.dut.u_out_fifo2.wr_open),
+    .entries   ({bench.dut.u_out_fifo2.g_entry[7].u_entry.bits, bench.dut.u_out_fifo2.g_entry[6].u_entry.bits,
+                 bench.dut.u_out_fifo2.g_entry[5].u_entry.bits, bench.dut.u_out_fifo2.g_entry[4].u_entry.bits,
+                 bench.dut.u_out_fifo2.g_entry[3].u_entry.bits, bench.dut.u_out_fifo2.g_entry[2].u_entry.bits,
+                 bench.dut.u_out_fifo2.g_entry[1].u_entry.bits, bench.dut.u_out_fifo2.g_entry[0].u_entry.bits})
+  );
+
+  pnc_entry_monitor #(.LANE(3)) u_lane3 (
+    .clk       (clk),
+    .rst_n     (bench.dut.u_rotator3.rst_n),
+    .test      (test),
+    .read_any  (|read_en),
+    .read_word (read_word),
+    .read_own  (read_en[3]),
+    .read_addr (read_addr[3]),
+    .wr_bin    (bench.dut.u_out_fifo3.wr_bin),
+    .wr_count  (bench.dut.u_out_fifo3.wr_count),
+    .wr_full   (bench.dut.u_out_fifo3.wr_full),
+    .wr_open   (bench.dut.u_out_fifo3.wr_open),
+    .entries   ({bench.dut.u_out_fifo3.g_entry[7].u_entry.bits, bench.dut.u_out_fifo3.g_entry[6].u_entry.bits,
+                 bench.dut.u_out_fifo3.g_entry[5].u_entry.bits, bench.dut.u_out_fifo3.g_entry[4].u_entry.bits,
+                 bench.dut.u_out_fifo3.g_entry[3].u_entry.bits, bench.dut.u_out_fifo3.g_entry[2].u_entry.bits,
+                 bench.dut.u_out_fifo3.g_entry[1].u_entry.bits, bench.dut.u_out_fifo3.g_entry[0].u_entry.bits})
+  );
+
+  // every reading lane reads the same ring address
+  always @(negedge clk) begin
+    for (int lane = 1; lane < 4; lane++)
+      for (int other = 0; other < lane; other++)
+        if (read_en[lane] === 1'b1 && read_en[other] === 1'b1 && read_addr[lane] !== read_addr[other])
+          bench.fail($sformatf("rotator %0d reads ring address %0d and rotator %0d address %0d in the same cycle",
+                               lane, read_addr[lane], other, read_addr[other]));
+  end
+
+  // tready beyond the tolerated pattern: low for more than 16 cycles, or low again within 32 cycles
+  realtime beyond_time = -1.0e9;
+  realtime reset_time = -1.0e9;
+  int low_cycles = 0;
+  int high_cycles = 1000;
+  int beyond_pauses = 0;
+
+  always @(posedge bench.out_clk) begin
+    if (bench.out_rst_n !== 1'b1) begin
+      low_cycles = 0;
+      high_cycles = 1000;
+    end else if (bench.m_axis_tready !== 1'b1) begin
+      if (low_cycles == 0 && high_cycles < 32) begin
+        beyond_time = $realtime;
+        beyond_pauses++;
+      end
+      low_cycles++;
+      high_cycles = 0;
+      if (low_cycles == 17)
+        beyond_pauses++;
+      if (low_cycles > 16)
+        beyond_time = $realtime;
+    end else begin
+      high_cycles++;
+      low_cycles = 0;
+    end
+  end
+
+  always @(negedge bench.core_rst_n or negedge bench.out_rst_n)
+    reset_time = $realtime;
+
+  // a word may find its FIFO full only while tready is held beyond the pattern or a reset is recent
+  localparam real EXCUSE_NS = 2000.0;
+
+  int full_words = 0;
+  int excused_words = 0;
+
+  always @(negedge clk) begin
+    int total;
+    total = u_lane0.full_words + u_lane1.full_words + u_lane2.full_words + u_lane3.full_words;
+    if (total > full_words) begin
+      if ($realtime - beyond_time < EXCUSE_NS || $realtime - reset_time < EXCUSE_NS)
+        excused_words += total - full_words;
+      else
+        bench.fail($sformatf("%0d words found their FIFO full with tready within the tolerated pattern",
+                             total - full_words));
+      full_words = total;
+    end
+  end
+
+  // readout stalls, one decision for the four lanes
+  pnc_stall_monitor u_stalls (
+    .clk        (clk),
+    .rst_n      (bench.dut.u_readout.rst_n),
+    .test       (test),
+    .issue      ((bench.dut.u_readout.running && bench.dut.u_readout.fetched && !bench.dut.u_readout.word[10])
+                 || (bench.dut.u_readout.active && bench.dut.u_readout.closing && bench.dut.u_readout.accepting)),
+    .ready      (bench.dut.fifo_wr_ready),
+    .reading    (bench.dut.u_readout.active),
+    .ahead      (bench.dut.u_readout.ahead),
+    .read_word  (bench.dut.u_readout.word),
+    .write_word (bench.dut.u_readout.wr_word_max)
+  );
+
+  // no stall within the tolerated pattern, judged in tready_phase and counted in every run
+  bit stall_rule = 1'b0;
+  int stalls_seen = 0;
+  int excused_stalls = 0;
+  string pause_place = "no pause placed yet";
+
+  always @(negedge clk) begin
+    if (u_stalls.stalls > stalls_seen) begin
+      if ($realtime - beyond_time < EXCUSE_NS || $realtime - reset_time < EXCUSE_NS)
+        excused_stalls += u_stalls.stalls - stalls_seen;
+      else if (stall_rule)
+        bench.fail($sformatf("readout stalled with tready within the tolerated pattern, wr_ready %b, last %s",
+                             u_stalls.stall_ready, pause_place));
+      stalls_seen = u_stalls.stalls;
+    end
+  end
+
+  // monitor errors count in the testbench's own
+  always @(u_lane0.errors or u_lane1.errors or u_lane2.errors or u_lane3.errors) begin
+    while (u_lane0.messages.size() > 0)
+      bench.fail({"entry monitor ", u_lane0.messages.pop_front()});
+    while (u_lane1.messages.size() > 0)
+      bench.fail({"entry monitor ", u_lane1.messages.pop_front()});
+    while (u_lane2.messages.size() > 0)
+      bench.fail({"entry monitor ", u_lane2.messages.pop_front()});
+    while (u_lane3.messages.size() > 0)
+      bench.fail({"entry monitor ", u_lane3.messages.pop_front()});
+  end
+
+  // the cases that entry_write must reach on every lane
+  function automatic void check_reached(int lane, int cut_by_reset [8], int cut_by_close [8], int fill [9],
+                                        int closing_over_ahead);
+    for (int phase = 1; phase <= 3; phase++) begin
+      if (cut_by_reset[phase] == 0)
+        bench.fail($sformatf("lane %0d: no core reset in cycle %0d after the store of word 0", lane, phase));
+      if (cut_by_close[phase] == 0)
+        bench.fail($sformatf("lane %0d: write side never closed in cycle %0d after the store of word 0", lane,
+                             phase));
+    end
+    if (fill[7] == 0 || fill[8] == 0)
+      bench.fail($sformatf("lane %0d: word 0 never due with 7 and with 8 entries in the FIFO", lane));
+    if (closing_over_ahead == 0)
+      bench.fail($sformatf("lane %0d: no closing entry over words stored ahead", lane));
+  endfunction
+
+  always @(bench.entry_write_done) begin
+    check_reached(0, u_lane0.cut_by_reset, u_lane0.cut_by_close, u_lane0.fill_at_word0, u_lane0.closing_over_ahead);
+    check_reached(1, u_lane1.cut_by_reset, u_lane1.cut_by_close, u_lane1.fill_at_word0, u_lane1.closing_over_ahead);
+    check_reached(2, u_lane2.cut_by_reset, u_lane2.cut_by_close, u_lane2.fill_at_word0, u_lane2.closing_over_ahead);
+    check_reached(3, u_lane3.cut_by_reset, u_lane3.cut_by_close, u_lane3.fill_at_word0, u_lane3.closing_over_ahead);
+  end
+
+  // run tready_phase
+  localparam int ENTRY_STEPS = 40;
+  localparam int CORE_STEPS = 11;
+  localparam int START_GAP = 64;
+
+  int pause_low = 16;
+  int pause_high = 32;
+  int offset_first = 3;
+  int offset_last = 12;
+  bit placing = 1'b0;
+  int pauses = 0;
+  int step_pauses [2][ENTRY_STEPS];
+  int starts = 0;
+  int start_offsets [$];
+  int start_steps [$];
+  realtime commit_time = -1.0e9;
+  event readout_start;
+
+  initial
+    for (int step = 0; step < ENTRY_STEPS; step++) begin
+      step_pauses[0][step] = 0;
+      step_pauses[1][step] = 0;
+    end
+
+  // commits, and the first one after an idle stream
+  always @(bench.dut.u_out_fifo0.wr_bin) begin
+    if ($realtime - commit_time > START_GAP * bench.core_period)
+      -> readout_start;
+    commit_time = $realtime;
+  end
+
+  function automatic bit committing();
+    return bench.dut.u_readout.active === 1'b1 && $realtime - commit_time < 4.0 * bench.core_period;
+  endfunction
+
+  // step of the entry period, from the last commit, at which a pause asked for now begins. The held
+  // pattern takes it at the next out_clk edge and the block samples it one edge later.
+  function automatic int entry_step();
+    real period;
+    real phase;
+    period = 4.0 * bench.core_period;
+    phase = bench.out_rise_time + 2.0 * bench.OUT_PERIOD - commit_time;
+    phase = phase - period * $floor(phase / period);
+    return int'($floor(phase * ENTRY_STEPS / period)) % ENTRY_STEPS;
+  endfunction
+
+  // eleventh of the out_clk period in which the last core_clk edge fell
+  function automatic int core_step();
+    real phase;
+    phase = bench.core_tick_time - 1.0 - bench.out_rise_time;
+    if (phase < 0.0)
+      phase += bench.OUT_PERIOD;
+    return int'($floor(phase * CORE_STEPS / bench.OUT_PERIOD)) % CORE_STEPS;
+  endfunction
+
+  task automatic ask_pause();
+    bench.hold_ready(pause_low, 1 << 20);
+    pauses++;
+  endtask
+
+  task automatic place_pause(int kind);
+    int step;
+    step = entry_step();
+    ask_pause();
+    step_pauses[kind][step]++;
+    pause_place = $sformatf("pause at %0.1f ns, step %0d of %0d of an entry after its commit, %0s", $realtime + 19.0,
+                            step, ENTRY_STEPS, kind == 0 ? "after a longer gap" : "after the shortest gap");
+  endtask
+
+  // pauses across the entry period while the readout commits
+  // A pause at the target step follows the shortest wait that reaches it, and the next one follows the
+  // shortest gap allowed, so both kinds reach every step as the target moves on.
+  task automatic pauses_in_readout();
+    int target;
+    target = 0;
+    while (placing) begin
+      bench.wait_out_cycles(pause_low + pause_high);
+      while (placing && !(committing() && entry_step() == target))
+        @(bench.out_tick);
+      if (!placing)
+        break;
+      place_pause(0);
+      bench.wait_out_cycles(pause_low + pause_high);
+      if (placing && committing())
+        place_pause(1);
+      target = (target + 1) % ENTRY_STEPS;
+    end
+  endtask
+
+  // one pause at each readout start, its first low edge the given out_clk edge after the first commit
+  // A pause is asked for two edges ahead, so the first offset is 3.
+  task automatic pauses_at_starts();
+    int offset;
+    int step;
+    forever begin
+      @(readout_start);
+      if (start_offsets.size() == 0)
+        continue;
+      offset = start_offsets.pop_front();
+      step = start_steps.pop_front();
+      repeat (offset - 2)
+        @(posedge bench.out_clk);
+      @(bench.out_tick);
+      ask_pause();
+      starts++;
+      pause_place = $sformatf("pause at %0.1f ns, out_clk edge %0d after the first commit of a readout, chirp started in eleventh %0d",
+                              $realtime + 19.0, offset, step);
+    end
+  endtask
+
+  task automatic wait_readout_idle();
+    do
+      @(bench.core_tick);
+    while ($realtime - commit_time < START_GAP * bench.core_period);
+  endtask
+
+  task automatic run_tready_phase();
+    int chirp;
+    void'($value$plusargs("pause_low=%d", pause_low));
+    void'($value$plusargs("pause_high=%d", pause_high));
+    void'($value$plusargs("offset_first=%d", offset_first));
+    void'($value$plusargs("offset_last=%d", offset_last));
+    if (offset_first < 3)
+      offset_first = 3;
+    bench.write_case_settings();
+    #500.0;
+    stall_rule = 1'b1;
+
+    // back-to-back chirps
+    placing = 1'b1;
+    fork
+      pauses_in_readout();
+    join_none
+    @(bench.core_tick);
+    bench.play_chirps(0, bench.case_chirps);
+    bench.wait_playing_done();
+    wait_readout_idle();
+    placing = 1'b0;
+    bench.drain();
+    bench.check_counters(bench.sent_count, 0, 0, 0, bench.last_absent());
+
+    // single chirps, each readout starting after an idle stream
+    fork
+      pauses_at_starts();
+    join_none
+    chirp = 0;
+    for (int offset = offset_first; offset <= offset_last; offset++)
+      for (int step = 0; step < CORE_STEPS; step++) begin
+        while (core_step() != step)
+          @(bench.core_tick);
+        start_offsets.push_back(offset);
+        start_steps.push_back(step);
+        bench.play_chirps(chirp, chirp + 1);
+        chirp = (chirp + 1) % bench.case_chirps;
+        bench.wait_playing_done();
+        bench.wait_core_cycles(START_GAP);
+      end
+    wait_readout_idle();
+    bench.drain();
+    bench.check_counters(bench.sent_count, 0, 0, 0, bench.last_absent());
+
+    // the pattern and the phases that the run must have reached, unless another pattern was asked for
+    if (pause_low <= 16 && pause_high >= 32) begin
+      if (beyond_pauses > 0)
+        bench.fail($sformatf("tready left the tolerated pattern %0d times", beyond_pauses));
+      for (int kind = 0; kind < 2; kind++)
+        for (int step = 0; step < ENTRY_STEPS; step++)
+          if (step_pauses[kind][step] == 0)
+            bench.fail($sformatf("no pause %0s at step %0d of the entry period",
+                                 kind == 0 ? "after a longer gap" : "after the shortest gap", step));
+    end
+    if (starts != (offset_last - offset_first + 1) * CORE_STEPS)
+      bench.fail($sformatf("%0d readout starts with a pause, expected %0d", starts,
+                           (offset_last - offset_first + 1) * CORE_STEPS));
+  endtask
+
+  function automatic string phase_report();
+    int least [2];
+    if (pauses == 0)
+      return "";
+    least = '{1 << 30, 1 << 30};
+    for (int kind = 0; kind < 2; kind++)
+      for (int step = 0; step < ENTRY_STEPS; step++)
+        if (step_pauses[kind][step] < least[kind])
+          least[kind] = step_pauses[kind][step];
+    return {"\n", $sformatf("tready pauses: %0d of %0d cycles low, %0d beyond the tolerated pattern; at each of %0d steps of an entry at least %0d after a longer gap and %0d after exactly %0d high; %0d at readout starts (edges %0d to %0d, %0d core phases)",
+                             pauses, pause_low, beyond_pauses, ENTRY_STEPS, least[0], least[1], pause_high, starts,
+                             offset_first, offset_last, CORE_STEPS)};
+  endfunction
+
+  // pnc_tb refuses a run name that it does not know, so it is given tready_ok, whose case is the same,
+  // until the case is loaded
+  initial begin
+    string name;
+    if ($value$plusargs("test=%s", name) && name == "tready_phase") begin
+      #1.0;
+      bench.test_name = "tready_ok";
+      wait (bench.case_name != "");
+      bench.test_name = name;
+      @(bench.tests_start);
+      run_tready_phase();
+      bench.monitor_report = report();
+      bench.finish_run();
+    end
+  end
+
+  // summary for the end of the run, refreshed every 100 ns
+  function automatic string report();
+    int words;
+    int own;
+    int unchanged;
+    int closed;
+    int closing;
+    int absent_closing;
+    int uncommitted;
+    int ahead;
+    int closing_ahead;
+    int latency [4][16];
+    int fill [9];
+    int reset_cuts [8];
+    int close_cuts [8];
+    string latencies;
+    string fills;
+    words = 0;
+    own = 0;
+    unchanged = 0;
+    closed = 0;
+    closing = 0;
+    absent_closing = 0;
+    uncommitted = 0;
+    latency = u_lane0.latency_count;
+    fill = u_lane0.fill_at_word0;
+    reset_cuts = u_lane0.cut_by_reset;
+    close_cuts = u_lane0.cut_by_close;
+    words = u_lane0.words + u_lane1.words + u_lane2.words + u_lane3.words;
+    own = u_lane0.own_words + u_lane1.own_words + u_lane2.own_words + u_lane3.own_words;
+    unchanged = u_lane0.unchanged_words + u_lane1.unchanged_words + u_lane2.unchanged_words + u_lane3.unchanged_words;
+    closed = u_lane0.closed_words + u_lane1.closed_words + u_lane2.closed_words + u_lane3.closed_words;
+    closing = u_lane0.closing_entries + u_lane1.closing_entries + u_lane2.closing_entries + u_lane3.closing_entries;
+    absent_closing = u_lane0.absent_closing_entries + u_lane1.absent_closing_entries
+                     + u_lane2.absent_closing_entries + u_lane3.absent_closing_entries;
+    uncommitted = u_lane0.uncommitted_entries + u_lane1.uncommitted_entries + u_lane2.uncommitted_entries
+                  + u_lane3.uncommitted_entries;
+    ahead = u_lane0.ahead_entries + u_lane1.ahead_entries + u_lane2.ahead_entries + u_lane3.ahead_entries;
+    closing_ahead = u_lane0.closing_over_ahead + u_lane1.closing_over_ahead + u_lane2.closing_over_ahead
+                    + u_lane3.closing_over_ahead;
+    for (int word = 0; word < 4; word++)
+      for (int cycles = 0; cycles < 16; cycles++)
+        latency[word][cycles] += u_lane1.latency_count[word][cycles] + u_lane2.latency_count[word][cycles]
+                                 + u_lane3.latency_count[word][cycles];
+    for (int count = 0; count < 9; count++)
+      fill[count] += u_lane1.fill_at_word0[count] + u_lane2.fill_at_word0[count] + u_lane3.fill_at_word0[count];
+    for (int phase = 0; phase < 8; phase++) begin
+      reset_cuts[phase] += u_lane1.cut_by_reset[phase] + u_lane2.cut_by_reset[phase] + u_lane3.cut_by_reset[phase];
+      close_cuts[phase] += u_lane1.cut_by_close[phase] + u_lane2.cut_by_close[phase] + u_lane3.cut_by_close[phase];
+    end
+    latencies = "";
+    for (int word = 0; word < 4; word++) begin
+      latencies = {latencies, $sformatf(" word %0d", word)};
+      for (int cycles = 0; cycles < 16; cycles++)
+        if (latency[word][cycles] > 0)
+          latencies = {latencies, $sformatf(" %0d:%0d", cycles, latency[word][cycles])};
+    end
+    fills = "";
+    for (int count = 0; count < 9; count++)
+      fills = count == 0 ? $sformatf("%0d", fill[count]) : {fills, $sformatf("/%0d", fill[count])};
+    return {$sformatf("entry words: %0d checked (%0d read, %0d absent), %0d unchanged by their store\n",
+                      words, own, words - own, unchanged),
+            $sformatf("entry latency in core cycles (cycles:words):%s\n", latencies),
+            $sformatf("entry full words: %0d (%0d excused), words due with the write side closed: %0d\n",
+                      full_words, excused_words, closed),
+            $sformatf("entry fill at the store of word 0 (0 to 8 entries): %s\n", fills),
+            $sformatf("entry closing entries: %0d (%0d absent, %0d over words stored ahead), entries read and not committed: %0d (%0d with words stored ahead)\n",
+                      closing, absent_closing, closing_ahead, uncommitted, ahead),
+            $sformatf("entry cuts after word 0 stored, cycles 1/2/3 (other): core reset %0d/%0d/%0d (%0d), write side closed %0d/%0d/%0d (%0d)\n",
+                      reset_cuts[1], reset_cuts[2], reset_cuts[3], reset_cuts[0], close_cuts[1], close_cuts[2],
+                      close_cuts[3], close_cuts[0]),
+            $sformatf("entry stalls: %0d (%0d excused), stall cycles by lane %0d/%0d/%0d/%0d, least readout margin %0s",
+                      u_stalls.stalls, excused_stalls, u_stalls.lane_cycles[0], u_stalls.lane_cycles[1],
+                      u_stalls.lane_cycles[2], u_stalls.lane_cycles[3],
+                      u_stalls.least_margin == 1 << 30 ? "none"
+                      : $sformatf("%0d words at %0.1f ns", u_stalls.least_margin, u_stalls.least_margin_time)),
+            phase_report()};
+  endfunction
+
+  initial begin
+    bench.monitor_report = report();
+    forever begin
+      #100.0;
+      bench.monitor_report = report();
+    end
+  end
+
+endmodule
diff -ruN a/tb/pnc_stall_monitor.sv b/tb/pnc_stall_monitor.sv
--- a/tb/pnc_stall_monitor.sv
+++ b/tb/pnc_stall_monitor.sv
@@ -0,0 +1,60 @@
+`timescale 1ns/1ps
+
+// The readout's stall decision for the four rotator lanes, sampled at every falling edge of the rotator
+// clock. A lane stalls the readout in a cycle in which the readout has a word or a closing entry to issue
+// and that lane's wr_ready is low.
+module pnc_stall_monitor (
+    input  logic        clk,
+    input  logic        rst_n,
+    input  logic        test,
+    input  logic        issue,
+    input  logic [3:0]  ready,
+    input  logic        reading,
+    input  logic [7:0]  ahead,
+    input  logic [10:0] read_word,
+    input  logic [10:0] write_word
+);
+
+  // the overflow decision's gap for a readout one chirp behind the newest
+  localparam int OVERFLOW_GAP = 504;
+
+  // results, read by the testbench top
+  int stalls = 0;
+  int cycles = 0;
+  int lane_cycles [4] = '{0, 0, 0, 0};
+  logic [3:0] stall_ready = 4'hF;
+  int least_margin = 1 << 30;
+  realtime least_margin_time = 0.0;
+
+  bit stalled = 1'b0;
+
+  always @(negedge clk) begin
+    int margin;
+    if (rst_n !== 1'b1 || test) begin
+      stalled = 1'b0;
+    end else begin
+      if (issue === 1'b1 && ready !== 4'hF) begin
+        if (!stalled) begin
+          stalls++;
+          stall_ready = ready;
+        end
+        stalled = 1'b1;
+        cycles++;
+        for (int lane = 0; lane < 4; lane++)
+          if (ready[lane] !== 1'b1)
+            lane_cycles[lane]++;
+      end else
+        stalled = 1'b0;
+
+      // words left before the readout of the chirp behind the newest is abandoned
+      if (reading === 1'b1 && ahead === 8'd1 && !$isunknown({read_word, write_word})) begin
+        margin = int'(read_word) + OVERFLOW_GAP - int'(write_word);
+        if (margin < least_margin) begin
+          least_margin = margin;
+          least_margin_time = $realtime;
+        end
+      end
+    end
+  end
+
+endmodule
diff -ruN a/tb/pnc_tb.sv b/tb/pnc_tb.sv
--- a/tb/pnc_tb.sv
+++ b/tb/pnc_tb.sv
@@ -38,7 +38,7 @@
 
 
   typedef enum int {EXACT, WHOLE_OR_NONE, CUT_OK, FREE, NO_PACKET, UNOPENED} chirp_kind_t;
-  typedef enum int {READY_HIGH, READY_LOW, READY_PAUSES, READY_RANDOM_PAUSES, READY_RANDOM} ready_mode_t;
+  typedef enum int {READY_HIGH, READY_LOW, READY_PAUSES, READY_RANDOM_PAUSES, READY_HELD, READY_RANDOM} ready_mode_t;
 
   // ports
   logic core_clk = 1'b0;
@@ -180,6 +180,11 @@
 
   bit finished = 1'b0;
 
+  // lines that a top around this testbench adds to the end of the log, and the end of the run that
+  // it judges
+  string monitor_report = "";
+  event entry_write_done;
+
   // the simulator ends the time step after $finish, so callers return at once and nothing prints twice
   function automatic void finish_run();
     int total;
@@ -187,6 +192,8 @@
       return;
     finished = 1'b1;
     total = errors + stream_errors + register_port_errors;
+    if (monitor_report != "")
+      $display("%s", monitor_report);
     if (total == 0) begin
       $display("%s: %0d chirps sent, %0d beats checked", test_name, sent_count, beats_checked);
       $display("BENCH PASS");
@@ -682,6 +689,8 @@
   int ready_count = 0;
   bit ready_state = 1'b1;
   realtime ready_low_time = 0.0;
+  int held_low = 16;
+  int held_high = 32;
 
   always @(posedge stream_clock) begin
     #1;
@@ -701,6 +710,10 @@
         m_axis_tready = ready_state;
         ready_count--;
       end
+      READY_HELD: begin
+        m_axis_tready = ready_count >= held_low;
+        ready_count = ready_count == held_low + held_high - 1 ? 0 : ready_count + 1;
+      end
       default: m_axis_tready = random32() % 4 != 0;
     endcase
     if (!m_axis_tready)
@@ -714,6 +727,13 @@
     ready_state = 1'b1;
   endtask
 
+  // tready low for some cycles and high for others, repeated
+  task automatic hold_ready(int low, int high);
+    held_low = low;
+    held_high = high;
+    set_ready(READY_HELD);
+  endtask
+
   // register model and driver
   logic [31:0] shadow [12];
 
@@ -1870,6 +1890,141 @@
     check_counters(opened_in_epoch(), 0, 0, 0, last_absent());
   endtask
 
+  // Output FIFO entries are written a word at a time ahead of their commit. The parts: a FIFO nearly
+  // full when word 0 is due, stream resets and core resets in every core cycle of an entry, and
+  // overflows, in which word 0 also finds its FIFO full, with lane 3 absent.
+  task automatic run_entry_write();
+    write_case_settings();
+    #500.0;
+
+    // tready low 20 and high 28 cycles stalls the rotators briefly, and over four chirps the stalls
+    // spend less than the latency margin, so nothing is lost
+    check_stalls = 1'b1;
+    hold_ready(20, 28);
+    @(core_tick);
+    play_chirps(0, case_chirps);
+    drain();
+    check_counters(sent_count, 0, 0, 0, last_absent());
+    check_stalls = 1'b0;
+
+    entry_out_resets();
+    entry_core_resets();
+    entry_overflow();
+  endtask
+
+  // With tready high the rotators never stall, so they read the second chirp in step with the lanes'
+  // words of the third. This waits for word 300 + offset of the third chirp.
+  task automatic wait_readout_cycle(int offset);
+    while (!playing || play_line < chirp_first_line[2] + 300 + offset)
+      @(core_tick);
+  endtask
+
+  // an entry takes 4 core cycles, so 4 consecutive offsets put a reset in each of its cycles
+  localparam int ENTRY_OFFSETS = 4;
+
+  // out resets at consecutive core cycles of the readout of the second chirp, tready high
+  task automatic entry_out_resets();
+    int target;
+    int dropped_low;
+    logic [31:0] chirps;
+    logic [31:0] lost_words;
+    logic [31:0] overflows;
+    logic [31:0] dropped;
+    logic [31:0] status;
+    set_ready(READY_HIGH);
+    dropped_low = 0;
+    for (int round = 0; round < ENTRY_OFFSETS; round++) begin
+      @(core_tick);
+      play_chirps(0, 3);
+      target = segment_base + 1;
+      wait_readout_cycle(round);
+      $display("%t out reset at beat %0d of %s, core cycle %0d", $realtime, packet_beats, packet_name(target), round);
+      out_reset();
+      dropped_low++;
+      wait_playing_done();
+    end
+    @(core_tick);
+    play_chirps(0, 2);
+    wait_playing_done();
+    drain();
+    read_counters(chirps, lost_words, overflows, dropped, status);
+    if (chirps !== opened_in_epoch())
+      fail($sformatf("CHIRPS %0d, expected %0d", chirps, opened_in_epoch()));
+    if (dropped < dropped_low || dropped > missing_chirps + dropped_low)
+      fail($sformatf("DROPPED %0d, expected %0d to %0d", dropped, dropped_low, missing_chirps + dropped_low));
+    if (lost_words < 4096 * missing_chirps || lost_words > 4096 * (missing_chirps + dropped_low))
+      fail($sformatf("LOST_WORDS %0d, expected %0d to %0d", lost_words, 4096 * missing_chirps,
+                     4096 * (missing_chirps + dropped_low)));
+    if (overflows !== 0)
+      fail($sformatf("OVERFLOWS %0d after stream resets", overflows));
+  endtask
+
+  // core resets at consecutive core cycles of a readout, tready high, each followed by the chirps again
+  task automatic entry_core_resets();
+    int target;
+    set_ready(READY_HIGH);
+    @(core_tick);
+    play_chirps(0, 4);
+    for (int round = 0; round < ENTRY_OFFSETS; round++) begin
+      target = segment_base + 1;
+      wait_readout_cycle(round);
+      $display("%t core reset at beat %0d of %s, core cycle %0d", $realtime, packet_beats, packet_name(target),
+               round);
+      core_reset(1'b1, 0, 4);
+    end
+    wait_playing_done();
+    drain();
+    check_counters_after_reset();
+  endtask
+
+  // Lane 3 is silent or late in the lane3 case. tready low 80 and high 50 cycles drains fewer beats than
+  // the lanes fill, so readouts are abandoned. With this pattern one abandonment comes while words of
+  // an entry are stored ahead, and the closing entry must replace them on every lane.
+  task automatic entry_overflow();
+    logic [31:0] chirps;
+    logic [31:0] lost_words;
+    logic [31:0] overflows;
+    logic [31:0] dropped;
+    logic [31:0] status;
+    logic [31:0] chirps_before;
+    logic [31:0] lost_before;
+    logic [31:0] overflows_before;
+    longint observed_before;
+    int cut_before;
+    int missing_before;
+    read_counters(chirps_before, lost_before, overflows_before, dropped, status);
+    observed_before = lost_observed;
+    cut_before = cut_packets;
+    missing_before = missing_chirps;
+    load_case("lane3");
+    if (finished)
+      return;
+    write_case_settings();
+    #500.0;
+    overflow_window = 1'b1;
+    hold_ready(80, 50);
+    @(core_tick);
+    play_chirps(0, case_chirps);
+    wait_playing_done();
+    set_ready(READY_HIGH);
+    wait_core_cycles(2048);
+    overflow_window = 1'b0;
+    drain();
+    read_counters(chirps, lost_words, overflows, dropped, status);
+    $display("overflow: %0d packets cut, %0d chirps missing", cut_packets - cut_before, missing_chirps - missing_before);
+    if (cut_packets == cut_before)
+      fail("no packet was cut and flagged with tuser[3]");
+    if (chirps - chirps_before !== case_chirps)
+      fail($sformatf("CHIRPS went from %0d to %0d, expected %0d more", chirps_before, chirps, case_chirps));
+    if (lost_words - lost_before !== lost_observed - observed_before)
+      fail($sformatf("LOST_WORDS grew by %0d, but %0d words were not delivered", lost_words - lost_before,
+                     lost_observed - observed_before));
+    if (overflows - overflows_before < cut_packets - cut_before
+        || overflows - overflows_before > cut_packets - cut_before + missing_chirps - missing_before)
+      fail($sformatf("OVERFLOWS grew by %0d with %0d packets cut and %0d chirps missing",
+                     overflows - overflows_before, cut_packets - cut_before, missing_chirps - missing_before));
+  endtask
+
   // test mode is entered under all three resets with scan_en high and scan_clk held low
   task automatic enter_shift();
     scan_running = 1'b0;
@@ -2066,13 +2221,14 @@
 
   function automatic bit known_test(string test);
     return test inside {"workload", "profiles", "separate", "modulation", "pm200k", "pm500k", "lane3", "settings",
-                        "tready_ok", "tready_over", "registers", "resets", "out_resets", "shift", "scan_clock"};
+                        "tready_ok", "tready_over", "registers", "resets", "out_resets", "shift", "scan_clock",
+                        "entry_write"};
   endfunction
 
   function automatic string case_of(string test);
     case (test)
       "tready_ok", "tready_over", "shift", "scan_clock": return "workload";
-      "registers", "resets", "out_resets": return "profiles";
+      "registers", "resets", "out_resets", "entry_write": return "profiles";
       "modulation": return "pm200k";
       default: return test;
     endcase
@@ -2244,6 +2400,16 @@
       finish_run();
     end
   end
+
+  initial begin
+    @(tests_start);
+    if (test_name == "entry_write") begin
+      run_entry_write();
+      -> entry_write_done;
+      #1.0;
+      finish_run();
+    end
+  end
 
   initial begin
     @(tests_start);
