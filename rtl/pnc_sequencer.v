module pnc_sequencer (
  input              clk,
  input              rst_n,

  input              set_enable,
  input      [3:0]   set_lane_mask,
  input      [7:0]   set_desig,
  input      [7:0]   set_window,
  input      [2:0]   set_wc,
  input      [2:0]   set_wp,
  input      [31:0]  set_tune0,
  input      [31:0]  set_tune1,
  input      [31:0]  set_tune2,
  input      [31:0]  set_tune3,

  input      [3:0]   start_word,
  input      [7:0]   start_txid,
  input      [3:0]   incomplete,
  input      [39:0]  word_index,
  output reg [3:0]   accept,
  output reg [3:0]   drop,
  output reg [1:0]   accept_bank,
  output reg         accept_parity,
  output reg [7:0]   accept_desig,
  output reg [127:0] accept_tune,

  input      [3:0]   ext_done,
  input      [3:0]   ext_done_parity,
  input      [3:0]   ext_busy,

  output reg         est_start,
  output reg         est_parity,
  output reg [3:0]   est_members,
  output reg [2:0]   est_wc,
  output reg [2:0]   est_wp,
  input              est_busy,

  output reg         rd_start,
  output reg         rd_parity,
  output reg [10:0]  rd_base,
  output reg [3:0]   rd_members,
  output reg [1:0]   rd_txid,
  output reg [7:0]   rd_chirp,
  input              rd_busy,
  output reg [7:0]   wr_chirp,
  output reg [10:0]  wr_word_max,
  output reg         wr_open,
  input              lost_pulse,
  input      [13:0]  lost_words,
  input      [1:0]   overflow_count,
  input              dropped_pulse,
  input      [3:0]   wr_accepting,

  output     [6:0]   idle_en,

  output reg [7:0]   st_chirp,
  output reg [3:0]   st_absent,
  output reg         st_busy,
  output reg [31:0]  cnt_chirps,
  output reg [31:0]  cnt_lost,
  output reg [31:0]  cnt_overflows,
  output reg [31:0]  cnt_dropped
);

  localparam [1:0] FREE = 2'd0;
  localparam [1:0] WRITING = 2'd1;
  localparam [1:0] CLOSED = 2'd2;
  localparam [1:0] READY = 2'd3;

  localparam [10:0] TIMEOUT_LAST = 11'd1199;

  integer k;
  integer p;

  // chirp numbering
  reg [7:0] next_chirp;
  reg [1:0] next_bank;
  reg       opened_any;

  wire next_par = next_chirp[0];
  wire last_par = !next_chirp[0];

  // chirp descriptors, one per parity
  reg [1:0]  entry_state [0:1];
  reg [7:0]  entry_chirp [0:1];
  reg [1:0]  entry_txid [0:1];
  reg [1:0]  entry_bank [0:1];
  reg [2:0]  entry_wc [0:1];
  reg [2:0]  entry_wp [0:1];
  reg [3:0]  entry_members [0:1];
  reg [3:0]  entry_joined [0:1];
  reg [3:0]  entry_pending [0:1];
  reg [3:0]  entry_done [0:1];
  reg [10:0] entry_age [0:1];

  // lanes
  reg [3:0] lane_valid;
  reg [3:0] lane_par;
  reg [3:0] owed0;
  reg [3:0] owed1;

  // alignment window and the settings latched at the opening
  reg       in_window;
  reg [7:0] window_left;
  reg [3:0] lat_mask;

  // estimator and readout hand-over
  reg [1:0] est_arm;
  reg [1:0] est_guard;
  reg       est_sel;
  reg [1:0] rd_arm;
  reg [1:0] rd_guard;
  reg       rd_sel;

  // opening and membership
  wire       latest_writing = opened_any && (entry_state[last_par] == WRITING);
  wire [3:0] latest_members = latest_writing ? entry_members[last_par] : 4'd0;
  wire [3:0] latest_joined = latest_writing ? entry_joined[last_par] : 4'd0;
  wire [3:0] owed_latest = last_par ? owed1 : owed0;
  wire [3:0] owed_next = next_par ? owed1 : owed0;

  wire [3:0] owes = lane_valid & (incomplete | accept);
  wire [3:0] restart = start_word & owes;

  wire [3:0] window_join = {4{in_window}} & start_word & lat_mask & ~latest_joined & ~owed_latest;
  wire [3:0] may_open = {4{!in_window && set_enable}} & start_word & set_lane_mask & ~owed_next;
  wire [3:0] opener = may_open & (latest_writing ? latest_members : 4'hf);
  wire       open_now = |opener;
  wire [3:0] open_join = {4{open_now}} & may_open;
  wire [3:0] join_now = window_join | open_join;
  wire       join_par = open_now ? next_par : last_par;

  reg [1:0] open_txid;

  always @* begin
    open_txid = start_txid[7:6];
    if (opener[2])
      open_txid = start_txid[5:4];
    if (opener[1])
      open_txid = start_txid[3:2];
    if (opener[0])
      open_txid = start_txid[1:0];
  end

  // The opening of chirp n drops chirp n-2 if it has not reached the
  // readout, because chirp n overwrites the half of the ring it holds.
  wire       abandon = open_now && (entry_state[next_par] != FREE);
  wire [3:0] abandon_members = entry_members[next_par];

  // lanes leaving their chirp
  wire [1:0] timeout;

  assign timeout[0] = (entry_state[0] == WRITING) && (entry_age[0] == TIMEOUT_LAST);
  assign timeout[1] = (entry_state[1] == WRITING) && (entry_age[1] == TIMEOUT_LAST);

  reg [3:0] drop_now;
  reg [3:0] leave_drop [0:1];
  reg [3:0] leave_all [0:1];
  reg [3:0] done_hit [0:1];

  always @* begin
    for (k = 0; k < 4; k = k + 1) begin
      drop_now[k] = owes[k] && (timeout[lane_par[k]] || (abandon && (lane_par[k] == next_par)));
    end
    for (p = 0; p < 2; p = p + 1) begin
      for (k = 0; k < 4; k = k + 1) begin
        leave_drop[p][k] = lane_valid[k] && (lane_par[k] == p[0]) && (restart[k] || drop_now[k]);
        leave_all[p][k] = lane_valid[k] && (lane_par[k] == p[0]) && (!owes[k] || restart[k] || drop_now[k]);
        done_hit[p][k] = ext_done[k] && (ext_done_parity[k] == p[0]);
      end
    end
  end

  // closing
  wire [1:0] close_now;
  wire [3:0] close_members0 = entry_members[0] & ~leave_drop[0];
  wire [3:0] close_members1 = entry_members[1] & ~leave_drop[1];

  assign close_now[0] = (entry_state[0] == WRITING) && !(open_now && !next_par)
                     && (timeout[0] || ((entry_pending[0] == 4'd0) && !(in_window && !last_par)));
  assign close_now[1] = (entry_state[1] == WRITING) && !(open_now && next_par)
                     && (timeout[1] || ((entry_pending[1] == 4'd0) && !(in_window && last_par)));

  // estimation in chirp order
  wire older_par = !last_par;
  wire older_waits = (entry_state[older_par] == WRITING) || (entry_state[older_par] == CLOSED);
  wire est_par = older_waits ? older_par : last_par;
  wire est_ready = (entry_state[est_par] == CLOSED)
                && ((entry_done[est_par] & entry_members[est_par]) == entry_members[est_par]);
  wire est_go = est_ready && !est_busy && (est_arm == 2'd0) && (est_guard == 2'd0)
             && !(abandon && (next_par == est_par));
  wire est_cancel = abandon && (next_par == est_sel);
  wire est_fire = (est_arm == 2'd1) && !est_cancel;

  // readout in chirp order, once the estimator has taken its start
  wire rd_par = (entry_state[older_par] == READY) ? older_par : last_par;
  wire rd_ready = (entry_state[rd_par] == READY) && !((est_guard != 2'd0) && (est_sel == rd_par));
  wire rd_go = rd_ready && (rd_arm == 2'd0) && (rd_guard == 2'd0)
            && !(abandon && (next_par == rd_par));
  wire rd_cancel = abandon && (next_par == rd_sel);
  wire rd_fire = (rd_arm == 2'd1) && !rd_cancel;

  // chirp state
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_chirp <= 8'd0;
      next_bank <= 2'd0;
      opened_any <= 1'b0;
      in_window <= 1'b0;
      window_left <= 8'd0;
      lat_mask <= 4'd0;
      lane_valid <= 4'd0;
      lane_par <= 4'd0;
      owed0 <= 4'd0;
      owed1 <= 4'd0;
      accept <= 4'd0;
      drop <= 4'd0;
      accept_bank <= 2'd0;
      accept_parity <= 1'b0;
      accept_desig <= 8'd0;
      accept_tune <= 128'd0;
      st_chirp <= 8'd0;
      st_absent <= 4'd0;
      for (p = 0; p < 2; p = p + 1) begin
        entry_state[p] <= FREE;
        entry_chirp[p] <= 8'd0;
        entry_txid[p] <= 2'd0;
        entry_bank[p] <= 2'd0;
        entry_wc[p] <= 3'd0;
        entry_wp[p] <= 3'd0;
        entry_members[p] <= 4'd0;
        entry_joined[p] <= 4'd0;
        entry_pending[p] <= 4'd0;
        entry_done[p] <= 4'd0;
        entry_age[p] <= 11'd0;
      end
    end else begin
      accept <= join_now;
      drop <= drop_now;

      // opening
      if (open_now) begin
        next_chirp <= next_chirp + 8'd1;
        next_bank <= (next_bank == 2'd0) ? 2'd2 : next_bank - 2'd1;
        opened_any <= 1'b1;
        in_window <= (set_window != 8'd0);
        window_left <= set_window;
        lat_mask <= set_lane_mask;
        accept_bank <= next_bank;
        accept_parity <= next_par;
        accept_desig <= set_desig;
        accept_tune <= {set_tune3, set_tune2, set_tune1, set_tune0};
        st_chirp <= next_chirp;
      end else if (in_window) begin
        in_window <= (window_left != 8'd1);
        window_left <= window_left - 8'd1;
      end

      // lanes
      for (k = 0; k < 4; k = k + 1) begin
        if (join_now[k]) begin
          lane_valid[k] <= 1'b1;
          lane_par[k] <= join_par;
        end else if (lane_valid[k] && (!owes[k] || restart[k] || drop_now[k])) begin
          lane_valid[k] <= 1'b0;
        end

        if (join_now[k] && !join_par)
          owed0[k] <= 1'b1;
        else if (done_hit[0][k] || leave_drop[0][k])
          owed0[k] <= 1'b0;

        if (join_now[k] && join_par)
          owed1[k] <= 1'b1;
        else if (done_hit[1][k] || leave_drop[1][k])
          owed1[k] <= 1'b0;
      end

      // descriptors
      for (p = 0; p < 2; p = p + 1) begin
        if (open_now && (next_par == p[0])) begin
          entry_state[p] <= WRITING;
          entry_chirp[p] <= next_chirp;
          entry_txid[p] <= open_txid;
          entry_bank[p] <= next_bank;
          entry_wc[p] <= set_wc;
          entry_wp[p] <= set_wp;
          entry_members[p] <= open_join;
          entry_joined[p] <= open_join;
          entry_pending[p] <= open_join;
          entry_done[p] <= 4'd0;
          entry_age[p] <= 11'd0;
        end else begin
          if (entry_state[p] == WRITING)
            entry_age[p] <= entry_age[p] + 11'd1;

          if ((join_par == p[0]) && !open_now) begin
            entry_members[p] <= (entry_members[p] & ~leave_drop[p]) | window_join;
            entry_joined[p] <= entry_joined[p] | window_join;
            entry_pending[p] <= (entry_pending[p] & ~leave_all[p]) | window_join;
            entry_done[p] <= (entry_done[p] & ~window_join) | done_hit[p];
          end else begin
            entry_members[p] <= entry_members[p] & ~leave_drop[p];
            entry_pending[p] <= entry_pending[p] & ~leave_all[p];
            entry_done[p] <= entry_done[p] | done_hit[p];
          end

          if (close_now[p])
            entry_state[p] <= ((p[0] ? close_members1 : close_members0) != 4'd0) ? CLOSED : FREE;
          else if (est_fire && (est_sel == p[0]))
            entry_state[p] <= READY;
          else if (rd_fire && (rd_sel == p[0]))
            entry_state[p] <= FREE;
        end
      end

      if (close_now[last_par])
        st_absent <= last_par ? ~close_members1 : ~close_members0;
      else if (close_now[older_par])
        st_absent <= older_par ? ~close_members1 : ~close_members0;
    end
  end

  // estimator start, three cycles after its branch is requested
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_arm <= 2'd0;
      est_guard <= 2'd0;
      est_sel <= 1'b0;
      est_start <= 1'b0;
      est_parity <= 1'b0;
      est_members <= 4'd0;
      est_wc <= 3'd0;
      est_wp <= 3'd0;
    end else begin
      est_start <= est_fire;

      if (est_go)
        est_arm <= 2'd3;
      else if (est_cancel)
        est_arm <= 2'd0;
      else if (est_arm != 2'd0)
        est_arm <= est_arm - 2'd1;

      if (est_fire)
        est_guard <= 2'd3;
      else if (est_guard != 2'd0)
        est_guard <= est_guard - 2'd1;

      if (est_go) begin
        est_sel <= est_par;
        est_parity <= est_par;
        est_members <= entry_members[est_par];
        est_wc <= entry_wc[est_par];
        est_wp <= entry_wp[est_par];
      end
    end
  end

  // readout start
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_arm <= 2'd0;
      rd_guard <= 2'd0;
      rd_sel <= 1'b0;
      rd_start <= 1'b0;
      rd_parity <= 1'b0;
      rd_base <= 11'd0;
      rd_members <= 4'd0;
      rd_txid <= 2'd0;
      rd_chirp <= 8'd0;
    end else begin
      rd_start <= rd_fire;

      if (rd_go)
        rd_arm <= 2'd3;
      else if (rd_cancel)
        rd_arm <= 2'd0;
      else if (rd_arm != 2'd0)
        rd_arm <= rd_arm - 2'd1;

      if (rd_fire)
        rd_guard <= 2'd3;
      else if (rd_guard != 2'd0)
        rd_guard <= rd_guard - 2'd1;

      if (rd_go) begin
        rd_sel <= rd_par;
        rd_parity <= rd_par;
        rd_base <= {entry_bank[rd_par], 9'd0};
        rd_members <= entry_members[rd_par];
        rd_txid <= entry_txid[rd_par];
        rd_chirp <= entry_chirp[rd_par];
      end
    end
  end

  // progress of the chirp being written, two stages
  reg [9:0] index_max01;
  reg [9:0] index_max23;
  reg [7:0] chirp_stage;
  reg       open_stage;

  wire [3:0] index_use = entry_members[last_par] & ~accept & {4{opened_any}};
  wire [9:0] index0 = index_use[0] ? word_index[9:0] : 10'd0;
  wire [9:0] index1 = index_use[1] ? word_index[19:10] : 10'd0;
  wire [9:0] index2 = index_use[2] ? word_index[29:20] : 10'd0;
  wire [9:0] index3 = index_use[3] ? word_index[39:30] : 10'd0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_max01 <= 10'd0;
      index_max23 <= 10'd0;
      chirp_stage <= 8'd0;
      open_stage <= 1'b0;
      wr_word_max <= 11'd0;
      wr_chirp <= 8'd0;
      wr_open <= 1'b0;
    end else begin
      index_max01 <= (index0 > index1) ? index0 : index1;
      index_max23 <= (index2 > index3) ? index2 : index3;
      chirp_stage <= next_chirp - 8'd1;
      open_stage <= opened_any;
      wr_word_max <= {1'b0, (index_max01 > index_max23) ? index_max01 : index_max23};
      wr_chirp <= chirp_stage;
      wr_open <= open_stage;
    end
  end

  // Branch requests are registered and pass one more flop beside the gate,
  // so every branch gets two edges after its last activity.
  reg [3:0] lane_request;
  reg       est_request;
  reg       rot_request;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_request <= 4'd0;
      est_request <= 1'b0;
      rot_request <= 1'b0;
    end else begin
      lane_request <= start_word | lane_valid | owed0 | owed1 | ext_busy | accept | drop;
      est_request <= est_go || (est_arm != 2'd0) || est_start || (est_guard != 2'd0) || est_busy;
      rot_request <= rd_go || (rd_arm != 2'd0) || rd_start || (rd_guard != 2'd0) || rd_busy
                  || !(&wr_accepting);
    end
  end

  assign idle_en = {1'b1, rot_request, est_request, lane_request};

  // status counters
  reg        count_open;
  reg [1:0]  count_overflow;
  reg [13:0] count_lost;
  reg        count_dropped;

  wire [2:0] abandon_lanes = {2'd0, abandon_members[0]} + {2'd0, abandon_members[1]}
                           + {2'd0, abandon_members[2]} + {2'd0, abandon_members[3]};
  wire       abandon_counted = abandon && (abandon_members != 4'd0);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_open <= 1'b0;
      count_overflow <= 2'd0;
      count_lost <= 14'd0;
      count_dropped <= 1'b0;
      cnt_chirps <= 32'd0;
      cnt_lost <= 32'd0;
      cnt_overflows <= 32'd0;
      cnt_dropped <= 32'd0;
      st_busy <= 1'b0;
    end else begin
      count_open <= open_now;
      count_overflow <= overflow_count + {1'b0, abandon_counted};
      count_lost <= (lost_pulse ? lost_words : 14'd0)
                  + (abandon_counted ? {1'b0, abandon_lanes, 10'd0} : 14'd0);
      count_dropped <= dropped_pulse;

      cnt_chirps <= cnt_chirps + {31'd0, count_open};
      cnt_overflows <= cnt_overflows + {30'd0, count_overflow};
      cnt_lost <= cnt_lost + {18'd0, count_lost};
      cnt_dropped <= cnt_dropped + {31'd0, count_dropped};

      st_busy <= (entry_state[0] != FREE) || (entry_state[1] != FREE) || est_busy || rd_busy
              || (est_arm != 2'd0) || (rd_arm != 2'd0);
    end
  end

endmodule
