diff --git a/tb/README.rst b/tb/README.rst
index 4d19f0c..861aaa3 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -256,11 +256,118 @@ Runs
        so it never runs on a netlist, where ``scan_en`` high shifts the
        chains. Sign-off counts it for coverage and mutants as an extra
        bench
+   * - ``chirp_close_room``
+     - workload
+     - Eight back-to-back chirps with tready high in each out_clk cycle
+       with a probability of 20 to 50 %, six times, each from its own
+       seed and phase of out_clk against core_clk
+     - Cut packets closed with zero beats, ``tlast`` and ``tuser[3]``,
+       every other beat exact, ``CHIRPS``, ``LOST_WORDS`` equal to the
+       words not delivered, ``OVERFLOWS``. The FIFOs' assertion on a
+       write while full, and in ``pnc_entry_tb`` a check that no entry is
+       committed to a full FIFO
+     - Closing entry issued two cycles after the last entry of a readout
+   * - ``chirp_owed``
+     - profiles
+     - ``ALIGN.WINDOW`` 0: chirp A on all four lanes, one start word of
+       lane 0 (chirp B) 1 to 40 cycles after A's last word, and all four
+       lanes starting chirp C in the next cycle. Then ``ALIGN.WINDOW`` 37:
+       lane 2 opens A, lanes 3, 0 and 1 join 3, 17 and 36 cycles later,
+       lane 3 leaves A for B after 268 words and opens C from B after 800,
+       lane 2 stops after 1,019 words, lanes 0 and 1 complete A and join
+       C 14 and 7 cycles after its opening
+     - C's packet with every lane but lane 2 of the second part (exact
+       in the first part, each word its input rotated in the second), no
+       packet of A or B, ``CHIRPS`` 3, A dropped with ``OVERFLOWS`` 1 and
+       ``LOST_WORDS`` 1,024 for each lane that is its member when C
+       opens, ``STATUS``
+     - Starts of lanes whose extractor still finishes the chirp before
+   * - ``chirp_restart``
+     - single, then profiles
+     - ``CTRL`` 0x11: lane 0 restarting 1, 2, 8, 15 and 16 words after
+       its start word. Then ``ALIGN.WINDOW`` 200: lane 0 and lane 1 start
+       chirp X, lane 0 restarts 83 cycles later (chirp Y), and again with
+       lane 2 709 cycles after X opened (chirp Z)
+     - Each restart opens a chirp, whose packet is exact, and the first
+       chirp gives no packet and counts nowhere. Z's packet with lanes 0
+       and 2, no packet of X or Y, X dropped at Z's opening
+       (``OVERFLOWS`` 1, ``LOST_WORDS`` 1,024), ``CHIRPS``, ``STATUS``
+     - A member's restart within the alignment window
+   * - ``chirp_closing``
+     - profiles
+     - Lanes 1 to 3 send a chirp with txid 2. Lane 0 starts with txid 3
+       1, 2 or 3 cycles after its last word and lanes 1 to 3 5, 7 and 9
+       cycles after lane 0, then all four lanes start in the cycle after
+       the last word
+     - The chirp before with lane 0 absent, the next chirp exact with all
+       four lanes and txid 3 in ``tuser[2:1]``, counters, ``STATUS``
+     - Opening in the cycles after a chirp closes
+   * - ``overflow_members``
+     - lane3
+     - Chirp n on all four lanes, with lane 3 restarting alone after 400,
+       200 or 550 words. Then lane 3 leaving n after 400 words, sending
+       100 words of n + 1 and opening n + 2 while n is read
+     - Chirp n exact with lane 3 zero and absent, lane 3's chirp with the
+       other lanes absent, no overflow counted
+     - Overflow judged on the lanes that are members of both chirps
+   * - ``ring_collision``
+     - profiles, then lane3 and workload
+     - Chirp A, chirp B on all lanes for 600 to 606 words, and chirp C,
+       two after A, whose first ring writes meet A's readout near word
+       512. Then the lane3 case with tready low 36 and high 28 out_clk
+       cycles, and eight chirps of workload with tready high in 20 to 50 %
+       of the cycles from seed 2060 at phase 4138 ps, in both of which a
+       readout starts while the chirp one ahead writes its word 512
+     - No ring address read in the cycle in which it is written (the
+       ring's assertion, and in ``pnc_entry_tb`` a check at the macro
+       pins). A cut after sample 119 to 129 with its data exact, C exact,
+       no packet of B, ``LOST_WORDS``, ``OVERFLOWS``. In the overflow
+       parts the checks of ``chirp_close_room``
+     - Overflow decision against the chirp two ahead, and at a readout
+       start against the chirp one ahead
+   * - ``status_reset``
+     - profiles
+     - Three chirps, then register resets of 4 to 8 reg_clk cycles, each
+       followed by reads of ``CHIRPS`` and ``STATUS`` from the first cycle
+       after the release for 1 us
+     - ``CHIRPS`` 3 and ``STATUS`` 2 at every read, the other counters
+       zero
+     - Status copy through a register reset
+   * - ``out_reset_lost``
+     - profiles
+     - One chirp with an out reset after 30 beats of its packet, four
+       times with resets of 16 to 40 out_clk cycles 0 to 6 ns after the
+       beat. Then two back-to-back chirps, tready low after 16 beats and
+       an out reset 2 us later. Then one chirp
+     - ``LOST_WORDS`` grown by the member words not delivered (3,856 for
+       30 beats of one chirp), ``DROPPED`` by the chirps in flight, the
+       last chirp exact
+     - Entries in the output FIFOs and the packer at an out reset
 
 ``+seed=N`` changes the random tready patterns and idle inputs,
 ``+trace`` prints every beat taken, and ``+messages=N`` raises the limit of
 40 printed errors. ``+rounds=N`` and ``+sweep=N`` change the number of reset
