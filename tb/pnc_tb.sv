`timescale 1ns/1ps

module pnc_tb;

  localparam int MAX_LINES = 65536;
  localparam int MAX_BEATS = 16384;
  localparam int MAX_CHIRPS = 64;
  localparam int MAX_SENT = 512;
  localparam int MAX_WRITES = 256;
  localparam int MAX_EPOCHS = 64;

  localparam real OUT_PERIOD = 10.0;
  localparam real REG_PERIOD = 40.0;
  localparam real SCAN_PERIOD = 40.0;

  // each clock controller passes its launch and capture edge at these edges of its clock after scan_en falls
  localparam int LAUNCH_EDGE = 6;
  localparam int CAPTURE_EDGE = 7;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int OUT_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 4;

  // a chirp must have left the stream this many core cycles after its first word
  localparam int CHIRP_DEADLINE_CYCLES = 2600;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_DESIG = 16'h0008;
  localparam logic [15:0] ADDR_ALIGN = 16'h000C;
  localparam logic [15:0] ADDR_SMOOTH = 16'h0010;
  localparam logic [15:0] ADDR_TUNE0 = 16'h0020;
  localparam logic [15:0] ADDR_STATUS = 16'h0040;
  localparam logic [15:0] ADDR_CHIRPS = 16'h0044;
  localparam logic [15:0] ADDR_LOST_WORDS = 16'h0048;
  localparam logic [15:0] ADDR_OVERFLOWS = 16'h004C;
  localparam logic [15:0] ADDR_DROPPED = 16'h0050;


  typedef enum int {EXACT, WHOLE_OR_NONE, CUT_OK, FREE, NO_PACKET, UNOPENED} chirp_kind_t;
  typedef enum int {READY_HIGH, READY_LOW, READY_PAUSES, READY_RANDOM_PAUSES, READY_RANDOM} ready_mode_t;

  // ports
  logic core_clk = 1'b0;
  logic out_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic out_rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  logic [31:0] smp_data [4];
  logic smp_valid [4];
  logic smp_start [4];
  logic [1:0] smp_txid [4];

  logic [255:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic [13:0] m_axis_tuser;
  logic m_axis_tready = 1'b0;

  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  // The testbench's own processes run on copies of the clocks, which the clock generator sets right
  // after each clock to avoid an extra delta. Only the scan_clock run and the capture mode of the shift
  // run move them to scan_clk, and only while every clock is stopped low. While the shift run steps the
  // block in capture mode, the copies of core_clk and out_clk rise only at the launch and capture edges.
  bit shift_mode = 1'b0;
  bit capture_steps = 1'b0;
  logic lane_clock = 1'b0;
  logic stream_clock = 1'b0;
  logic register_clock = 1'b0;

  pnc dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .smp0_data     (smp_data[0]),
    .smp0_valid    (smp_valid[0]),
    .smp0_start    (smp_start[0]),
    .smp0_txid     (smp_txid[0]),
    .smp1_data     (smp_data[1]),
    .smp1_valid    (smp_valid[1]),
    .smp1_start    (smp_start[1]),
    .smp1_txid     (smp_txid[1]),
    .smp2_data     (smp_data[2]),
    .smp2_valid    (smp_valid[2]),
    .smp2_start    (smp_start[2]),
    .smp2_txid     (smp_txid[2]),
    .smp3_data     (smp_data[3]),
    .smp3_valid    (smp_valid[3]),
    .smp3_start    (smp_start[3]),
    .smp3_txid     (smp_txid[3]),
    .out_clk       (out_clk),
    .out_rst_n     (out_rst_n),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (m_axis_tready),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int stream_errors;
  logic beat_taken;
  logic [255:0] beat_data;
  logic beat_last;
  logic [13:0] beat_user;
  int beat_index;

  pnc_axis_monitor u_axis_monitor (
    .clk         (stream_clock),
    .rst_n       (out_rst_n),
    .tvalid      (m_axis_tvalid),
    .tready      (m_axis_tready),
    .tdata       (m_axis_tdata),
    .tlast       (m_axis_tlast),
    .tuser       (m_axis_tuser),
    .errors      (stream_errors),
    .taken       (beat_taken),
    .taken_data  (beat_data),
    .taken_last  (beat_last),
    .taken_user  (beat_user),
    .taken_index (beat_index)
  );

  int register_port_errors;

  pnc_reg_monitor u_reg_monitor (
    .clk    (register_clock),
    .rst_n  (reg_rst_n),
    .req    (reg_req),
    .ack    (reg_ack),
    .rdata  (reg_rdata),
    .errors (register_port_errors)
  );

  // run options
  string test_name = "workload";
  string case_root = "tests/cases";
  int seed = 1;
  real core_period = 9.091;

  // error reporting
  int errors = 0;
  int max_messages = 40;
  string first_error = "";
  int sent_count = 0;
  longint beats_checked = 0;

  function automatic void fail(string message);
    errors++;
    if (first_error == "")
      first_error = message;
    if (errors <= max_messages)
      $display("ERROR %t %s: %s", $realtime, test_name, message);
  endfunction

  bit finished = 1'b0;

  // the simulator ends the time step after $finish, so callers return at once and nothing prints twice
  function automatic void finish_run();
    int total;
    if (finished)
      return;
    finished = 1'b1;
    total = errors + stream_errors + register_port_errors;
    if (total == 0) begin
      $display("%s: %0d chirps sent, %0d beats checked", test_name, sent_count, beats_checked);
      $display("BENCH PASS");
    end else begin
      if (first_error == "")
        first_error = stream_errors != 0 ? "stream protocol" : "register port protocol";
      $display("BENCH FAIL %s: %0d errors (%0d stream protocol, %0d register port protocol), first: %s",
               test_name, total, stream_errors, register_port_errors, first_error);
    end
    $finish(0);
  endfunction

  function automatic void fatal(string message);
    fail(message);
    finish_run();
  endfunction

  // xorshift, so that every simulator draws the same sequence
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // clocks
  event core_tick;
  event tests_start;
  event out_tick;
  event reg_tick;
  realtime core_tick_time = -1.0;
  realtime reg_tick_time = -1.0;

  // a stopped clock stays low
  bit core_running = 1'b1;
  bit out_running = 1'b1;
  bit reg_running = 1'b1;
  bit scan_running = 1'b1;

  // edges of each clock since scan_en last fell
  int core_edges = 0;
  int out_edges = 0;
  realtime out_rise_time = 0.0;

  function automatic bit pulse_edge(int edges);
    return !capture_steps || edges == LAUNCH_EDGE || edges == CAPTURE_EDGE;
  endfunction

  task automatic run_clocks();
    fork
      forever begin
        #(core_period / 2.0) core_clk = core_running;
        core_edges += core_running;
        if (!shift_mode && pulse_edge(core_edges))
          lane_clock = core_clk;
        #(core_period / 2.0) core_clk = 1'b0;
        if (!shift_mode)
          lane_clock = 1'b0;
      end
      begin
        #3.3;
        forever begin
          #(OUT_PERIOD / 2.0) out_clk = out_running;
          out_edges += out_running;
          out_rise_time = $realtime;
          if (!shift_mode && pulse_edge(out_edges))
            stream_clock = out_clk;
          #(OUT_PERIOD / 2.0) out_clk = 1'b0;
          if (!shift_mode)
            stream_clock = 1'b0;
        end
      end
      begin
        #7.1;
        forever begin
          #(REG_PERIOD / 2.0) reg_clk = reg_running;
          if (!shift_mode)
            register_clock = reg_clk;
          #(REG_PERIOD / 2.0) reg_clk = 1'b0;
          if (!shift_mode)
            register_clock = 1'b0;
        end
      end
      begin
        #1.7;
        forever begin
          #(SCAN_PERIOD / 2.0) scan_clk = scan_running;
          if (shift_mode)
            {lane_clock, stream_clock, register_clock} = {3{scan_clk}};
          #(SCAN_PERIOD / 2.0) scan_clk = 1'b0;
          if (shift_mode)
            {lane_clock, stream_clock, register_clock} = 3'b000;
        end
      end
    join_none
  endtask

  task automatic wait_core_cycles(int count);
    repeat (count) @(core_tick);
  endtask

  task automatic wait_out_cycles(int count);
    repeat (count) @(out_tick);
  endtask

  task automatic wait_reg_cycles(int count);
    repeat (count) @(reg_tick);
  endtask

  // case data
  logic [35:0] lane_memory0 [MAX_LINES];
  logic [35:0] lane_memory1 [MAX_LINES];
  logic [35:0] lane_memory2 [MAX_LINES];
  logic [35:0] lane_memory3 [MAX_LINES];
  logic [271:0] expect_memory [MAX_BEATS];

  string case_name = "";
  int case_taps = 0;
  int case_lines = 0;
  int case_beats = 0;
  int case_chirps = 0;
  int case_last_valid = 0;
  int chirp_open [MAX_CHIRPS];
  int chirp_mask [MAX_CHIRPS];
  int chirp_beats [MAX_CHIRPS];
  int chirp_base [MAX_CHIRPS];
  int chirp_first_line [MAX_CHIRPS];
  int chirp_last_line [MAX_CHIRPS];
  int lane_start [4][MAX_CHIRPS];

  int case_writes = 0;
  logic [15:0] case_write_addr [MAX_WRITES];
  logic [31:0] case_write_data [MAX_WRITES];
  int timed_writes = 0;
  int timed_write_cycle [MAX_WRITES];
  logic [15:0] timed_write_addr [MAX_WRITES];
  logic [31:0] timed_write_data [MAX_WRITES];

  function automatic logic [35:0] lane_word(int lane, int line);
    case (lane)
      0: return lane_memory0[line];
      1: return lane_memory1[line];
      2: return lane_memory2[line];
      default: return lane_memory3[line];
    endcase
  endfunction

  function automatic void set_lane_word(int lane, int line, logic [35:0] word);
    case (lane)
      0: lane_memory0[line] = word;
      1: lane_memory1[line] = word;
      2: lane_memory2[line] = word;
      default: lane_memory3[line] = word;
    endcase
  endfunction

  function automatic string trimmed(string line);
    int last;
    last = line.len() - 1;
    while (last >= 0 && (line[last] == "\n" || line[last] == "\r"))
      last--;
    return line.substr(0, last);
  endfunction

  function automatic bit blank_line(string line);
    int first;
    first = 0;
    while (first < line.len() && (line[first] == " " || line[first] == "\t"))
      first++;
    if (first >= line.len() || line[first] == "\n" || line[first] == "\r" || line[first] == "#")
      return 1'b1;
    return first + 1 < line.len() && line[first] == "/" && line[first + 1] == "/";
  endfunction

  task automatic load_case(string name);
    string directory;
    string path;
    string line;
    string word;
    int file;
    int count;
    int value;
    logic [35:0] lane_value;
    logic [271:0] beat_value;
    int number;
    int txid;
    int open;
    int mask;
    int beats;
    int cycle;
    logic [15:0] address;
    logic [31:0] data;

    case_name = name;
    directory = {case_root, "/", name};
    case_lines = -1;
    case_beats = -1;
    case_taps = -1;
    case_chirps = 0;

    // chirp list
    path = {directory, "/chirps.txt"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fatal({"cannot open ", path});
      return;
    end
    while ($fgets(line, file) > 0) begin
      if (blank_line(line))
        continue;
      if ($sscanf(line, "%s %d", word, value) == 2 && word == "cycles")
        case_lines = value;
      else if ($sscanf(line, "%s %d", word, value) == 2 && word == "beats")
        case_beats = value;
      else if ($sscanf(line, "%s %d", word, value) == 2 && word == "taps")
        case_taps = value;
      else if ($sscanf(line, "%d %d %d %h %d", number, txid, open, mask, beats) == 5) begin
        if (case_chirps >= MAX_CHIRPS) begin
          fatal({"too many chirps in ", path});
          return;
        end
        chirp_open[case_chirps] = open;
        chirp_mask[case_chirps] = mask;
        chirp_beats[case_chirps] = beats;
        chirp_base[case_chirps] = case_chirps == 0 ? 0
                                  : chirp_base[case_chirps - 1] + chirp_beats[case_chirps - 1];
        case_chirps++;
      end else begin
        fatal({"unreadable line in ", path, ": ", trimmed(line)});
        return;
      end
    end
    $fclose(file);
    if (case_lines <= 0 || case_lines > MAX_LINES || case_beats < 0 || case_beats > MAX_BEATS || case_chirps == 0
        || case_taps < 16 || case_taps > 56) begin
          fatal({"bad or missing cycles, beats, taps or chirp lines in ", path});
          return;
        end
    if (chirp_base[case_chirps - 1] + chirp_beats[case_chirps - 1] != case_beats) begin
      fatal({"beats of the chirps do not add up in ", path});
      return;
    end

    // lanes
    for (int lane = 0; lane < 4; lane++) begin
      path = $sformatf("%s/lane%0d.hex", directory, lane);
      file = $fopen(path, "r");
      if (file == 0) begin
        fatal({"cannot open ", path});
        return;
      end
      count = 0;
      while ($fgets(line, file) > 0) begin
        if (blank_line(line))
          continue;
        if ($sscanf(line, "%h", lane_value) != 1 || count >= case_lines) begin
          fatal({"bad or surplus line in ", path, ": ", trimmed(line)});
          return;
        end
        set_lane_word(lane, count, lane_value);
        count++;
      end
      $fclose(file);
      if (count != case_lines) begin
        fatal($sformatf("%s has %0d lines, chirps.txt says %0d", path, count, case_lines));
        return;
      end
    end

    // expected stream
    path = {directory, "/expect.hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fatal({"cannot open ", path});
      return;
    end
    count = 0;
    while ($fgets(line, file) > 0) begin
      if (blank_line(line))
        continue;
      if ($sscanf(line, "%h", beat_value) != 1 || count >= case_beats) begin
        fatal({"bad or surplus line in ", path, ": ", trimmed(line)});
        return;
      end
      expect_memory[count] = beat_value;
      count++;
    end
    $fclose(file);
    if (count != case_beats) begin
      fatal($sformatf("%s has %0d beats, chirps.txt says %0d", path, count, case_beats));
      return;
    end

    // register settings
    path = {directory, "/regs.hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fatal({"cannot open ", path});
      return;
    end
    case_writes = 0;
    while ($fgets(line, file) > 0) begin
      if (blank_line(line))
        continue;
      if ($sscanf(line, "%h %h", address, data) != 2 || case_writes >= MAX_WRITES) begin
        fatal({"bad line in ", path, ": ", trimmed(line)});
        return;
      end
      case_write_addr[case_writes] = address;
      case_write_data[case_writes] = data;
      case_writes++;
    end
    $fclose(file);

    // timed writes exist only in some cases
    timed_writes = 0;
    path = {directory, "/regs_timed.txt"};
    file = $fopen(path, "r");
    if (file != 0) begin
      while ($fgets(line, file) > 0) begin
        if (blank_line(line))
          continue;
        if ($sscanf(line, "%d %h %h", cycle, address, data) != 3 || timed_writes >= MAX_WRITES) begin
          fatal({"bad line in ", path, ": ", trimmed(line)});
          return;
        end
        timed_write_cycle[timed_writes] = cycle;
        timed_write_addr[timed_writes] = address;
        timed_write_data[timed_writes] = data;
        timed_writes++;
      end
      $fclose(file);
    end

    index_case();
    if (finished)
      return;
    $display("case %s: %0d taps, %0d cycles, %0d chirps, %0d beats, %0d register writes, %0d timed writes",
             name, case_taps, case_lines, case_chirps, case_beats, case_writes, timed_writes);
  endtask

  // start words and last words of every chirp in every lane
  function automatic void index_case();
    int region_end;
    int words;
    logic [35:0] word;

    case_last_valid = 0;
    for (int chirp = 0; chirp < case_chirps; chirp++) begin
      chirp_first_line[chirp] = -1;
      chirp_last_line[chirp] = chirp_open[chirp];
      for (int lane = 0; lane < 4; lane++)
        lane_start[lane][chirp] = -1;
    end

    for (int lane = 0; lane < 4; lane++) begin
      for (int line = 0; line < case_lines; line++) begin
        word = lane_word(lane, line);
        if (!word[35])
          continue;
        case_last_valid = line > case_last_valid ? line : case_last_valid;
        if (!word[34])
          continue;
        for (int chirp = 0; chirp < case_chirps; chirp++) begin
          region_end = chirp + 1 < case_chirps ? chirp_open[chirp + 1] - 32 : case_lines;
          if (line >= chirp_open[chirp] - 32 && line < region_end && lane_start[lane][chirp] < 0)
            lane_start[lane][chirp] = line;
        end
      end
    end

    for (int chirp = 0; chirp < case_chirps; chirp++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_start[lane][chirp] < 0)
          continue;
        if (chirp_first_line[chirp] < 0 || lane_start[lane][chirp] < chirp_first_line[chirp])
          chirp_first_line[chirp] = lane_start[lane][chirp];
        words = 0;
        for (int line = lane_start[lane][chirp]; line < case_lines && words < 1024; line++) begin
          word = lane_word(lane, line);
          if (word[35]) begin
            if (word[34] && words > 0)
              break;
            words++;
            if (line > chirp_last_line[chirp])
              chirp_last_line[chirp] = line;
          end
        end
      end
      if (chirp_first_line[chirp] < 0) begin
        fatal($sformatf("chirp %0d of case %s has no start word", chirp, case_name));
        return;
      end
    end
  endfunction

  // lane player
  bit playing = 1'b0;
  int play_line = 0;
  int play_end = 0;
  int lane_from [4];
  int lane_to [4];
  int record_next = 0;
  int record_limit = 0;
  int segment_base = 0;
  longint offered_words = 0;

  // a lane can be played later than the case has it, by up to the alignment window
  int lane_delay [4] = '{0, 0, 0, 0};

  function automatic void drive_lanes();
    logic [35:0] word;
    logic [31:0] noise;
    int line;
    for (int lane = 0; lane < 4; lane++) begin
      word = '0;
      line = play_line - lane_delay[lane];
      if (playing && line >= lane_from[lane] && line < lane_to[lane])
        word = lane_word(lane, line);
      if (word[35])
        offered_words++;
      else begin
        // start, txid and data mean nothing without valid
        noise = random32();
        word[34:32] = noise[2:0];
        word[31:0] = random32();
      end
      smp_valid[lane] = word[35];
      smp_start[lane] = word[34];
      smp_txid[lane] = word[33:32];
      smp_data[lane] = word[31:0];
    end
    if (playing) begin
      while (record_next < record_limit && chirp_first_line[record_next] == play_line) begin
        record_sent(record_next);
        record_next++;
      end
      play_line++;
      if (play_line >= play_end)
        playing = 1'b0;
    end
  endfunction

  always @(posedge lane_clock) begin
    #1;
    core_tick_time = $realtime;
    drive_lanes();
    -> core_tick;
  end

  // plays chirps first to last - 1 of the case, starting in this core cycle
  task automatic play_chirps(int first, int last);
    if (first >= last || last > case_chirps) begin
      fatal($sformatf("bad chirp range %0d to %0d", first, last));
      return;
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (first == 0)
        lane_from[lane] = 0;
      else
        lane_from[lane] = lane_start[lane][first] >= 0 ? lane_start[lane][first] : chirp_first_line[first];
      if (last >= case_chirps)
        lane_to[lane] = case_last_valid + 1;
      else
        lane_to[lane] = lane_start[lane][last] >= 0 ? lane_start[lane][last] : chirp_first_line[last];
    end
    play_line = first == 0 ? 0 : chirp_first_line[first];
    play_end = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_to[lane] + lane_delay[lane] > play_end)
        play_end = lane_to[lane] + lane_delay[lane];
    end
    record_next = first;
    record_limit = last;
    segment_base = sent_count;
    playing = 1'b1;
    drive_lanes();
  endtask

  task automatic wait_playing_done();
    while (playing)
      @(core_tick);
  endtask

  // tready patterns
  ready_mode_t ready_mode = READY_HIGH;
  int ready_count = 0;
  bit ready_state = 1'b1;
  realtime ready_low_time = 0.0;

  always @(posedge stream_clock) begin
    #1;
    case (ready_mode)
      READY_HIGH: m_axis_tready = 1'b1;
      READY_LOW: m_axis_tready = 1'b0;
      READY_PAUSES: begin
        // worst tolerated pattern: 16 cycles low, 32 high
        m_axis_tready = ready_count >= 16;
        ready_count = ready_count == 47 ? 0 : ready_count + 1;
      end
      READY_RANDOM_PAUSES: begin
        if (ready_count == 0) begin
          ready_state = !ready_state;
          ready_count = ready_state ? random_range(32, 64) : random_range(1, 16);
        end
        m_axis_tready = ready_state;
        ready_count--;
      end
      default: m_axis_tready = random32() % 4 != 0;
    endcase
    if (!m_axis_tready)
      ready_low_time = $realtime;
    -> out_tick;
  end

  task automatic set_ready(ready_mode_t mode);
    ready_mode = mode;
    ready_count = 0;
    ready_state = 1'b1;
  endtask

  // register model and driver
  logic [31:0] shadow [12];

  always @(posedge register_clock) begin
    #1;
    reg_tick_time = $realtime;
    -> reg_tick;
  end

  function automatic bit is_listed(logic [15:0] address);
    logic [15:0] word;
    word = address & 16'hFFFC;
    return word <= 16'h0010 || (word >= 16'h0020 && word <= 16'h002C) || (word >= 16'h0040 && word <= 16'h0050);
  endfunction

  function automatic logic [31:0] writable_mask(logic [15:0] address);
    case (address & 16'hFFFC)
      ADDR_CTRL: return 32'h0000_00F1;
      ADDR_DESIG: return 32'h0000_00FF;
      ADDR_ALIGN: return 32'h0000_00FF;
      ADDR_SMOOTH: return 32'h0000_0077;
      16'h0020, 16'h0024, 16'h0028, 16'h002C: return 32'hFFFF_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  // the cases are made for one filter length, which the ID register must show
  function automatic logic [31:0] id_value();
    return 32'h504E_0001 | (case_taps << 8);
  endfunction

  function automatic void reset_shadow();
    for (int index = 0; index < 12; index++)
      shadow[index] = 32'h0;
    shadow[0] = id_value();
    shadow[ADDR_CTRL >> 2] = 32'h0000_00F0;
    shadow[ADDR_ALIGN >> 2] = 32'h0000_0010;
    shadow[ADDR_SMOOTH >> 2] = 32'h0000_0022;
  endfunction

  // value that a read of a settings register, ID or an unlisted address must give
  function automatic logic [31:0] expected_setting(logic [15:0] address);
    logic [15:0] word;
    word = address & 16'hFFFC;
    if (word < 16'h0030)
      return is_listed(word) ? shadow[word >> 2] : 32'h0;
    return 32'h0;
  endfunction

  task automatic drive_register_idle();
    logic [31:0] noise;
    noise = random32();
    reg_req = 1'b0;
    reg_we = noise[0];
    reg_addr = noise[31:16];
    reg_wdata = random32();
  endtask

  // one transfer; back-to-back when called again in the cycle that ends it
  task automatic serve_register_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                                       output logic [31:0] rdata, input bit at_once);
    int cycles;
    if (!at_once && $realtime != reg_tick_time)
      @(reg_tick);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = wdata;
    rdata = 32'h0;
    cycles = 0;
    forever begin
      @(reg_tick);
      cycles++;
      if (reg_ack === 1'b1)
        break;
      if (cycles > 12) begin
        fail($sformatf("no reg_ack for %s of %h within 12 cycles", write ? "write" : "read", address));
        drive_register_idle();
        return;
      end
    end
    rdata = reg_rdata;
    @(reg_tick);
    if (write && reg_rst_n && address < 16'h0030 && is_listed(address))
      shadow[address[5:2]] = (shadow[address[5:2]] & ~writable_mask(address)) | (wdata & writable_mask(address));
    drive_register_idle();
  endtask

  // every transfer goes through this one process, so that its code is not copied into every caller
  bit request_pending = 1'b0;
  bit request_write;
  logic [15:0] request_address;
  logic [31:0] request_wdata;
  logic [31:0] request_rdata;
  bit request_at_once;
  event request_done;

  initial begin
    forever begin
      wait (request_pending);
      serve_register_access(request_write, request_address, request_wdata, request_rdata, request_at_once);
      request_pending = 1'b0;
      -> request_done;
    end
  end

  task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                                 output logic [31:0] rdata, input bit at_once = 1'b0);
    while (request_pending)
      @(request_done);
    request_write = write;
    request_address = address;
    request_wdata = wdata;
    request_at_once = at_once;
    request_pending = 1'b1;
    @(request_done);
    rdata = request_rdata;
  endtask


  task automatic register_write(logic [15:0] address, logic [31:0] data, bit at_once = 1'b0);
    logic [31:0] unused;
    register_access(1'b1, address, data, unused, at_once);
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] data, input bit at_once = 1'b0);
    register_access(1'b0, address, 32'h0, data, at_once);
  endtask

  task automatic check_register(logic [15:0] address, logic [31:0] expected, string what = "",
                                bit at_once = 1'b0);
    logic [31:0] data;
    register_read(address, data, at_once);
    if (data !== expected)
      fail($sformatf("read of %h%s gave %h, expected %h", address, what, data, expected));
  endtask

  task automatic check_settings(string what);
    for (logic [15:0] address = 16'h0000; address < 16'h0030; address += 4)
      check_register(address, expected_setting(address), what);
  endtask

  task automatic write_case_settings();
    for (int index = 0; index < case_writes; index++)
      register_write(case_write_addr[index], case_write_data[index]);
  endtask

  // chirps sent, and what each may give
  int sent_case [MAX_SENT];
  chirp_kind_t sent_kind [MAX_SENT];
  int sent_epoch [MAX_SENT];
  int sent_order [MAX_SENT];
  realtime sent_time [MAX_SENT];
  realtime sent_last_time [MAX_SENT];
  bit sent_done [MAX_SENT];
  int sent_prefix [MAX_SENT];

  int epoch = 0;
  int epoch_order = 0;
  int epoch_free [MAX_EPOCHS];
  int epoch_skip [MAX_EPOCHS];
  realtime core_reset_time = -1.0e9;
  bit chirps_disabled = 1'b0;
  realtime free_until = -1.0;
  realtime whole_until = -1.0;
  bit overflow_window = 1'b0;

  function automatic void record_sent(int chirp);
    int index;
    chirp_kind_t kind;
    if (sent_count >= MAX_SENT) begin
      fatal("too many chirps sent");
      return;
    end
    index = sent_count;
    sent_count++;
    sent_case[index] = chirp;
    sent_time[index] = $realtime;
    sent_last_time[index] = $realtime + (chirp_last_line[chirp] - chirp_first_line[chirp]) * core_period;
    sent_epoch[index] = epoch;
    sent_done[index] = 1'b0;
    sent_prefix[index] = 0;
    kind = EXACT;
    if (!core_rst_n || chirps_disabled)
      kind = UNOPENED;
    else if (chirp_beats[chirp] == 0)
      kind = NO_PACKET;
    else if ($realtime < free_until)
      kind = FREE;
    else if ($realtime < whole_until)
      kind = WHOLE_OR_NONE;
    else if (overflow_window)
      kind = CUT_OK;
    sent_kind[index] = kind;
    sent_order[index] = epoch_order;
    if (kind != UNOPENED)
      epoch_order++;
    if (kind == FREE && epoch_free[epoch] < 0) begin
      epoch_free[epoch] = index;
      epoch_skip[epoch] = -1;
    end
    if (kind == UNOPENED || kind == NO_PACKET)
      sent_done[index] = 1'b1;
  endfunction

  function automatic string kind_name(chirp_kind_t kind);
    case (kind)
      EXACT: return "exact";
      WHOLE_OR_NONE: return "whole or none";
      CUT_OK: return "may be cut";
      FREE: return "free";
      NO_PACKET: return "no packet";
      default: return "not opened";
    endcase
  endfunction

  function automatic bit number_fits(int index, int number);
    int free;
    int skip;
    free = epoch_free[sent_epoch[index]];
    skip = epoch_skip[sent_epoch[index]];
    if (free < 0 || index <= free)
      return ((sent_order[index]) & 255) == number;
    if (skip >= 0)
      return ((sent_order[index] - skip) & 255) == number;
    return ((sent_order[index]) & 255) == number || ((sent_order[index] - 1) & 255) == number;
  endfunction

  function automatic int expected_number(int index);
    int free;
    int skip;
    free = epoch_free[sent_epoch[index]];
    skip = epoch_skip[sent_epoch[index]];
    if (free < 0 || index <= free || skip < 0)
      return sent_order[index] & 255;
    return (sent_order[index] - skip) & 255;
  endfunction

  // scoreboard
  int last_matched = -1;
  bit packet_open = 1'b0;
  int packet_chirp = -1;
  int packet_beats = 0;
  int packet_prefix = 0;
  bit packet_suffix = 1'b0;
  int packet_zero_beats = 0;
  bit packet_core_reset = 1'b0;
  realtime packet_pair_time = 0.0;
  realtime last_beat_time = 0.0;
  longint delivered_words = 0;
  longint lost_observed = 0;
  int cut_packets = 0;
  int missing_chirps = 0;
  bit check_stalls = 1'b0;
  bit check_deadline = 1'b0;

  bit trace = 1'b0;

  always @(posedge stream_clock) begin
    #3;
    if (beat_taken) begin
      if (trace)
        $display("%t beat %0d tuser %h tlast %b tdata %h", $realtime, beat_index, beat_user, beat_last, beat_data);
      score_beat(beat_data, beat_user, beat_last);
    end
  end

  function automatic string beat_difference(logic [255:0] got, logic [255:0] expected, int beat);
    int differing;
    int first;
    differing = 0;
    first = -1;
    for (int word = 0; word < 8; word++)
      if (got[32 * word +: 32] !== expected[32 * word +: 32]) begin
        differing++;
        if (first < 0)
          first = word;
      end
    return $sformatf("tdata lane %0d channel %0d got %h expected %h (%0d of 8 words differ)",
                     2 * (beat % 2) + first / 4, first % 4, got[32 * first +: 32], expected[32 * first +: 32],
                     differing);
  endfunction

  // words of the member lanes that a packet with this many data beats leaves out
  function automatic int lost_words_of(int index, int data_beats);
    return $countones(chirp_mask[sent_case[index]]) * (1024 - 4 * (data_beats / 2));
  endfunction

  function automatic string packet_name(int index);
    return $sformatf("chirp %0d sent at %0.1f ns (case chirp %0d, %s, number %0d)", index, sent_time[index],
                     sent_case[index], kind_name(sent_kind[index]), expected_number(index));
  endfunction

  // the first chirp after the last one matched that this packet can belong to
  function automatic int match_packet(int number, logic [255:0] data);
    int best;
    int fallback;
    bit old_allowed;
    logic [271:0] first_beat;
    best = -1;
    fallback = -1;
    old_allowed = $realtime - core_reset_time < 200.0;
    for (int index = last_matched + 1; index < sent_count; index++) begin
      if (sent_done[index] || sent_kind[index] == NO_PACKET || sent_kind[index] == UNOPENED)
        continue;
      if (sent_epoch[index] != epoch && !(old_allowed && sent_epoch[index] == epoch - 1))
        continue;
      if (number_fits(index, number)) begin
        first_beat = expect_memory[chirp_base[sent_case[index]]];
        if (sent_kind[index] != FREE && first_beat[255:0] === data) begin
          best = index;
          break;
        end
        if (fallback < 0 && (sent_kind[index] == FREE || sent_kind[index] == EXACT
                         || (sent_kind[index] == CUT_OK && data === '0)))
          fallback = index;
      end
      if (sent_kind[index] == EXACT)
        break;
    end
    return best >= 0 ? best : fallback;
  endfunction

  function automatic void score_beat(logic [255:0] data, logic [13:0] user, logic last);
    logic [271:0] expected;
    int chirp;
    int free;
    bit agrees;
    beats_checked++;
    last_beat_time = $realtime;

    // a new packet
    if (!packet_open) begin
      packet_chirp = match_packet(user[13:6], data);
      packet_open = 1'b1;
      packet_beats = 0;
      packet_prefix = 0;
      packet_suffix = 1'b0;
      packet_zero_beats = 0;
      packet_core_reset = 1'b0;
      packet_pair_time = $realtime;
      if (packet_chirp < 0)
        fail($sformatf("packet with chirp number %0d, txid %0d agrees no chirp sent (last matched %0d of %0d)",
                       user[13:6], user[2:1], last_matched, sent_count));
      else begin
        for (int index = last_matched + 1; index < packet_chirp; index++)
          if (!sent_done[index]) begin
            if (sent_kind[index] == EXACT)
              fail($sformatf("%s is missing from the stream", packet_name(index)));
            else begin
              missing_chirps++;
              $display("%t %s gave no packet", $realtime, packet_name(index));
            end
            if (sent_kind[index] == CUT_OK || sent_kind[index] == WHOLE_OR_NONE)
              lost_observed += lost_words_of(index, 0);
            sent_done[index] = 1'b1;
          end
        free = epoch_free[sent_epoch[packet_chirp]];
        if (free >= 0 && epoch_skip[sent_epoch[packet_chirp]] < 0 && packet_chirp >= free)
          epoch_skip[sent_epoch[packet_chirp]] = packet_chirp == free ? 0 : sent_order[packet_chirp] - user[13:6];
        last_matched = packet_chirp;
        if (user[13:6] != expected_number(packet_chirp))
          fail($sformatf("tuser chirp number %0d, expected %0d for %s", user[13:6], expected_number(packet_chirp),
                         packet_name(packet_chirp)));
      end
    end

    if (packet_chirp >= 0) begin
      chirp = sent_case[packet_chirp];
      expected = expect_memory[chirp_base[chirp] + (packet_beats < 512 ? packet_beats : 511)];
      case (sent_kind[packet_chirp])
        EXACT, WHOLE_OR_NONE: begin
          if (data !== expected[255:0])
            fail($sformatf("%s beat %0d: %s", packet_name(packet_chirp), packet_beats,
                           beat_difference(data, expected[255:0], packet_beats)));
          if (user[5:0] !== expected[261:256])
            fail($sformatf("%s beat %0d: tuser[5:0] %b expected %b", packet_name(packet_chirp), packet_beats,
                           user[5:0], expected[261:256]));
          if (last !== expected[270])
            fail($sformatf("%s beat %0d: tlast %b expected %b", packet_name(packet_chirp), packet_beats,
                           last, expected[270]));
          else if (data === expected[255:0])
            delivered_words += 8;
          if (data === expected[255:0] && !packet_suffix)
            packet_prefix++;
        end
        CUT_OK: begin
          agrees = !packet_suffix && data === expected[255:0];
          if (agrees)
            packet_prefix++;
          else if (data !== '0)
            fail($sformatf("%s beat %0d: neither the model's data nor zero, %s", packet_name(packet_chirp),
                           packet_beats, beat_difference(data, expected[255:0], packet_beats)));
          else begin
            if (!packet_suffix && !packet_core_reset && packet_prefix % 2 != 0)
              fail($sformatf("%s: cut after beat %0d, inside a beat pair", packet_name(packet_chirp),
                             packet_prefix - 1));
            packet_suffix = 1'b1;

            // one closing entry of zero words: the rest of the beat pair, or one more pair
            packet_zero_beats++;
            if (packet_zero_beats == 3)
              fail($sformatf("%s beat %0d: third zero beat after the last data beat %0d, a cut packet closes with one zero entry",
                             packet_name(packet_chirp), packet_beats, packet_prefix - 1));
          end
          if ({user[5:4], user[2:0]} !== {expected[261:260], expected[258:256]})
            fail($sformatf("%s beat %0d: tuser[5:0] %b expected %b apart from bit 3", packet_name(packet_chirp),
                           packet_beats, user[5:0], expected[261:256]));
          if (agrees)
            delivered_words += 8;
        end
        default: ;
      endcase

      // one beat pair for every 4 core cycles when nothing holds the stream
      if (packet_beats % 2 == 1) begin
        if (check_stalls && ready_low_time < packet_pair_time && packet_beats > 1
            && $realtime - packet_pair_time > 22.0 * core_period)
          fail($sformatf("%s: %0.1f ns between beat pairs %0d and %0d with tready high",
                         packet_name(packet_chirp), $realtime - packet_pair_time, packet_beats / 2 - 1,
                         packet_beats / 2));
        packet_pair_time = $realtime;
      end
    end

    packet_beats++;
    if (last || packet_beats >= 512)
      close_packet(user, last);
  endfunction

  function automatic void close_packet(logic [13:0] user, logic last);
    int index;
    index = packet_chirp;
    packet_open = 1'b0;
    if (index < 0)
      return;
    sent_done[index] = 1'b1;
    sent_prefix[index] = packet_prefix;
    case (sent_kind[index])
      EXACT, WHOLE_OR_NONE: begin
        if (packet_beats != 512)
          fail($sformatf("%s ended after %0d beats", packet_name(index), packet_beats));
        if (check_deadline && $realtime > sent_time[index] + CHIRP_DEADLINE_CYCLES * core_period)
          fail($sformatf("%s left the stream %0.1f ns after its first word", packet_name(index),
                         $realtime - sent_time[index]));
      end
      CUT_OK: begin
        if (packet_suffix || packet_beats < 512) begin
          cut_packets++;
          lost_observed += lost_words_of(index, packet_prefix);
          $display("%t %s cut after %0d beats of data, %0d beats in all, %0d words lost", $realtime,
                   packet_name(index), packet_prefix, packet_beats, lost_words_of(index, packet_prefix));
          if (user[3] !== 1'b1)
            fail($sformatf("%s cut after %0d beats without tuser[3] on its last beat", packet_name(index),
                           packet_prefix));
        end else if (user[3] !== 1'b0)
          fail($sformatf("%s complete but flagged with tuser[3]", packet_name(index)));
      end
      FREE: begin
        if (packet_beats != 512 || user[3] !== 1'b0)
          fail($sformatf("first packet after a core reset (%s) is not a whole chirp: %0d beats, tuser[3] %b",
                         packet_name(index), packet_beats, user[3]));
      end
      default: ;
    endcase
  endfunction

  // waits until every chirp sent has left the stream or can no longer come
  task automatic drain(real limit_us = 200.0);
    realtime start;
    bit pending;
    start = $realtime;
    forever begin
      @(out_tick);
      pending = playing || packet_open || $realtime - last_beat_time < 1000.0;
      for (int index = 0; index < sent_count && !pending; index++)
        if (!sent_done[index]) begin
          if (sent_kind[index] == EXACT)
            pending = 1'b1;
          else if ($realtime < sent_last_time[index] + CHIRP_DEADLINE_CYCLES * core_period)
            pending = 1'b1;
        end
      if (!pending)
        break;
      if ($realtime - start > limit_us * 1000.0) begin
        fail($sformatf("stream still busy %0.1f us after the drain began (packet open %b)", limit_us,
                       packet_open));
        break;
      end
    end
    for (int index = 0; index < sent_count; index++)
      if (!sent_done[index]) begin
        if (sent_kind[index] == EXACT)
          fail($sformatf("%s never left the stream", packet_name(index)));
        else begin
          missing_chirps++;
          $display("%t %s gave no packet", $realtime, packet_name(index));
        end
        if (sent_kind[index] == CUT_OK || sent_kind[index] == WHOLE_OR_NONE)
          lost_observed += lost_words_of(index, 0);
        sent_done[index] = 1'b1;
      end
    last_matched = sent_count - 1;
  endtask

  // resets
  function automatic void start_epoch();
    epoch++;
    if (epoch >= MAX_EPOCHS) begin
      fatal("too many core resets");
      return;
    end
    epoch_order = 0;
    epoch_free[epoch] = -1;
    epoch_skip[epoch] = 0;
  endfunction

  // asserted in a core tick; released in the tick that ends its minimum length
  task automatic core_reset(bit restart = 1'b0, int first = 0, int last = 1);
    if ($realtime != core_tick_time)
      @(core_tick);
    core_rst_n = 1'b0;
    core_reset_time = $realtime;
    if (packet_open)
      packet_core_reset = 1'b1;
    for (int index = 0; index < sent_count; index++)
      if (!sent_done[index] && sent_kind[index] != NO_PACKET)
        sent_kind[index] = CUT_OK;
    start_epoch();
    repeat (CORE_RESET_CYCLES) @(core_tick);
    core_rst_n = 1'b1;
    free_until = $realtime + 64 * core_period;
    if (ready_low_time > $realtime - 2 * OUT_PERIOD || ready_mode == READY_LOW)
      free_until = $realtime + 1024 * core_period;
    if (restart) begin
      playing = 1'b0;
      play_chirps(first, last);
    end
  endtask

  task automatic out_reset();
    out_rst_n = 1'b0;

    // let a beat taken at the edge just before reach the scoreboard
    #4.0;
    if (packet_open) begin
      if (packet_chirp >= 0)
        sent_done[packet_chirp] = 1'b1;
      packet_open = 1'b0;
    end
    for (int index = 0; index < sent_count; index++)
      if (!sent_done[index])
        sent_kind[index] = NO_PACKET;
    whole_until = $realtime + OUT_RESET_CYCLES * OUT_PERIOD + 500.0;
    #(OUT_RESET_CYCLES * OUT_PERIOD - 4.0);
    out_rst_n = 1'b1;
  endtask

  task automatic reg_reset(bit at_tick = 1'b1);
    if (at_tick && $realtime != reg_tick_time)
      @(reg_tick);
    reg_rst_n = 1'b0;
    reset_shadow();
    if (at_tick)
      repeat (REG_RESET_CYCLES) @(reg_tick);
    else
      #(REG_RESET_CYCLES * REG_PERIOD);
    reg_rst_n = 1'b1;
  endtask

  // all three together at their minimum lengths, from whatever state the simulator starts in.
  // The clocks run three register cycles first, so that the synchronizers pass a real falling edge
  // to every asynchronous reset; a flop on a stopped branch would otherwise keep its start value.
  task automatic reset_all();
    #(3 * REG_PERIOD + 1.0);
    core_rst_n = 1'b0;
    out_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reset_shadow();
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (OUT_RESET_CYCLES) @(posedge out_clk);
        #1 out_rst_n = 1'b1;
      end
      begin
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        #1 reg_rst_n = 1'b1;
      end
    join
  endtask

  // status registers, read once the copy has settled
  task automatic check_counters(int chirps, int lost_words, int overflows, int dropped, int absent = -1);
    logic [31:0] data;
    #700.0;
    check_register(ADDR_CHIRPS, chirps, " (CHIRPS)");
    check_register(ADDR_LOST_WORDS, lost_words, " (LOST_WORDS)");
    check_register(ADDR_OVERFLOWS, overflows, " (OVERFLOWS)");
    check_register(ADDR_DROPPED, dropped, " (DROPPED)");
    register_read(ADDR_STATUS, data);
    if (data[31:13] !== '0 || data[12] !== 1'b0 || (chirps > 0 && data[7:0] !== 8'(chirps - 1))
        || (absent >= 0 && data[11:8] !== 4'(absent)))
      fail($sformatf("STATUS %h with %0d chirps opened, absent lanes %0d expected", data, chirps, absent));
  endtask

  task automatic read_counters(output logic [31:0] chirps, output logic [31:0] lost_words,
                               output logic [31:0] overflows, output logic [31:0] dropped,
                               output logic [31:0] status);
    #700.0;
    register_read(ADDR_CHIRPS, chirps);
    register_read(ADDR_LOST_WORDS, lost_words);
    register_read(ADDR_OVERFLOWS, overflows);
    register_read(ADDR_DROPPED, dropped);
    register_read(ADDR_STATUS, status);
    $display("counters: CHIRPS %0d LOST_WORDS %0d OVERFLOWS %0d DROPPED %0d STATUS %h", chirps, lost_words,
             overflows, dropped, status);
  endtask

  function automatic int opened_in_epoch();
    int count;
    count = 0;
    for (int index = 0; index < sent_count; index++)
      if (sent_epoch[index] == epoch && sent_kind[index] != UNOPENED)
        count++;
    if (epoch_free[epoch] >= 0 && epoch_skip[epoch] > 0)
      count -= epoch_skip[epoch];
    return count;
  endfunction

  function automatic int last_absent();
    return sent_count == 0 ? 0 : ~chirp_mask[sent_case[sent_count - 1]] & 4'hF;
  endfunction

  // runs
  task automatic run_case(bit figure = 1'b0);
    realtime load_start;
    realtime load_end;
    write_case_settings();
    check_settings(" after the case settings");
    #500.0;
    check_stalls = 1'b1;
    check_deadline = 1'b1;
    @(core_tick);
    load_start = $realtime;
    offered_words = 0;
    play_chirps(0, case_chirps);
    if (timed_writes > 0)
      apply_timed_writes();
    drain();
    load_end = last_beat_time;
    check_counters(sent_count, 0, 0, 0, last_absent());
    if (figure) begin
      $display("FIGURE samples_per_cycle %0.3f", offered_words == 0 ? 0.0 : 4.0 * delivered_words / offered_words);
      $display("FIGURE load_start_ns %0.1f", load_start);
      $display("FIGURE load_end_ns %0.1f", load_end);

      // clocks running and no chirps, for idle power
      $display("FIGURE idle_start_ns %0.1f", $realtime);
      #20000.0;
      $display("FIGURE idle_end_ns %0.1f", $realtime);
      if (beats_checked != case_beats)
        fail($sformatf("%0d beats after the idle window, expected %0d", beats_checked, case_beats));
    end
  endtask

  task automatic apply_timed_writes();
    int start_line;
    start_line = play_line - 1;
    for (int index = 0; index < timed_writes; index++) begin
      while (playing && play_line - 1 - start_line < timed_write_cycle[index])
        @(core_tick);
      register_write(timed_write_addr[index], timed_write_data[index]);
    end
  endtask

  task automatic run_tready(bit overflow);
    logic [31:0] chirps;
    logic [31:0] lost_words;
    logic [31:0] overflows;
    logic [31:0] dropped;
    logic [31:0] status;
    realtime pause_end;
    write_case_settings();
    #500.0;
    @(core_tick);
    if (!overflow) begin
      set_ready(READY_PAUSES);
      play_chirps(0, case_chirps);
      drain();
      check_counters(sent_count, 0, 0, 0, last_absent());
      return;
    end

    // a pause of 25 us, two and a half chirps, while chirp 3 is read out
    play_chirps(0, case_chirps);
    while (sent_count < 4)
      @(core_tick);
    wait_core_cycles(400);
    for (int index = 0; index < sent_count; index++)
      if (!sent_done[index])
        sent_kind[index] = CUT_OK;
    overflow_window = 1'b1;
    set_ready(READY_LOW);
    wait_out_cycles(2500);
    set_ready(READY_HIGH);
    pause_end = $realtime;
    while ($realtime < pause_end + 2048 * core_period)
      @(core_tick);
    overflow_window = 1'b0;
    drain();
    read_counters(chirps, lost_words, overflows, dropped, status);
    $display("overflow: %0d packets cut, %0d chirps missing, %0d words lost on the stream", cut_packets,
             missing_chirps, lost_observed);
    if (cut_packets == 0)
      fail("no packet was cut and flagged with tuser[3]");
    if (missing_chirps == 0)
      fail("no chirp number is missing after a pause of 25 us");
    if (chirps !== sent_count)
      fail($sformatf("CHIRPS %0d, expected %0d", chirps, sent_count));
    if (lost_words !== lost_observed)
      fail($sformatf("LOST_WORDS %0d, but %0d words were not delivered", lost_words, lost_observed));
    if (overflows < cut_packets || overflows > cut_packets + missing_chirps)
      fail($sformatf("OVERFLOWS %0d, expected %0d to %0d", overflows, cut_packets, cut_packets + missing_chirps));
    if (dropped !== 0)
      fail($sformatf("DROPPED %0d without a reset", dropped));
    for (int index = sent_count - 4; index < sent_count; index++)
      if (sent_kind[index] != EXACT)
        fail($sformatf("%s is not among the intact chirps after the pause", packet_name(index)));
    run_refused_start();
  endtask

  // lane 0 alone completes the newest chirp and its next start is refused while the readout is
  // held two chirps behind. The chirp before the newest must then be abandoned at once, because
  // the newest chirp has overwritten half of it.
  task automatic run_refused_start();
    logic [31:0] chirps;
    logic [31:0] lost_words;
    logic [31:0] overflows;
    logic [31:0] dropped;
    logic [31:0] status;
    logic [31:0] chirps_before;
    logic [31:0] lost_before;
    logic [31:0] overflows_before;
    longint observed_before;
    int first;
    int cut_before;
    int missing_before;

    read_counters(chirps_before, lost_before, overflows_before, dropped, status);
    observed_before = lost_observed;
    cut_before = cut_packets;
    missing_before = missing_chirps;
    load_case("single");
    if (finished)
      return;
    write_case_settings();
    #500.0;

    // tready low before the first chirp's readout begins
    first = sent_count;
    overflow_window = 1'b1;
    set_ready(READY_LOW);
    @(core_tick);
    play_chirps(0, 4);
    while (play_line < chirp_first_line[2])
      @(core_tick);
    overflow_window = 1'b0;
    register_write(ADDR_CTRL, shadow[ADDR_CTRL >> 2] & ~32'h1);
    chirps_disabled = 1'b1;
    if (play_line > chirp_first_line[3] - 100)
      fail("ENABLE cleared too late for the refused start");

    // the stream resumes a few cycles after the refused start word
    while (play_line < chirp_first_line[3] + 4)
      @(core_tick);
    set_ready(READY_HIGH);
    wait_playing_done();
    drain();
    chirps_disabled = 1'b0;

    if (sent_kind[first + 1] != CUT_OK || sent_kind[first + 2] != EXACT || sent_kind[first + 3] != UNOPENED)
      fail("chirps of the refused start not recorded as planned");
    else if (sent_prefix[first + 1] != 0)
      fail($sformatf("%s gave %0d beats of data after the newest chirp was complete", packet_name(first + 1),
                     sent_prefix[first + 1]));

    read_counters(chirps, lost_words, overflows, dropped, status);
    if (chirps - chirps_before !== 3)
      fail($sformatf("CHIRPS went from %0d to %0d, expected 3 more", chirps_before, chirps));
    if (lost_words - lost_before !== lost_observed - observed_before)
      fail($sformatf("LOST_WORDS grew by %0d, but %0d words were not delivered", lost_words - lost_before,
                     lost_observed - observed_before));
    if (overflows - overflows_before < cut_packets - cut_before
        || overflows - overflows_before > cut_packets - cut_before + missing_chirps - missing_before)
      fail($sformatf("OVERFLOWS grew by %0d with %0d packets cut and %0d chirps missing",
                     overflows - overflows_before, cut_packets - cut_before, missing_chirps - missing_before));
  endtask

  // reset values, access types, decoding and back-to-back transfers
  task automatic check_register_map();
    logic [15:0] unlisted [12];
    logic [31:0] patterns [4];

    check_settings(" after reset");
    check_register(ADDR_STATUS, 32'h0, " (STATUS after reset)");
    check_register(ADDR_CHIRPS, 32'h0, " (CHIRPS after reset)");
    check_register(ADDR_LOST_WORDS, 32'h0, " (LOST_WORDS after reset)");
    check_register(ADDR_OVERFLOWS, 32'h0, " (OVERFLOWS after reset)");
    check_register(ADDR_DROPPED, 32'h0, " (DROPPED after reset)");

    patterns[0] = 32'hFFFF_FFFF;
    patterns[1] = 32'hA5A5_5A5A;
    patterns[2] = 32'h5A5A_A5A5;
    patterns[3] = 32'h0000_0000;
    foreach (patterns[pattern]) begin
      for (logic [15:0] address = 16'h0004; address < 16'h0030; address += 4) begin
        register_write(address, patterns[pattern] ^ {16'h0, address});
        check_register(address, expected_setting(address), " after a write");
      end
    end

    // walking one through each tuning word
    for (int bit_index = 0; bit_index < 32; bit_index++)
      register_write(ADDR_TUNE0 + 4 * (bit_index % 4), 32'h1 << bit_index);
    check_settings(" after walking ones");

    // the two low address bits are ignored
    register_write(ADDR_CTRL | 16'h3, 32'h0000_0051);
    check_register(ADDR_CTRL | 16'h2, 32'h0000_0051);
    register_write(ADDR_SMOOTH | 16'h1, 32'hFFFF_FF45);
    check_register(ADDR_SMOOTH | 16'h3, 32'h0000_0045);

    // writes to read-only and unlisted addresses change nothing
    unlisted = '{16'h0014, 16'h0018, 16'h001C, 16'h0030, 16'h003C, 16'h0054, 16'h0080, 16'h0104,
                 16'h1004, 16'h4008, 16'h8044, 16'hFFFC};
    foreach (unlisted[index])
      register_write(unlisted[index], 32'hFFFF_FFFF);
    for (logic [15:0] address = 16'h0040; address <= 16'h0050; address += 4)
      register_write(address, 32'hFFFF_FFFF);
    register_write(ADDR_ID, 32'hFFFF_FFFF);
    foreach (unlisted[index])
      check_register(unlisted[index], 32'h0, " (unlisted)");
    check_settings(" after writes to other addresses");
    check_register(ADDR_STATUS, 32'h0, " (STATUS after a write)");
    check_register(ADDR_CHIRPS, 32'h0, " (CHIRPS after a write)");
    check_register(ADDR_LOST_WORDS, 32'h0, " (LOST_WORDS after a write)");
    check_register(ADDR_OVERFLOWS, 32'h0, " (OVERFLOWS after a write)");
    check_register(ADDR_DROPPED, 32'h0, " (DROPPED after a write)");

    // single transfers with idle cycles between them
    for (int index = 0; index < 4; index++) begin
      wait_reg_cycles(index + 1);
      register_write(ADDR_TUNE0 + 4 * index, 32'h1357_9BDF << index);
      wait_reg_cycles(index);
      check_register(ADDR_TUNE0 + 4 * index, 32'h1357_9BDF << index);
    end
  endtask

  // reads of a counter while chirps open: a copy at most 600 ns old
  task automatic check_counter_while_counting();
    logic [31:0] chirps;
    logic [31:0] status;
    int low;
    int high;
    realtime now;
    bit receiving;
    register_read(ADDR_CHIRPS, chirps);
    now = $realtime - REG_PERIOD;
    low = 0;
    high = 0;
    receiving = 1'b0;
    for (int index = 0; index < sent_count; index++) begin
      if (sent_kind[index] == UNOPENED || sent_epoch[index] != epoch)
        continue;
      if (sent_time[index] < now - 900.0)
        low++;
      if (sent_time[index] <= now)
        high++;
    end
    if (chirps < low || chirps > high)
      fail($sformatf("CHIRPS %0d while counting, expected %0d to %0d", chirps, low, high));
    register_read(ADDR_STATUS, status);
    now = $realtime - REG_PERIOD;
    for (int index = 0; index < sent_count; index++)
      if (sent_kind[index] != UNOPENED && sent_time[index] < now - 1000.0 && sent_last_time[index] > now)
        receiving = 1'b1;
    if (receiving && status[12] !== 1'b1)
      fail($sformatf("STATUS %h does not show a chirp in flight while one is received", status));
    if (status[31:13] !== '0)
      fail($sformatf("STATUS %h has unused bits set", status));
  endtask

  task automatic run_registers();
    realtime opening;
    check_register_map();

    // settings written while a chirp is processed, and put back 4 us before the next opening
    write_case_settings();
    check_settings(" after the case settings");
    #500.0;
    @(core_tick);
    play_chirps(0, case_chirps);
    check_deadline = 1'b1;
    check_stalls = 1'b1;
    while (sent_count < 1)
      @(core_tick);
    opening = sent_time[0];
    #1000.0;
    register_write(ADDR_CTRL, 32'h0000_0030);
    register_write(ADDR_DESIG, ~shadow[ADDR_DESIG >> 2]);
    register_write(ADDR_ALIGN, 32'h0000_0001);
    register_write(ADDR_SMOOTH, 32'h0000_0044);
    for (int lane = 0; lane < 4; lane++)
      register_write(ADDR_TUNE0 + 4 * lane, 32'h8000_0000 ^ shadow[(ADDR_TUNE0 >> 2) + lane]);
    repeat (6)
      check_counter_while_counting();
    write_case_settings();
    check_settings(" after putting the case settings back");
    if ($realtime > opening + 1024 * core_period - 4000.0)
      fail("settings put back too late for the next chirp");

    // counters read while they count
    while (sent_count < 3) begin
      check_counter_while_counting();
      wait_reg_cycles(17);
    end

    // register reset while chirp 2 is received: it keeps its settings, later chirps do not open
    #1000.0;
    reg_reset();
    check_register(ADDR_CTRL, 32'h0000_00F0, " in the first cycle after reg_rst_n", 1'b1);
    check_settings(" after reg_rst_n");
    #600.0;
    chirps_disabled = 1'b1;
    wait_playing_done();
    drain();
    check_counters(3, 0, 0, 0, last_absent_opened());

    // register resets across the settings transfer, each followed by a chirp
    sweep_register_reset();
    check_counters(3 + sweep_steps, 0, 0, 0, last_absent_opened());
  endtask

  function automatic int last_absent_opened();
    for (int index = sent_count - 1; index >= 0; index--)
      if (sent_kind[index] != UNOPENED)
        return ~chirp_mask[sent_case[index]] & 4'hF;
    return 0;
  endfunction

  // register resets at several offsets after a settings write
  int sweep_steps = 12;

  task automatic sweep_register_reset();
    for (int step = 0; step < sweep_steps; step++) begin
      register_write(ADDR_SMOOTH, 32'h0000_0011 * (step % 5));
      #(step * 17.0);
      reg_reset(1'b0);
      check_register(ADDR_SMOOTH, 32'h0000_0022, " in the first cycle after reg_rst_n", 1'b1);
      check_settings(" after reg_rst_n");

      // the case settings must reach the core side again
      write_case_settings();
      #1000.0;
      chirps_disabled = 1'b0;
      @(core_tick);
      play_chirps(step % case_chirps, step % case_chirps + 1);
      drain();
      chirps_disabled = 1'b1;
    end
  endtask

  task automatic wait_for_beat(int index, int beat);
    realtime start;
    start = $realtime;
    while (!(packet_open && packet_chirp == index && packet_beats >= beat)) begin
      @(out_tick);
      if ($realtime - start > 60000.0) begin
        fatal($sformatf("beat %0d of %s not seen within 60 us", beat, packet_name(index)));
        return;
      end
    end
  endtask

  task automatic check_counters_after_reset();
    logic [31:0] chirps;
    logic [31:0] lost_words;
    logic [31:0] overflows;
    logic [31:0] dropped;
    logic [31:0] status;
    read_counters(chirps, lost_words, overflows, dropped, status);
    if (chirps !== opened_in_epoch())
      fail($sformatf("CHIRPS %0d after the last core reset, expected %0d", chirps, opened_in_epoch()));
    if (overflows !== 0 || dropped > 1 || lost_words > 4096 * dropped)
      fail($sformatf("after a core reset only its first chirp may be dropped: LOST_WORDS %0d, OVERFLOWS %0d, DROPPED %0d",
                     lost_words, overflows, dropped));
    if (status[31:13] !== '0 || status[12] !== 1'b0 || (chirps > 0 && status[7:0] !== 8'(chirps - 1)))
      fail($sformatf("STATUS %h with %0d chirps opened", status, chirps));
  endtask

  // core resets at several points of a packet, each followed by a start word in the first cycle
  int reset_rounds = 8;
  // The profiles case starts its lanes up to 3 cycles apart and opens a 16-cycle window, so a lane
  // played 11 cycles late still joins every chirp.
  int late_cycles = 11;

  task automatic run_core_resets();
    int target;
    int beat;
    write_case_settings();
    #500.0;
    set_ready(READY_RANDOM_PAUSES);
    @(core_tick);
    play_chirps(0, 4);
    for (int round = 0; round < reset_rounds; round++) begin
      // the third chirp of the segment, somewhere in its packet, while the fourth comes in
      target = segment_base + 2;
      beat = 60 + (61 * round) % 440;
      wait_for_beat(target, beat);
      if (round == reset_rounds - 1) begin
        set_ready(READY_LOW);
        wait_out_cycles(40);
      end
      wait_core_cycles(round % 8);
      $display("%t core reset %0d at beat %0d of %s", $realtime, round, packet_beats, packet_name(target));
      core_reset(1'b1, 0, 4);
      if (round == reset_rounds - 1) begin
        wait_out_cycles(200);
        set_ready(READY_RANDOM_PAUSES);
      end
    end
    wait_playing_done();
    drain();
    check_counters_after_reset();

    // core resets across the settings transfer; the chirp after each must use the last write
    set_ready(READY_HIGH);
    for (int step = 0; step < sweep_steps; step++) begin
      register_write(ADDR_DESIG, ~shadow[ADDR_DESIG >> 2]);
      write_case_settings();
      wait_core_cycles(2 * step);
      core_reset();
      #2000.0;
      @(core_tick);
      play_chirps(step % case_chirps, step % case_chirps + 1);
      drain();
    end
    check_counters(1, 0, 0, 0, last_absent());

    // Core resets in mid-chirp with the lanes going on, and one lane in turn late by most of the window.
    // Each round starts from a reset, so the cut chirp and the chirp after the second reset both have
    // number 0, and the late lane ends each chirp last.
    for (int lane = 0; lane < 4; lane++) begin
      core_reset();
      #1000.0;
      lane_delay[lane] = late_cycles;
      @(core_tick);
      play_chirps(0, 2);
      while (sent_count == segment_base)
        @(core_tick);
      wait_core_cycles(300 + 128 * lane);
      $display("%t core reset in mid-chirp, lane %0d late by %0d cycles", $realtime, lane, late_cycles);
      core_reset();
      wait_playing_done();
      drain();
      lane_delay[lane] = 0;
    end
    check_counters_after_reset();
  endtask

  // stream resets during packets, with traffic going on
  task automatic run_out_resets();
    int target;
    int beat;
    int next_chirp;
    int dropped_low;
    logic [31:0] chirps;
    logic [31:0] lost_words;
    logic [31:0] overflows;
    logic [31:0] dropped;
    logic [31:0] status;
    write_case_settings();
    #500.0;
    set_ready(READY_RANDOM_PAUSES);
    next_chirp = 0;
    dropped_low = 0;
    for (int round = 0; round < reset_rounds; round++) begin
      @(core_tick);
      play_chirps(0, 3);
      target = segment_base + 1;
      beat = 101 + 53 * round;
      wait_for_beat(target, beat);
      #(2.5 * round);
      $display("%t out reset %0d at beat %0d of %s", $realtime, round, packet_beats, packet_name(target));
      set_ready(READY_HIGH);
      out_reset();
      dropped_low++;
      wait_out_cycles(4);
      set_ready(READY_RANDOM_PAUSES);
      wait_playing_done();
    end
    @(core_tick);
    play_chirps(0, 2);
    wait_playing_done();
    drain();
    read_counters(chirps, lost_words, overflows, dropped, status);
    if (chirps !== opened_in_epoch())
      fail($sformatf("CHIRPS %0d, expected %0d", chirps, opened_in_epoch()));
    if (dropped < dropped_low || dropped > missing_chirps + dropped_low)
      fail($sformatf("DROPPED %0d, expected %0d to %0d", dropped, dropped_low, missing_chirps + dropped_low));
    if (lost_words < 4096 * missing_chirps || lost_words > 4096 * (missing_chirps + dropped_low))
      fail($sformatf("LOST_WORDS %0d, expected %0d to %0d", lost_words, 4096 * missing_chirps,
                     4096 * (missing_chirps + dropped_low)));
    if (overflows !== 0)
      fail($sformatf("OVERFLOWS %0d after stream resets", overflows));

    // both stream resets together, in mid-traffic
    @(core_tick);
    play_chirps(0, 3);
    while (!(packet_open && packet_beats >= 300))
      @(out_tick);
    fork
      out_reset();
      core_reset(1'b1, 0, 2);
    join
    wait_playing_done();
    drain();
    check_counters_after_reset();

    // and all three
    @(core_tick);
    play_chirps(0, 3);
    while (!(packet_open && packet_beats >= 200))
      @(out_tick);
    chirps_disabled = 1'b1;
    fork
      out_reset();
      core_reset();
      reg_reset();
    join
    check_register(ADDR_CTRL, 32'h0000_00F0, " after all three resets", 1'b1);
    wait_playing_done();
    drain();
    write_case_settings();
    #1000.0;
    chirps_disabled = 1'b0;
    @(core_tick);
    play_chirps(0, 2);
    drain();
    check_counters(opened_in_epoch(), 0, 0, 0, last_absent());
  endtask

  // test mode is entered under all three resets with scan_en high and scan_clk held low
  task automatic enter_shift();
    scan_running = 1'b0;
    #(SCAN_PERIOD);
    core_rst_n = 1'b0;
    out_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reset_shadow();
    scan_en = 1'b1;
    #20.0;
    test_mode = 1'b1;
    #100.0;
    core_rst_n = 1'b1;
    out_rst_n = 1'b1;
    reg_rst_n = 1'b1;

    // the controllers need a few edges of their own clocks to reach shift, then only scan_clk runs
    #200.0;
    core_running = 1'b0;
    out_running = 1'b0;
    reg_running = 1'b0;
    #(2.0 * REG_PERIOD);
  endtask

  // shift mode entered and left as the tester does, normal operation after a reset, then a chirp in capture mode
  task automatic run_shift();
    write_case_settings();
    check_settings(" after the case settings");
    #500.0;
    check_stalls = 1'b1;
    check_deadline = 1'b1;
    @(core_tick);
    play_chirps(0, 2);
    drain();
    check_counters(sent_count, 0, 0, 0, last_absent());

    enter_shift();
    scan_running = 1'b1;

    // Nothing is judged while the chains shift. In the netlist every flop takes its scan input, so
    // the outputs carry chain contents, and the testbench's own processes stay on the stopped clocks.
    repeat (500) @(posedge scan_clk);

    // capture mode
    @(negedge scan_clk);
    scan_running = 1'b0;
    #10.0;
    scan_en = 1'b0;
    #200.0;

    // With the functional clocks stopped, only the register file runs, on scan_clk. Test mode bypasses
    // the reset synchronizers, so the resets act at once. They are asserted before scan_clk restarts,
    // because the register port may still hold chain contents.
    core_rst_n = 1'b0;
    out_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reset_shadow();
    #(SCAN_PERIOD);
    shift_mode = 1'b1;
    scan_running = 1'b1;
    wait_reg_cycles(REG_RESET_CYCLES);
    reg_rst_n = 1'b1;
    check_register(ADDR_ID, id_value(), " (ID in capture mode)");
    check_settings(" after reg_rst_n in capture mode");
    write_case_settings();
    check_settings(" after the case settings in capture mode");

    // back to func mode
    @(negedge scan_clk);
    scan_running = 1'b0;
    shift_mode = 1'b0;
    #200.0;
    test_mode = 1'b0;
    #(SCAN_PERIOD);

    // The resets are asserted before the clocks restart, because until then the outputs may still
    // hold chain contents. Each is released after its minimum length on its own running clock.
    core_rst_n = 1'b0;
    out_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reset_shadow();
    core_reset_time = $realtime;
    start_epoch();
    #(SCAN_PERIOD);
    core_running = 1'b1;
    out_running = 1'b1;
    reg_running = 1'b1;
    scan_running = 1'b1;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(core_tick);
        core_rst_n = 1'b1;
      end
      begin
        repeat (OUT_RESET_CYCLES) @(out_tick);
        out_rst_n = 1'b1;
      end
      begin
        repeat (REG_RESET_CYCLES) @(reg_tick);
        reg_rst_n = 1'b1;
      end
    join

    // reset values, with the status copy settled
    check_register(ADDR_ID, id_value(), " (ID after test mode)");
    check_settings(" after test mode");
    #700.0;
    for (logic [15:0] address = ADDR_STATUS; address <= ADDR_DROPPED; address += 4)
      check_register(address, 32'h0, " after test mode");

    // the case again
    write_case_settings();
    check_settings(" after the case settings");
    #500.0;
    @(core_tick);
    play_chirps(0, 2);
    drain();
    check_counters(opened_in_epoch(), 0, 0, 0, last_absent());

    run_capture_steps(2);
  endtask

  // One shift and capture with scan_clk held low, so that no flop takes an edge while scan_en is high.
  // scan_en stays high until both controllers have reached shift, and falls at least 1 ns away from
  // the rising edges of both clocks, so that each controller sees the fall at a known edge.
  task automatic capture_cycle();
    @(posedge core_clk);
    #1 scan_en = 1'b1;
    repeat (8) @(posedge core_clk);
    #1;
    while ($realtime - out_rise_time < 1.0 || $realtime - out_rise_time > OUT_PERIOD - 1.0) begin
      @(posedge core_clk);
      #1;
    end
    scan_en = 1'b0;
    core_edges = 0;
    out_edges = 0;
    wait (core_edges > CAPTURE_EDGE && out_edges > CAPTURE_EDGE);
  endtask

  // Capture mode entered straight from func mode while the block is idle, so that every gate stays
  // closed but for the capture pulses. The testbench steps with the pulses and plays a whole chirp,
  // one word at each edge, which must give its exact packet.
  bit stepping = 1'b0;

  task automatic run_capture_steps(int chirp);
    scan_running = 1'b0;
    #(SCAN_PERIOD);
    test_mode = 1'b1;
    #200.0;
    check_stalls = 1'b0;
    check_deadline = 1'b0;
    core_edges = CAPTURE_EDGE + 1;
    out_edges = CAPTURE_EDGE + 1;
    capture_steps = 1'b1;
    stepping = 1'b1;
    fork
      while (stepping)
        capture_cycle();
    join_none
    @(core_tick);
    play_chirps(chirp, chirp + 1);
    drain(400.0);
    stepping = 1'b0;
  endtask

  // Every domain on scan_clk through the clock controllers and the register clock mux, with scan_en
  // high. Only the RTL can run this, because a netlist shifts its chains while scan_en is high.
  task automatic run_scan_clock();
    write_case_settings();
    check_settings(" after the case settings");

    enter_shift();
    shift_mode = 1'b1;
    core_period = SCAN_PERIOD;
    scan_running = 1'b1;

    // register port on scan_clk: reset values, then the case settings once more
    check_register(ADDR_ID, id_value(), " (ID in shift)");
    check_settings(" after reg_rst_n in shift");
    write_case_settings();
    check_settings(" after the case settings in shift");

    wait_core_cycles(40);
    check_stalls = 1'b1;
    check_deadline = 1'b1;
    play_chirps(0, 2);
    drain();

    // the status copy is refreshed in register cycles, which are slower here
    #3000.0;
    check_counters(sent_count, 0, 0, 0, last_absent());
  endtask

  function automatic bit known_test(string test);
    return test inside {"workload", "profiles", "separate", "modulation", "pm200k", "pm500k", "lane3", "settings",
                        "tready_ok", "tready_over", "registers", "resets", "out_resets", "shift", "scan_clock"};
  endfunction

  function automatic string case_of(string test);
    case (test)
      "tready_ok", "tready_over", "shift", "scan_clock": return "workload";
      "registers", "resets", "out_resets": return "profiles";
      "modulation": return "pm200k";
      default: return test;
    endcase
  endfunction

  // a run of several cases plays them one after the other, with no reset between them
  task automatic run_next_case(string name);
    if (finished)
      return;
    load_case(name);
    if (!finished)
      run_case();
  endtask

  // watchdog
  real watchdog_us = 2000.0;

  initial begin
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("rounds=%d", reset_rounds));
    void'($value$plusargs("sweep=%d", sweep_steps));
    trace = $test$plusargs("trace");
    void'($value$plusargs("messages=%d", max_messages));
    random_state = 32'h9E37_79B9 ^ seed;
    if (random_state == 0)
      random_state = 1;
    for (int index = 0; index < MAX_EPOCHS; index++) begin
      epoch_free[index] = -1;
      epoch_skip[index] = 0;
    end
    for (int lane = 0; lane < 4; lane++) begin
      smp_valid[lane] = 1'b0;
      smp_start[lane] = 1'b0;
      smp_txid[lane] = 2'b0;
      smp_data[lane] = 32'h0;
    end
    reset_shadow();
    drive_register_idle();
    $display("test %s, seed %0d, core_clk period %0.3f ns", test_name, seed, core_period);

    run_clocks();
    fork
      begin
        #(watchdog_us * 1000.0);
        fatal($sformatf("watchdog: run still going after %0.0f us", watchdog_us));
      end
    join_none

    reset_all();
    #200.0;
    if (!known_test(test_name))
      fatal({"unknown test ", test_name});
    else
      load_case(case_of(test_name));
    if (!finished) begin
      reset_shadow();
      check_register(ADDR_ID, id_value(), " (ID)");
      -> tests_start;
    end
  end

  // one block per run keeps each simulation process small
  initial begin
    @(tests_start);
    if (test_name == "workload") begin
      run_case(1'b1);
      finish_run();
    end
  end

  initial begin
    @(tests_start);
    if (test_name == "profiles") begin
      run_case();
      finish_run();
    end
  end

  initial begin
    @(tests_start);
    if (test_name == "separate") begin
      run_case();
      finish_run();
    end
  end

  initial begin
    @(tests_start);
    if (test_name == "modulation") begin
      run_case();
      run_next_case("pm500k");
      finish_run();
    end
  end

  initial begin
    @(tests_start);
    if (test_name == "pm200k" || test_name == "pm500k") begin
      run_case();
      finish_run();
    end
  end

  initial begin
    @(tests_start);
    if (test_name == "lane3") begin
      run_case();
      finish_run();
    end
  end

  initial begin
    @(tests_start);
    if (test_name == "settings") begin
      run_case();
      run_next_case("channels");
      finish_run();
    end
  end

  initial begin
    @(tests_start);
    if (test_name == "tready_ok") begin
      run_tready(1'b0);
      finish_run();
    end
  end

  initial begin
    @(tests_start);
    if (test_name == "tready_over") begin
      run_tready(1'b1);
      finish_run();
    end
  end

  initial begin
    @(tests_start);
    if (test_name == "registers") begin
      run_registers();
      finish_run();
    end
  end

  initial begin
    @(tests_start);
    if (test_name == "resets") begin
      run_core_resets();
      finish_run();
    end
  end

  initial begin
    @(tests_start);
    if (test_name == "out_resets") begin
      run_out_resets();
      finish_run();
    end
  end

  initial begin
    @(tests_start);
    if (test_name == "shift") begin
      run_shift();
      finish_run();
    end
  end

  initial begin
    @(tests_start);
    if (test_name == "scan_clock") begin
      run_scan_clock();
      finish_run();
    end
  end

endmodule
