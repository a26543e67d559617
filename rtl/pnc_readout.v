module pnc_readout (
  input             clk,
  input             rst_n,
  input             rd_start,
  input             rd_parity,
  input      [10:0] rd_base,
  input      [3:0]  rd_members,
  input      [1:0]  rd_txid,
  input      [7:0]  rd_chirp,
  output            rd_busy,
  input      [7:0]  wr_chirp,
  input      [10:0] wr_word_max,
  input             wr_open,
  output reg        lost_pulse,
  output reg [13:0] lost_words,
  output reg [1:0]  overflow_count,
  output reg        dropped_pulse,
  input      [8:0]  est_wr_count,
  input             est_wr_parity,
  output reg        as_rd_en,
  output reg [8:0]  as_rd_addr,
  input      [3:0]  wr_ready,
  input      [3:0]  wr_accepting,
  output            step,
  output     [10:0] step_addr,
  output     [3:0]  step_members,
  output reg        angle_load,
  output            pack_en,
  output     [1:0]  pack_slot,
  output            pack_write,
  output            pack_close,
  output            pack_first,
  output            pack_last,
  output     [7:0]  pack_chirp,
  output     [1:0]  pack_txid,
  output     [3:0]  pack_members
);

  localparam [10:0] RING_LAST = 11'd1535;
  localparam [10:0] OVERFLOW_GAP = 11'd504;
  localparam [11:0] SECOND_REACH = 12'd520;
  localparam [10:0] LAST_WORD_REACH = 11'd503;
  localparam        TAG_STAGES = 6;

  // active chirp
  reg        active;
  reg        closing;
  reg        fetched;
  reg [10:0] word;
  reg [10:0] addr_next;
  reg        act_parity;
  reg [3:0]  act_members;
  reg [1:0]  act_txid;
  reg [7:0]  act_chirp;
  reg        overflow_seen;

  // chirp waiting to start
  reg        pending;
  reg        pend_parity;
  reg [10:0] pend_base;
  reg [3:0]  pend_members;
  reg [1:0]  pend_txid;
  reg [7:0]  pend_chirp;

  // chirps opened while the output was not accepting
  reg        block_valid;
  reg [7:0]  block_chirp;

  reg        angle_wait;
  reg        write_pending;

  reg [TAG_STAGES-1:0] tag_valid;
  reg [1:0]  tag_slot [0:TAG_STAGES-1];
  reg        tag_write [0:TAG_STAGES-1];
  reg        tag_close [0:TAG_STAGES-1];
  reg        tag_first [0:TAG_STAGES-1];
  reg        tag_last [0:TAG_STAGES-1];
  reg [7:0]  tag_chirp [0:TAG_STAGES-1];
  reg [1:0]  tag_txid [0:TAG_STAGES-1];
  reg [3:0]  tag_members [0:TAG_STAGES-1];

  wire       accepting = &wr_accepting;
  wire       room = &wr_ready;
  wire [7:0] sample = word[9:2];
  wire [7:0] sample_next = sample + 8'd1;

  // interlock on the estimator's write count
  wire est_other = est_wr_parity != act_parity;
  wire angle_ready = est_other || (est_wr_count > {1'b0, sample});
  wire angle_next_ready = est_other || (est_wr_count > {1'b0, sample_next});
  wire pend_angle_ready = (est_wr_parity != pend_parity) || (est_wr_count != 9'd0);

  // Word r of chirp n is overwritten by word r + 512 of chirp n + 1 or by
  // word r - 512 of chirp n + 2, so both chirps are compared with the same
  // gap of 8 words. The opening of chirp n + 2 alone is not a loss, because
  // readout in a run of chirps is still at about word 888 at that point.
  wire [7:0]  ahead = wr_chirp - act_chirp;
  wire [11:0] word_limit = {1'b0, word} + {1'b0, OVERFLOW_GAP};
  wire [11:0] writer_reach = {1'b0, wr_word_max} + SECOND_REACH;
  wire        ahead_far = (ahead[7:2] != 6'd0) || (ahead == 8'd3);
  wire        overflow_now = active && wr_open
                          && (((ahead == 8'd1) && ({1'b0, wr_word_max} >= word_limit))
                           || ((ahead == 8'd2) && (writer_reach >= {1'b0, word}))
                           || ahead_far);

  // issue decisions, one for all lanes
  wire running = active && !closing && !overflow_seen && accepting;
  wire word_go = running && fetched && room && !word[10];
  wire close_go = active && closing && accepting && room;
  wire last_word = word_go && (word[9:0] == 10'd1023);
  wire chirp_end = last_word || close_go;
  wire sample_end = word_go && (word[1:0] == 2'd3);
  wire fetch_same = sample_end && (sample != 8'd255) && angle_next_ready;
  wire fetch_wait = running && !fetched && !word[10] && angle_ready;
  wire overflow_decide = active && !closing && overflow_seen && accepting;
  wire drop_now = active && !accepting;

  // start of the waiting chirp
  wire [7:0] pend_ahead = wr_chirp - pend_chirp;
  wire [7:0] pend_age = block_chirp - pend_chirp;
  wire       pend_blocked = block_valid && !pend_age[7];
  wire       activation = pending && (!active || chirp_end);
  wire       activate_drop = activation && (!accepting || pend_blocked);
  wire       pend_far = (pend_ahead[7:2] != 6'd0) || (pend_ahead == 8'd3);
  wire       pend_gone = pend_far || ((pend_ahead == 8'd2) && (wr_word_max >= LAST_WORD_REACH));
  wire       activate_lost = activation && !activate_drop && wr_open && pend_gone;
  wire       activate_ok = activation && !activate_drop && !activate_lost;
  wire       fetch_first = activate_ok && pend_angle_ready;

  // lost words
  wire [10:0] words_left = 11'd1024 - {word[10:2], 2'b00};
  wire [10:0] lost_lane = (activate_drop || activate_lost) ? 11'd1024 : words_left;
  wire [3:0]  lost_members = (activate_drop || activate_lost) ? pend_members : act_members;
  wire [2:0]  lost_count = {2'd0, lost_members[0]} + {2'd0, lost_members[1]}
                         + {2'd0, lost_members[2]} + {2'd0, lost_members[3]};
  wire [12:0] lost_total = (lost_count[2] ? {lost_lane, 2'b00} : 13'd0)
                         + (lost_count[1] ? {1'b0, lost_lane, 1'b0} : 13'd0)
                         + (lost_count[0] ? {2'b00, lost_lane} : 13'd0);

  // a waiting chirp that the next rd_start replaces loses every word
  wire        pend_replace = rd_start && pending && !activation;
  wire [2:0]  replace_count = {2'd0, pend_members[0]} + {2'd0, pend_members[1]}
                            + {2'd0, pend_members[2]} + {2'd0, pend_members[3]};
  wire [12:0] replace_total = {replace_count, 10'd0};
  wire        lost_event = overflow_decide || (drop_now && !closing) || activate_drop || activate_lost;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      closing <= 1'b0;
      fetched <= 1'b0;
      word <= 11'd0;
      addr_next <= 11'd0;
      act_parity <= 1'b0;
      act_members <= 4'd0;
      act_txid <= 2'd0;
      act_chirp <= 8'd0;
      overflow_seen <= 1'b0;
    end else begin
      overflow_seen <= overflow_now && !chirp_end && !activation;

      if (drop_now)
        active <= 1'b0;
      else if (activation)
        active <= activate_ok;
      else if (chirp_end)
        active <= 1'b0;

      if (activate_ok) begin
        closing <= 1'b0;
        fetched <= fetch_first;
        word <= 11'd0;
        addr_next <= pend_base;
        act_parity <= pend_parity;
        act_members <= pend_members;
        act_txid <= pend_txid;
        act_chirp <= pend_chirp;
      end else if (drop_now || chirp_end) begin
        closing <= 1'b0;
        fetched <= 1'b0;
      end else begin
        if (overflow_decide)
          closing <= 1'b1;
        if (sample_end)
          fetched <= fetch_same;
        else if (fetch_wait)
          fetched <= 1'b1;
        if (word_go) begin
          word <= word + 11'd1;
          addr_next <= (addr_next == RING_LAST) ? 11'd0 : addr_next + 11'd1;
        end
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pend_parity <= 1'b0;
      pend_base <= 11'd0;
      pend_members <= 4'd0;
      pend_txid <= 2'd0;
      pend_chirp <= 8'd0;
      block_valid <= 1'b0;
      block_chirp <= 8'd0;
    end else begin
      if (rd_start) begin
        pending <= 1'b1;
        pend_parity <= rd_parity;
        pend_base <= rd_base;
        pend_members <= rd_members;
        pend_txid <= rd_txid;
        pend_chirp <= rd_chirp;
      end else if (activation) begin
        pending <= 1'b0;
      end

      if (!accepting) begin
        block_valid <= wr_open;
        block_chirp <= wr_chirp;
      end else if (activate_ok) begin
        block_valid <= 1'b0;
      end
    end
  end

  // angle fetch
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      as_rd_en <= 1'b0;
      as_rd_addr <= 9'd0;
      angle_wait <= 1'b0;
      angle_load <= 1'b0;
    end else begin
      as_rd_en <= fetch_first || fetch_same || fetch_wait;
      if (fetch_first)
        as_rd_addr <= {pend_parity, 8'd0};
      else if (fetch_same)
        as_rd_addr <= {act_parity, sample_next};
      else if (fetch_wait)
        as_rd_addr <= {act_parity, sample};
      angle_wait <= as_rd_en;
      angle_load <= angle_wait;
    end
  end

  // status pulses
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_pulse <= 1'b0;
      lost_words <= 14'd0;
      overflow_count <= 2'd0;
      dropped_pulse <= 1'b0;
    end else begin
      lost_pulse <= lost_event || pend_replace;
      lost_words <= (lost_event ? {1'b0, lost_total} : 14'd0) + (pend_replace ? {1'b0, replace_total} : 14'd0);
      overflow_count <= {1'b0, overflow_decide || activate_lost} + {1'b0, pend_replace};
      dropped_pulse <= drop_now || activate_drop;
    end
  end

  // entry marks along the rotator pipeline
  integer i;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= {TAG_STAGES{1'b0}};
      write_pending <= 1'b0;
    end else begin
      tag_valid <= {tag_valid[TAG_STAGES-2:0], word_go || close_go} & {TAG_STAGES{accepting}};
      write_pending <= pack_en && pack_write;
    end
  end

  always @(posedge clk) begin
    tag_slot[0] <= word[1:0];
    tag_write[0] <= close_go || (word[1:0] == 2'd3);
    tag_close[0] <= close_go;
    tag_first[0] <= close_go ? (word[10:2] == 9'd0) : (sample == 8'd0);
    tag_last[0] <= close_go || (sample == 8'd255);
    tag_chirp[0] <= act_chirp;
    tag_txid[0] <= act_txid;
    tag_members[0] <= act_members;
    for (i = 1; i < TAG_STAGES; i = i + 1) begin
      tag_slot[i] <= tag_slot[i - 1];
      tag_write[i] <= tag_write[i - 1];
      tag_close[i] <= tag_close[i - 1];
      tag_first[i] <= tag_first[i - 1];
      tag_last[i] <= tag_last[i - 1];
      tag_chirp[i] <= tag_chirp[i - 1];
      tag_txid[i] <= tag_txid[i - 1];
      tag_members[i] <= tag_members[i - 1];
    end
  end

  assign rd_busy = pending || active || (|tag_valid) || write_pending;

  assign step = word_go;
  assign step_addr = addr_next;
  assign step_members = act_members;

  assign pack_en = tag_valid[TAG_STAGES-1];
  assign pack_slot = tag_slot[TAG_STAGES-1];
  assign pack_write = tag_write[TAG_STAGES-1];
  assign pack_close = tag_close[TAG_STAGES-1];
  assign pack_first = tag_first[TAG_STAGES-1];
  assign pack_last = tag_last[TAG_STAGES-1];
  assign pack_chirp = tag_chirp[TAG_STAGES-1];
  assign pack_txid = tag_txid[TAG_STAGES-1];
  assign pack_members = tag_members[TAG_STAGES-1];

endmodule