-rounds and sweep steps.
+rounds and sweep steps. ``+close_seed=N`` runs ``chirp_close_room`` with
+``+attempts=M`` attempts (40 unless given) from seeds N, N + 1 and so on,
+each at whatever phase it starts.
+
+The runs from ``chirp_owed`` to ``ring_collision`` and ``out_reset_lost``
+compose their lane streams from the words of their case, so their chirps
+have other members and timings than the case's. They judge each packet
+themselves: the chirp number, txid, absent bits, ``tlast`` and
+``tuser[3]`` of every beat, absent lanes zero, and member words equal to
+``expect.hex`` where the chirp has the case chirp's members and settings.
+Elsewhere each member word must be its input word rotated, with the same
+magnitude within 3 LSB and 0.2 %. The counters are checked as grown from
+their values before each part.
+
+The attempts of ``chirp_close_room`` replay exactly, because each sets its
+seed and waits for its phase of out_clk against core_clk (ps after the last
+out_clk edge at a core cycle), and so does the random part of
+``ring_collision``. They are ones in which a closing entry that does not
+wait for the entries still in the rotators reaches full FIFOs, and a
+readout that starts without the decision against the chirp one ahead reads
+its word 0 as it is overwritten.
 
 Capture steps
 ~~~~~~~~~~~~~
@@ -472,6 +579,20 @@ Limits
   out resets under random tready. The fault showed in 11 cycles of
   ``resets`` and 8 of ``out_resets``, and the next packet began at least
   10.4 us after each.
+- A ring read and write of one address in one cycle leaves the stream
+  right, because the readout discards the word. In ``pnc_tb`` alone
+  ``ring_collision`` therefore fails only through the ring's own assertion,
+  and a simulator run without the design's assertions passes it.
+  ``pnc_entry_tb`` checks the macro pins itself.
+- Member words of a chirp whose members differ from every case chirp's are
+  checked as their input words rotated, not against the model.
+- The attempts of ``chirp_close_room`` and the random part of
+  ``ring_collision`` depend on the order of the testbench's random draws.
+  A change to the tready generator, the idle inputs of the lanes or the
+  clock periods turns them into other random patterns, which may no longer
+  reach the cases that they were chosen for.
+- The runs of chirp control, overflow and out resets run at the filter
+  length of the cases (16 taps). The bench has no cases at other lengths.
 - A readout selection flop that keeps its value through a core reset is not
   visible either, because every readout start loads it before anything uses
   it. The mutant check's proof showed this in two of three runs and ended
diff --git a/tb/pnc_entry_tb.sv b/tb/pnc_entry_tb.sv
index 8270035..95f1715 100644
--- a/tb/pnc_entry_tb.sv
+++ b/tb/pnc_entry_tb.sv
@@ -142,6 +142,79 @@ module pnc_entry_tb;
                                lane, read_addr[lane], other, read_addr[other]));
   end
 
+  // no ring bank read and written at one address in one cycle, compared at the read clock's falling edge
+  // as the ring's own assertion does
+  wire [11:0] bank_write = {!bench.dut.u_ring3.u_bank2.csb0,
+                            !bench.dut.u_ring3.u_bank1.csb0,
+                            !bench.dut.u_ring3.u_bank0.csb0,
+                            !bench.dut.u_ring2.u_bank2.csb0,
+                            !bench.dut.u_ring2.u_bank1.csb0,
+                            !bench.dut.u_ring2.u_bank0.csb0,
+                            !bench.dut.u_ring1.u_bank2.csb0,
+                            !bench.dut.u_ring1.u_bank1.csb0,
+                            !bench.dut.u_ring1.u_bank0.csb0,
+                            !bench.dut.u_ring0.u_bank2.csb0,
+                            !bench.dut.u_ring0.u_bank1.csb0,
+                            !bench.dut.u_ring0.u_bank0.csb0};
+  wire [11:0] bank_read = {!bench.dut.u_ring3.u_bank2.csb1,
+                           !bench.dut.u_ring3.u_bank1.csb1,
+                           !bench.dut.u_ring3.u_bank0.csb1,
+                           !bench.dut.u_ring2.u_bank2.csb1,
+                           !bench.dut.u_ring2.u_bank1.csb1,
+                           !bench.dut.u_ring2.u_bank0.csb1,
+                           !bench.dut.u_ring1.u_bank2.csb1,
+                           !bench.dut.u_ring1.u_bank1.csb1,
+                           !bench.dut.u_ring1.u_bank0.csb1,
+                           !bench.dut.u_ring0.u_bank2.csb1,
+                           !bench.dut.u_ring0.u_bank1.csb1,
+                           !bench.dut.u_ring0.u_bank0.csb1};
+  wire [8:0] bank_write_addr [12] = '{bench.dut.u_ring0.u_bank0.addr0,
+                                       bench.dut.u_ring0.u_bank1.addr0,
+                                       bench.dut.u_ring0.u_bank2.addr0,
+                                       bench.dut.u_ring1.u_bank0.addr0,
+                                       bench.dut.u_ring1.u_bank1.addr0,
+                                       bench.dut.u_ring1.u_bank2.addr0,
+                                       bench.dut.u_ring2.u_bank0.addr0,
+                                       bench.dut.u_ring2.u_bank1.addr0,
+                                       bench.dut.u_ring2.u_bank2.addr0,
+                                       bench.dut.u_ring3.u_bank0.addr0,
+                                       bench.dut.u_ring3.u_bank1.addr0,
+                                       bench.dut.u_ring3.u_bank2.addr0};
+  wire [8:0] bank_read_addr [12] = '{bench.dut.u_ring0.u_bank0.addr1,
+                                      bench.dut.u_ring0.u_bank1.addr1,
+                                      bench.dut.u_ring0.u_bank2.addr1,
+                                      bench.dut.u_ring1.u_bank0.addr1,
+                                      bench.dut.u_ring1.u_bank1.addr1,
+                                      bench.dut.u_ring1.u_bank2.addr1,
+                                      bench.dut.u_ring2.u_bank0.addr1,
+                                      bench.dut.u_ring2.u_bank1.addr1,
+                                      bench.dut.u_ring2.u_bank2.addr1,
+                                      bench.dut.u_ring3.u_bank0.addr1,
+                                      bench.dut.u_ring3.u_bank1.addr1,
+                                      bench.dut.u_ring3.u_bank2.addr1};
+
+  always @(negedge clk) begin
+    for (int bank = 0; bank < 12; bank++)
+      if (bank_write[bank] === 1'b1 && bank_read[bank] === 1'b1 && bank_write_addr[bank] === bank_read_addr[bank])
+        bench.fail($sformatf("ring %0d bank %0d read and written at address %0d in one cycle", bank / 3, bank % 3,
+                             bank_read_addr[bank]));
+  end
+
+  // an entry is never committed to a full FIFO
+  wire [3:0] commit = {bench.dut.u_out_fifo3.wr_en, bench.dut.u_out_fifo2.wr_en, bench.dut.u_out_fifo1.wr_en,
+                       bench.dut.u_out_fifo0.wr_en};
+  wire [3:0] commit_open = {bench.dut.u_out_fifo3.wr_open, bench.dut.u_out_fifo2.wr_open,
+                            bench.dut.u_out_fifo1.wr_open, bench.dut.u_out_fifo0.wr_open};
+  wire [3:0] commit_full = {bench.dut.u_out_fifo3.wr_full, bench.dut.u_out_fifo2.wr_full,
+                            bench.dut.u_out_fifo1.wr_full, bench.dut.u_out_fifo0.wr_full};
+
+  always @(negedge clk) begin
+    for (int lane = 0; lane < 4; lane++)
+      if (commit[lane] === 1'b1 && commit_open[lane] === 1'b1 && commit_full[lane] === 1'b1)
+        bench.fail($sformatf("FIFO %0d: entry committed while full, overflow mark %b", lane,
+                             bench.dut.fifo_wr_overflow[lane]));
+  end
+
   // tready beyond the tolerated pattern: low for more than 16 cycles, or low again within 32 cycles
   realtime beyond_time = -1.0e9;
   realtime reset_time = -1.0e9;
diff --git a/tb/pnc_tb.sv b/tb/pnc_tb.sv
index ae53132..94a4da5 100644
--- a/tb/pnc_tb.sv
+++ b/tb/pnc_tb.sv
@@ -38,7 +38,8 @@ module pnc_tb;
 
 
   typedef enum int {EXACT, WHOLE_OR_NONE, CUT_OK, FREE, NO_PACKET, UNOPENED} chirp_kind_t;
-  typedef enum int {READY_HIGH, READY_LOW, READY_PAUSES, READY_RANDOM_PAUSES, READY_HELD, READY_RANDOM} ready_mode_t;
+  typedef enum int {READY_HIGH, READY_LOW, READY_PAUSES, READY_RANDOM_PAUSES, READY_HELD, READY_RANDOM,
+                    READY_CHANCE} ready_mode_t;
 
   // ports
   logic core_clk = 1'b0;
@@ -691,6 +692,7 @@ module pnc_tb;
   realtime ready_low_time = 0.0;
   int held_low = 16;
   int held_high = 32;
+  int ready_percent = 50;
 
   always @(posedge stream_clock) begin
     #1;
@@ -714,6 +716,7 @@ module pnc_tb;
         m_axis_tready = ready_count >= held_low;
         ready_count = ready_count == held_low + held_high - 1 ? 0 : ready_count + 1;
       end
+      READY_CHANCE: m_axis_tready = random32() % 100 < ready_percent;
       default: m_axis_tready = random32() % 4 != 0;
     endcase
     if (!m_axis_tready)
@@ -992,12 +995,18 @@ module pnc_tb;
 
   bit trace = 1'b0;
 
+  // runs that judge their packets themselves take the beats apart from the scoreboard
+  bit own_packets = 1'b0;
+
   always @(posedge stream_clock) begin
     #3;
     if (beat_taken) begin
       if (trace)
         $display("%t beat %0d tuser %h tlast %b tdata %h", $realtime, beat_index, beat_user, beat_last, beat_data);
-      score_beat(beat_data, beat_user, beat_last);
+      if (own_packets)
+        take_packet_beat(beat_data, beat_user, beat_last);
+      else
+        score_beat(beat_data, beat_user, beat_last);
     end
   end
 
@@ -1274,7 +1283,7 @@ module pnc_tb;
     end
   endtask
 
-  task automatic out_reset();
+  task automatic out_reset(int cycles = OUT_RESET_CYCLES);
     out_rst_n = 1'b0;
 
     // let a beat taken at the edge just before reach the scoreboard
@@ -1287,20 +1296,20 @@ module pnc_tb;
     for (int index = 0; index < sent_count; index++)
       if (!sent_done[index])
         sent_kind[index] = NO_PACKET;
-    whole_until = $realtime + OUT_RESET_CYCLES * OUT_PERIOD + 500.0;
-    #(OUT_RESET_CYCLES * OUT_PERIOD - 4.0);
+    whole_until = $realtime + cycles * OUT_PERIOD + 500.0;
+    #(cycles * OUT_PERIOD - 4.0);
     out_rst_n = 1'b1;
   endtask
 
-  task automatic reg_reset(bit at_tick = 1'b1);
+  task automatic reg_reset(bit at_tick = 1'b1, int cycles = REG_RESET_CYCLES);
     if (at_tick && $realtime != reg_tick_time)
       @(reg_tick);
     reg_rst_n = 1'b0;
     reset_shadow();
     if (at_tick)
-      repeat (REG_RESET_CYCLES) @(reg_tick);
+      repeat (cycles) @(reg_tick);
     else
-      #(REG_RESET_CYCLES * REG_PERIOD);
+      #(cycles * REG_PERIOD);
     reg_rst_n = 1'b1;
   endtask
 
@@ -2219,16 +2228,681 @@ module pnc_tb;
     check_counters(sent_count, 0, 0, 0, last_absent());
   endtask
 
+  // Runs of chirp control compose their own lane streams from the words of a case and judge every
+  // packet themselves, because their chirps have other members and timings than the case's.
+  localparam int MAX_PACKETS = 64;
+  localparam int TAKEN_BEATS = 8192;
+
+  logic [35:0] source_memory [4][MAX_LINES];
+  int compose_end = 0;
+  bit own_open = 1'b0;
+  int packets = 0;
+  int packet_first [MAX_PACKETS];
+  int packet_length [MAX_PACKETS];
+  int taken_count = 0;
+  logic [270:0] taken_memory [TAKEN_BEATS];
+
+  // CHIRPS, LOST_WORDS, OVERFLOWS and DROPPED at the start of a part, so that each part is judged alone
+  int count_before [4];
+
+  function automatic void take_packet_beat(logic [255:0] data, logic [13:0] user, logic last);
+    beats_checked++;
+    last_beat_time = $realtime;
+    if (!own_open) begin
+      if (packets >= MAX_PACKETS) begin
+        fatal("too many packets");
+        return;
+      end
+      packet_first[packets] = taken_count;
+      packet_length[packets] = 0;
+      packets++;
+      own_open = 1'b1;
+    end
+    if (taken_count < TAKEN_BEATS)
+      taken_memory[taken_count] = {last, user, data};
+    taken_count++;
+    packet_length[packets - 1]++;
+    if (last === 1'b1)
+      own_open = 1'b0;
+  endfunction
+
+  // the loaded case's lanes become the source of the composed streams
+  task automatic keep_source();
+    for (int lane = 0; lane < 4; lane++)
+      for (int line = 0; line < case_lines; line++)
+        source_memory[lane][line] = lane_word(lane, line);
+    compose_end = case_lines;
+  endtask
+
+  function automatic void clear_packets();
+    packets = 0;
+    taken_count = 0;
+  endfunction
+
+  task automatic clear_lanes();
+    for (int lane = 0; lane < 4; lane++)
+      for (int line = 0; line < compose_end; line++)
+        set_lane_word(lane, line, '0);
+    compose_end = 0;
+    clear_packets();
+  endtask
+
+  // words 0 to count - 1 of a lane's chirp that starts at a source line, from a line of the same lane
+  function automatic void place_words(int lane, int line, int source_line, int count, int txid = -1);
+    logic [35:0] word;
+    for (int index = 0; index < count; index++) begin
+      word = source_memory[lane][source_line + index];
+      if (index == 0 && txid >= 0)
+        word[33:32] = 2'(txid);
+      set_lane_word(lane, line + index, word);
+    end
+    if (line + count > compose_end)
+      compose_end = line + count;
+  endfunction
+
+  function automatic int source_txid(int lane, int source_line);
+    logic [35:0] word;
+    word = source_memory[lane][source_line];
+    return word[33:32];
+  endfunction
+
+  // plays the composed lanes from line 0 and waits until every packet has left the stream
+  task automatic play_composed();
+    realtime start;
+    for (int lane = 0; lane < 4; lane++) begin
+      lane_from[lane] = 0;
+      lane_to[lane] = compose_end;
+    end
+    @(core_tick);
+    play_line = 0;
+    play_end = compose_end;
+    record_next = 0;
+    record_limit = 0;
+    playing = 1'b1;
+    drive_lanes();
+    wait_playing_done();
+    wait_core_cycles(CHIRP_DEADLINE_CYCLES);
+    start = $realtime;
+    while (own_open || $realtime - last_beat_time < 1000.0) begin
+      @(out_tick);
+      if ($realtime - start > 200000.0) begin
+        fail("stream still busy 200 us after the lanes stopped");
+        own_open = 1'b0;
+        break;
+      end
+    end
+  endtask
+
+  // a rotated word keeps the magnitude of its input within the rounding and the table's scale
+  function automatic bit rotated_from(logic [31:0] source, logic [31:0] result);
+    real source_size;
+    real result_size;
+    source_size = $sqrt(real'($signed(source[31:16])) ** 2 + real'($signed(source[15:0])) ** 2);
+    result_size = $sqrt(real'($signed(result[31:16])) ** 2 + real'($signed(result[15:0])) ** 2);
+    return result_size - source_size <= 3.0 + 0.002 * source_size
+           && source_size - result_size <= 3.0 + 0.002 * source_size;
+  endfunction
+
+  // One packet against its chirp number, txid and members. Member words are the model's beats of a case
+  // chirp where one is given, and otherwise each the lane's input word rotated, found from the line of
+  // the lane's word 0. A packet cut by overflow after cut samples ends with one closing entry.
+  function automatic void check_packet(int packet, string what, int number, int txid, int members, int model_chirp,
+                                       int lane_lines [4], int cut = -1);
+    int length;
+    int first;
+    int samples;
+    int lane;
+    int data_errors;
+    bit reported;
+    logic [270:0] beat;
+    logic [270:0] model;
+    logic [13:0] user;
+    logic [127:0] half;
+    logic [31:0] source;
+    string name;
+    name = $sformatf("%s, packet %0d", what, packet);
+    if (packet >= packets) begin
+      fail($sformatf("%s: missing, %0d packets came", name, packets));
+      return;
+    end
+    length = packet_length[packet];
+    first = packet_first[packet];
+    samples = cut < 0 ? 256 : cut;
+    if (length != 2 * samples + (cut < 0 ? 0 : 2)) begin
+      fail($sformatf("%s: %0d beats, expected %0d", name, length, 2 * samples + (cut < 0 ? 0 : 2)));
+      return;
+    end
+    data_errors = 0;
+    reported = 1'b0;
+    for (int index = 0; index < length; index++) begin
+      beat = taken_memory[first + index];
+      user[13:6] = 8'(number);
+      user[5] = !members[2 * (index % 2) + 1];
+      user[4] = !members[2 * (index % 2)];
+      user[3] = cut >= 0 && index == length - 1;
+      user[2:1] = 2'(txid);
+      user[0] = index == 0;
+      if (beat[269:256] !== user) begin
+        fail($sformatf("%s beat %0d: tuser %h, expected %h", name, index, beat[269:256], user));
+        return;
+      end
+      if (beat[270] !== (index == length - 1)) begin
+        fail($sformatf("%s beat %0d: tlast %b", name, index, beat[270]));
+        return;
+      end
+      for (int upper = 0; upper < 2; upper++) begin
+        lane = 2 * (index % 2) + upper;
+        half = beat[128 * upper +: 128];
+        if (!members[lane] || index / 2 >= samples) begin
+          if (half !== '0)
+            data_errors++;
+        end else if (model_chirp >= 0) begin
+          model = expect_memory[chirp_base[model_chirp] + index];
+          if (half !== model[128 * upper +: 128])
+            data_errors++;
+        end else begin
+          for (int channel = 0; channel < 4; channel++) begin
+            source = lane_word(lane, lane_lines[lane] + 4 * (index / 2) + channel);
+            if (!rotated_from(source, half[32 * channel +: 32]))
+              data_errors++;
+          end
+        end
+        if (data_errors > 0 && !reported) begin
+          fail($sformatf("%s beat %0d: lane %0d words %h, %s", name, index, lane, half,
+                         !members[lane] ? "absent, expected zero" : index / 2 >= samples ? "expected zero"
+                         : model_chirp >= 0 ? $sformatf("expected the model's %h", model[128 * upper +: 128])
+                         : "not the lane's input words rotated"));
+          reported = 1'b1;
+        end
+      end
+    end
+    if (data_errors > 1)
+      $display("%s: %0d words differ", name, data_errors);
+  endfunction
+
+  function automatic void check_packet_count(string what, int count);
+    if (packets != count)
+      fail($sformatf("%s: %0d packets, expected %0d", what, packets, count));
+  endfunction
+
+  task automatic note_counts();
+    logic [31:0] values [5];
+    read_counters(values[0], values[1], values[2], values[3], values[4]);
+    for (int index = 0; index < 4; index++)
+      count_before[index] = values[index];
+  endtask
+
+  // chirp number of the chirp opened this many chirps after the start of the part
+  function automatic int number_of(int chirp);
+    return (count_before[0] + chirp) & 255;
+  endfunction
+
+  // counters and STATUS once the copy has settled, each grown by what the part gives
+  task automatic check_status(string what, int chirps, int lost_words, int overflows, int dropped, int absent);
+    logic [31:0] values [5];
+    logic [31:0] expected [5];
+    logic [7:0] number;
+    string names [5];
+    read_counters(values[0], values[1], values[2], values[3], values[4]);
+    number = 8'(number_of(chirps - 1));
+    expected = '{count_before[0] + chirps, count_before[1] + lost_words, count_before[2] + overflows,
+                 count_before[3] + dropped, {20'h0, 4'(absent), number}};
+    names = '{"CHIRPS", "LOST_WORDS", "OVERFLOWS", "DROPPED", "STATUS"};
+    for (int index = 0; index < 4; index++)
+      if (values[index] !== expected[index])
+        fail($sformatf("%s: %s grew by %0d, expected %0d", what, names[index], values[index] - count_before[index],
+                       expected[index] - count_before[index]));
+    if (values[4] !== expected[4])
+      fail($sformatf("%s: STATUS %h, expected %h", what, values[4], expected[4]));
+  endtask
+
+  // Input A: ALIGN.WINDOW 0, chirp A on all four lanes, then lane 0 alone opens chirp B one start word
+  // after A's last word, and in the next cycle all four lanes start chirp C while the extractors still
+  // finish A. C opens, two after A, and A, still held, is dropped.
+  task automatic run_chirp_owed();
+    int gaps [5] = '{1, 2, 9, 24, 40};
+    int lines [4];
+    int start;
+    int last;
+    string what;
+    keep_source();
+    write_case_settings();
+    register_write(ADDR_ALIGN, 32'h0);
+    #500.0;
+    own_packets = 1'b1;
+    foreach (gaps[index]) begin
+      what = $sformatf("input A, B %0d cycles after A's last word", gaps[index]);
+      note_counts();
+      clear_lanes();
+      start = 8;
+      last = start + 1023;
+      for (int lane = 0; lane < 4; lane++) begin
+        place_words(lane, start, lane_start[lane][0], 1024);
+        place_words(lane, last + gaps[index] + 1, lane_start[lane][2], 1024);
+        lines[lane] = last + gaps[index] + 1;
+      end
+      place_words(0, last + gaps[index], lane_start[0][1], 1);
+      play_composed();
+      check_packet_count(what, 1);
+      check_packet(0, {what, ", chirp C"}, number_of(2), source_txid(0, lane_start[0][2]), 4'hF, 2, lines);
+      check_status(what, 3, 4096, 1, 0, 0);
+    end
+
+    // Input B: ALIGN.WINDOW 37. Lane 3 leaves A early for B and opens C from B, which drops A while
+    // lane 2 is still its member. Lanes 1 and 0 complete A and join C within its window.
+    what = "input B";
+    register_write(ADDR_ALIGN, 32'd37);
+    #500.0;
+    note_counts();
+    clear_lanes();
+    start = 8;
+    place_words(2, start, lane_start[2][0], 1019);
+    place_words(3, start + 3, lane_start[3][0], 268);
+    place_words(3, start + 271, lane_start[3][1], 800);
+    place_words(3, start + 1071, lane_start[3][2], 1024);
+    place_words(0, start + 17, lane_start[0][0], 1024);
+    place_words(1, start + 36, lane_start[1][0], 1024);
+    place_words(1, start + 1078, lane_start[1][2], 1024);
+    place_words(0, start + 1085, lane_start[0][2], 1024);
+    lines = '{start + 1085, start + 1078, 0, start + 1071};
+    play_composed();
+    check_packet_count(what, 1);
+    check_packet(0, {what, ", chirp C"}, number_of(2), source_txid(3, lane_start[3][2]), 4'hB, -1, lines);
+    check_status(what, 3, 3072, 1, 0, 4'h4);
+  endtask
+
+  // CTRL 0x11. Lane 0 restarts k words into its chirp, up to the alignment window, and the restart
+  // opens a second chirp. Then ALIGN.WINDOW 200: lane 0 restarts 83 cycles into chirp X, which lane 1
+  // keeps open, and starts again with lane 2 709 cycles after X opened. That opens chirp Z, two after
+  // X, which drops X.
+  task automatic run_chirp_restart();
+    int words [5] = '{1, 2, 8, 15, 16};
+    int lines [4];
+    int start;
+    string what;
+    keep_source();
+    write_case_settings();
+    register_write(ADDR_CTRL, 32'h0000_0011);
+    #500.0;
+    own_packets = 1'b1;
+    foreach (words[index]) begin
+      what = $sformatf("restart after %0d words", words[index]);
+      note_counts();
+      clear_lanes();
+      start = 8;
+      place_words(0, start, lane_start[0][index % 4], words[index] + 1);
+      place_words(0, start + words[index] + 1, lane_start[0][(index + 1) % 4], 1024);
+      lines = '{start + words[index] + 1, 0, 0, 0};
+      play_composed();
+      check_packet_count(what, 1);
+      check_packet(0, {what, ", second chirp"}, number_of(1), source_txid(0, lane_start[0][(index + 1) % 4]), 4'h1,
+                   (index + 1) % 4, lines);
+      check_status(what, 2, 0, 0, 0, 4'hE);
+    end
+
+    what = "restarts with ALIGN.WINDOW 200";
+    load_case("profiles");
+    if (finished)
+      return;
+    keep_source();
+    write_case_settings();
+    register_write(ADDR_ALIGN, 32'd200);
+    #500.0;
+    note_counts();
+    clear_lanes();
+    start = 8;
+    place_words(0, start, lane_start[0][0], 83);
+    place_words(1, start, lane_start[1][0], 1024);
+    place_words(0, start + 83, lane_start[0][1], 626);
+    place_words(0, start + 709, lane_start[0][2], 1024);
+    place_words(2, start + 709, lane_start[2][2], 1024);
+    lines = '{start + 709, 0, start + 709, 0};
+    play_composed();
+    check_packet_count(what, 1);
+    check_packet(0, {what, ", chirp Z"}, number_of(2), source_txid(0, lane_start[0][2]), 4'h5, -1, lines);
+    check_status(what, 3, 1024, 1, 0, 4'hA);
+  endtask
+
+  // Lanes 1 to 3 send chirp n with txid 2 and lane 0 starts with txid 3 one or two cycles after its last
+  // word, lanes 1 to 3 five to nine cycles after lane 0. Lane 0 must open chirp n + 1 with its txid.
+  // Then all four lanes start in the cycle after the last word, and again lane 0's txid applies.
+  task automatic run_chirp_closing();
+    int gaps [4] = '{1, 2, 3, 1};
+    int lines [4];
+    int start;
+    int last;
+    int next;
+    string what;
+    keep_source();
+    write_case_settings();
+    #500.0;
+    own_packets = 1'b1;
+    foreach (gaps[index]) begin
+      what = index == 3 ? "all four lanes in the cycle after the last word"
+                        : $sformatf("lane 0 %0d cycles after the last word", gaps[index]);
+      note_counts();
+      clear_lanes();
+      start = 8;
+      last = start + 1023;
+      next = last + gaps[index];
+      for (int lane = 1; lane < 4; lane++)
+        place_words(lane, start, lane_start[lane][index], 1024, 2);
+      place_words(0, next, lane_start[0][(index + 1) % 4], 1024, 3);
+      lines[0] = next;
+      for (int lane = 1; lane < 4; lane++) begin
+        lines[lane] = index == 3 ? next : next + 3 + 2 * lane;
+        place_words(lane, lines[lane], lane_start[lane][(index + 1) % 4], 1024, 2);
+      end
+      play_composed();
+      check_packet_count(what, 2);
+      check_packet(0, {what, ", chirp n"}, number_of(0), 2, 4'hE, -1, '{0, start, start, start});
+      check_packet(1, {what, ", chirp n + 1"}, number_of(1), 3, 4'hF, (index + 1) % 4, lines);
+      check_status(what, 2, 0, 0, 0, 0);
+    end
+  endtask
+
+  // Lanes 0 to 3 start chirp n together and lane 3 restarts early, alone, for chirp n + 1. Chirp n keeps
+  // lanes 0 to 2, whose rings chirp n + 1 never writes, so its readout must not be abandoned. In the last
+  // part lane 3 stops n + 1 after 100 words and opens n + 2 while n is read, which must not abandon n
+  // either.
+  task automatic run_overflow_members();
+    int restarts [3] = '{400, 200, 550};
+    int lines [4];
+    int start;
+    string what;
+    keep_source();
+    write_case_settings();
+    #500.0;
+    own_packets = 1'b1;
+    for (int part = 0; part < 4; part++) begin
+      what = part < 3 ? $sformatf("lane 3 restarts after %0d words", restarts[part])
+                      : "lane 3 opens n + 2 while n is read";
+      note_counts();
+      clear_lanes();
+      start = 8;
+      for (int lane = 0; lane < 3; lane++)
+        place_words(lane, start, lane_start[lane][0], 1024);
+      if (part < 3) begin
+        place_words(3, start, lane_start[3][2], restarts[part]);
+        place_words(3, start + restarts[part], lane_start[3][3], 1024);
+        lines = '{0, 0, 0, start + restarts[part]};
+      end else begin
+        place_words(3, start, lane_start[3][2], 400);
+        place_words(3, start + 400, lane_start[3][3], 100);
+        place_words(3, start + 1200, lane_start[3][4], 1024);
+        lines = '{0, 0, 0, start + 1200};
+      end
+      play_composed();
+      check_packet_count(what, 2);
+      check_packet(0, {what, ", chirp n"}, number_of(0), source_txid(0, lane_start[0][0]), 4'h7, 0, lines);
+      check_packet(1, {what, ", lane 3 alone"}, number_of(part < 3 ? 1 : 2),
+                   source_txid(3, lane_start[3][part < 3 ? 3 : 4]), 4'h8, -1, lines);
+      check_status(what, part < 3 ? 2 : 3, 0, 0, 0, 4'h7);
+    end
+  endtask
+
+  // Chirp A, then chirp B on all lanes for about 603 words, then chirp C, two after A, whose first ring
+  // writes meet A's readout near word 512. The ring must never be read and written at one address in one
+  // cycle, and A is cut near sample 128. Then two overflow patterns whose readouts start late.
+  task automatic run_ring_collision();
+    int lengths [7] = '{603, 600, 601, 602, 604, 605, 606};
+    int lines [4];
+    int start;
+    int cut;
+    string what;
+    keep_source();
+    write_case_settings();
+    #500.0;
+    own_packets = 1'b1;
+    foreach (lengths[index]) begin
+      what = $sformatf("chirp B of %0d words", lengths[index]);
+      note_counts();
+      clear_lanes();
+      start = 8;
+      for (int lane = 0; lane < 4; lane++) begin
+        place_words(lane, start, lane_start[lane][0], 1024);
+        place_words(lane, start + 1024, lane_start[lane][1], lengths[index]);
+        place_words(lane, start + 1024 + lengths[index], lane_start[lane][2], 1024);
+      end
+      play_composed();
+      check_packet_count(what, 2);
+      cut = packets > 0 ? (packet_length[0] - 2) / 2 : 0;
+      if (cut < 120 || cut > 130)
+        fail($sformatf("%s: chirp A gave %0d beats, expected a cut after sample 119 to 129", what,
+                       packets > 0 ? packet_length[0] : 0));
+      else
+        check_packet(0, {what, ", chirp A"}, number_of(0), source_txid(0, lane_start[0][0]), 4'hF, 0, lines, cut);
+      check_packet(1, {what, ", chirp C"}, number_of(2), source_txid(0, lane_start[0][2]), 4'hF, 2, lines);
+      check_status(what, 3, 4 * (1024 - 4 * cut), 1, 0, 0);
+    end
+
+    // Readouts that start in the cycle in which the chirp one ahead writes its word 512 over their word 0:
+    // the lane3 case with tready low 36 and high 28 cycles, then a random pattern at a fixed phase. The
+    // scoreboard numbers its chirps on from those opened so far.
+    own_packets = 1'b0;
+    load_case("lane3");
+    if (finished)
+      return;
+    write_case_settings();
+    #500.0;
+    note_overflow_counts();
+    epoch_order = count_before[0];
+    hold_ready(36, 28);
+    @(core_tick);
+    play_overflow("lane3 case with tready low 36 and high 28 cycles", 8);
+
+    load_case("workload");
+    if (finished)
+      return;
+    write_case_settings();
+    #500.0;
+    note_overflow_counts();
+    start_at_phase(2060, 4138);
+    ready_percent = random_range(20, 50);
+    set_ready(READY_CHANCE);
+    play_overflow("workload case, seed 2060, phase 4138 ps", 8);
+  endtask
+
+  // Three chirps, then register resets of 4 to 8 cycles, each followed by reads of every status register
+  // from the first cycle after the release
+  task automatic run_status_reset();
+    realtime released;
+    bit at_once;
+    write_case_settings();
+    #500.0;
+    @(core_tick);
+    play_chirps(0, 3);
+    drain();
+    check_counters(3, 0, 0, 0, 0);
+    for (int cycles = 4; cycles <= 8; cycles++) begin
+      reg_reset(1'b1, cycles);
+      released = $realtime;
+      at_once = 1'b1;
+      while ($realtime - released < 1000.0) begin
+        check_register(ADDR_CHIRPS, 32'd3, $sformatf(" (CHIRPS %0.0f ns after a register reset of %0d cycles)",
+                                                     $realtime - released, cycles), at_once);
+        at_once = 1'b0;
+        check_register(ADDR_STATUS, 32'h2, $sformatf(" (STATUS %0.0f ns after a register reset of %0d cycles)",
+                                                    $realtime - released, cycles));
+      end
+      for (logic [15:0] address = ADDR_LOST_WORDS; address <= ADDR_DROPPED; address += 4)
+        check_register(address, 32'h0, " after a register reset");
+    end
+  endtask
+
+  // waits until this many beats have been taken since the last clear, and returns just after the edge
+  // that took the last of them
+  task automatic wait_taken(int count);
+    realtime start;
+    start = $realtime;
+    while (taken_count < count) begin
+      @(posedge stream_clock);
+      #3.5;
+      if ($realtime - start > 60000.0) begin
+        fatal($sformatf("beat %0d not taken within 60 us", count));
+        return;
+      end
+    end
+  endtask
+
+  // One chirp, and an out reset after 30 beats of its packet, four times with longer resets at other
+  // phases. Then two back-to-back chirps with tready low after 16 beats, and the reset while it is low.
+  // LOST_WORDS must count every member word not delivered. Last, a chirp that must come out whole.
+  task automatic run_out_reset_lost();
+    int lines [4] = '{0, 0, 0, 0};
+    string what;
+    keep_source();
+    write_case_settings();
+    #500.0;
+    own_packets = 1'b1;
+    for (int round = 0; round < 4; round++) begin
+      note_counts();
+      clear_packets();
+      @(core_tick);
+      play_chirps(round, round + 1);
+      wait_taken(30);
+      #(2.0 * round);
+      out_reset(OUT_RESET_CYCLES + 8 * round);
+      own_open = 1'b0;
+      what = $sformatf("out reset of %0d cycles after %0d beats", OUT_RESET_CYCLES + 8 * round, taken_count);
+      wait_playing_done();
+      #3000.0;
+      check_status(what, 1, 4096 - 8 * taken_count, 0, 1, 0);
+    end
+
+    note_counts();
+    clear_packets();
+    @(core_tick);
+    play_chirps(0, 2);
+    wait_taken(16);
+    set_ready(READY_LOW);
+    #2000.0;
+    out_reset();
+    own_open = 1'b0;
+    set_ready(READY_HIGH);
+    what = $sformatf("out reset with tready low after %0d beats of two chirps", taken_count);
+    wait_playing_done();
+    #3000.0;
+    check_status(what, 2, 8192 - 8 * taken_count, 0, 2, 0);
+
+    what = "chirp after the resets";
+    note_counts();
+    clear_packets();
+    @(core_tick);
+    play_chirps(2, 3);
+    wait_playing_done();
+    wait_core_cycles(CHIRP_DEADLINE_CYCLES);
+    check_packet_count(what, 1);
+    check_packet(0, what, number_of(0), source_txid(0, lane_start[0][2]), 4'hF, 2, lines);
+    check_status(what, 1, 0, 0, 0, 0);
+  endtask
+
+  // Runs of overflow use the scoreboard, and judge the counters against what it saw
+  longint observed_before;
+  int cut_before;
+  int missing_before;
+
+  task automatic note_overflow_counts();
+    note_counts();
+    observed_before = lost_observed;
+    cut_before = cut_packets;
+    missing_before = missing_chirps;
+  endtask
+
+  // a phase of out_clk against core_clk, in ps after the last out_clk edge at a core cycle
+  function automatic int out_phase();
+    return int'((core_tick_time - out_rise_time) * 1000.0);
+  endfunction
+
+  // waits for a core cycle at a phase (any phase if negative) and seeds the random numbers there, so that
+  // a random tready pattern started in that cycle replays exactly
+  task automatic start_at_phase(int seed_value, int phase);
+    int waited;
+    waited = 0;
+    @(core_tick);
+    while (phase >= 0 && out_phase() != phase && waited < 10000) begin
+      @(core_tick);
+      waited++;
+    end
+    if (waited == 10000)
+      fail($sformatf("phase %0d ps never reached", phase));
+    random_state = 32'h9E37_79B9 ^ seed_value;
+    repeat (8)
+      void'(random32());
+  endtask
+
+  // The first chirps of the case from this core cycle with the tready pattern set, beyond the tolerated
+  // one, then tready high. Cut packets close with zero beats, tlast and tuser[3], every other beat is
+  // exact, and the counters agree with the words delivered.
+  task automatic play_overflow(string what, int chirps_played);
+    logic [31:0] chirps;
+    logic [31:0] lost_words;
+    logic [31:0] overflows;
+    logic [31:0] dropped;
+    logic [31:0] status;
+    overflow_window = 1'b1;
+    play_chirps(0, chirps_played);
+    drain();
+    overflow_window = 1'b0;
+    set_ready(READY_HIGH);
+    read_counters(chirps, lost_words, overflows, dropped, status);
+    if (chirps - count_before[0] !== chirps_played)
+      fail($sformatf("%s: CHIRPS grew by %0d, expected %0d", what, chirps - count_before[0], chirps_played));
+    if (lost_words - count_before[1] !== lost_observed - observed_before)
+      fail($sformatf("%s: LOST_WORDS grew by %0d, but %0d words were not delivered", what,
+                     lost_words - count_before[1], lost_observed - observed_before));
+    if (overflows - count_before[2] < cut_packets - cut_before
+        || overflows - count_before[2] > cut_packets - cut_before + missing_chirps - missing_before)
+      fail($sformatf("%s: OVERFLOWS grew by %0d with %0d packets cut and %0d chirps missing", what,
+                     overflows - count_before[2], cut_packets - cut_before, missing_chirps - missing_before));
+    if (dropped !== count_before[3])
+      fail($sformatf("%s: DROPPED grew by %0d without a reset", what, dropped - count_before[3]));
+    $display("%t %s: %0d errors so far, %0d of them stream protocol", $realtime, what, errors + stream_errors,
+             stream_errors);
+  endtask
+
+  // Eight back-to-back chirps with tready high in each cycle with a probability of 20 to 50 %, so that
+  // overflow abandons readouts, and each closing entry must wait for room. An attempt is given by its
+  // seed and phase. +close_seed=N runs +attempts=M attempts with seeds from N at any phase.
+  int close_seeds [6] = '{3025, 3050, 5047, 8015, 9020, 14047};
+  int close_phases [6] = '{6550, 6198, 9958, 8826, 1386, 3290};
+  int close_seed = -1;
+  int close_attempts = 40;
+
+  task automatic run_close_room();
+    int attempts;
+    int seed_value;
+    string what;
+    attempts = close_seed >= 0 ? close_attempts : $size(close_seeds);
+    write_case_settings();
+    #500.0;
+    for (int attempt = 0; attempt < attempts; attempt++) begin
+      note_overflow_counts();
+      seed_value = close_seed >= 0 ? close_seed + attempt : close_seeds[attempt];
+      start_at_phase(seed_value, close_seed >= 0 ? -1 : close_phases[attempt]);
+      ready_percent = random_range(20, 50);
+      what = $sformatf("attempt %0d, seed %0d, phase %0d ps, tready high %0d %% of cycles", attempt, seed_value,
+                       out_phase(), ready_percent);
+      $display("%t %s", $realtime, what);
+      set_ready(READY_CHANCE);
+      play_overflow(what, 8);
+    end
+  endtask
+
   function automatic bit known_test(string test);
     return test inside {"workload", "profiles", "separate", "modulation", "pm200k", "pm500k", "lane3", "settings",
                         "tready_ok", "tready_over", "registers", "resets", "out_resets", "shift", "scan_clock",
-                        "entry_write"};
+                        "entry_write", "chirp_close_room", "chirp_owed", "chirp_restart", "chirp_closing",
+                        "overflow_members", "ring_collision", "status_reset", "out_reset_lost"};
   endfunction
 
   function automatic string case_of(string test);
     case (test)
-      "tready_ok", "tready_over", "shift", "scan_clock": return "workload";
-      "registers", "resets", "out_resets", "entry_write": return "profiles";
+      "tready_ok", "tready_over", "shift", "scan_clock", "chirp_close_room": return "workload";
+      "registers", "resets", "out_resets", "entry_write", "chirp_owed", "chirp_closing", "ring_collision",
+      "status_reset", "out_reset_lost": return "profiles";
+      "chirp_restart": return "single";
+      "overflow_members": return "lane3";
       "modulation": return "pm200k";
       default: return test;
     endcase
@@ -2256,6 +2930,8 @@ module pnc_tb;
     void'($value$plusargs("sweep=%d", sweep_steps));
     trace = $test$plusargs("trace");
     void'($value$plusargs("messages=%d", max_messages));
+    void'($value$plusargs("close_seed=%d", close_seed));
+    void'($value$plusargs("attempts=%d", close_attempts));
     random_state = 32'h9E37_79B9 ^ seed;
     if (random_state == 0)
       random_state = 1;
@@ -2419,4 +3095,68 @@ module pnc_tb;
     end
   end
 
+  initial begin
+    @(tests_start);
+    if (test_name == "chirp_close_room") begin
+      run_close_room();
+      finish_run();
+    end
+  end
+
+  initial begin
+    @(tests_start);
+    if (test_name == "chirp_owed") begin
+      run_chirp_owed();
+      finish_run();
+    end
+  end
+
+  initial begin
+    @(tests_start);
+    if (test_name == "chirp_restart") begin
+      run_chirp_restart();
+      finish_run();
+    end
+  end
+
+  initial begin
+    @(tests_start);
+    if (test_name == "chirp_closing") begin
+      run_chirp_closing();
+      finish_run();
+    end
+  end
+
+  initial begin
+    @(tests_start);
+    if (test_name == "overflow_members") begin
+      run_overflow_members();
+      finish_run();
+    end
+  end
+
+  initial begin
+    @(tests_start);
+    if (test_name == "ring_collision") begin
+      run_ring_collision();
+      finish_run();
+    end
+  end
+
+  initial begin
+    @(tests_start);
+    if (test_name == "status_reset") begin
+      run_status_reset();
+      finish_run();
+    end
+  end
+
+  initial begin
+    @(tests_start);
+    if (test_name == "out_reset_lost") begin
+      run_out_reset_lost();
+      finish_run();
+    end
+  end
+
 endmodule
