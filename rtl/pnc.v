module pnc #(
  parameter REF_TAPS = 16
) (
  input          core_clk,
  input          core_rst_n,

  input  [31:0]  smp0_data,
  input          smp0_valid,
  input          smp0_start,
  input  [1:0]   smp0_txid,
  input  [31:0]  smp1_data,
  input          smp1_valid,
  input          smp1_start,
  input  [1:0]   smp1_txid,
  input  [31:0]  smp2_data,
  input          smp2_valid,
  input          smp2_start,
  input  [1:0]   smp2_txid,
  input  [31:0]  smp3_data,
  input          smp3_valid,
  input          smp3_start,
  input  [1:0]   smp3_txid,

  input          out_clk,
  input          out_rst_n,
  output [255:0] m_axis_tdata,
  output         m_axis_tvalid,
  output         m_axis_tlast,
  output [13:0]  m_axis_tuser,
  input          m_axis_tready,

  input          reg_clk,
  input          reg_rst_n,
  input          reg_req,
  input          reg_we,
  input  [15:0]  reg_addr,
  input  [31:0]  reg_wdata,
  output         reg_ack,
  output [31:0]  reg_rdata,

  input          scan_clk,
  input          test_mode,
  input          scan_en,
  input  [23:0]  scan_in,
  output [23:0]  scan_out
);

  // chains are stitched after placement
  assign scan_out = 24'd0;

  // clocks and resets
  wire [6:0] core_gclk;
  wire [1:0] out_gclk;
  wire [6:0] core_idle_en;
  wire       packer_busy;

  wire clk_lane0 = core_gclk[0];
  wire clk_lane1 = core_gclk[1];
  wire clk_lane2 = core_gclk[2];
  wire clk_lane3 = core_gclk[3];
  wire clk_est = core_gclk[4];
  wire clk_rot = core_gclk[5];
  wire clk_free = core_gclk[6];
  wire oclk_data = out_gclk[0];
  wire oclk_free = out_gclk[1];
  wire rclk;

  wire core_rst_n_s;
  wire out_rst_n_s;
  wire reg_rst_n_s;

  pnc_occ #(
    .BRANCHES (7),
    .FREE     (6)
  ) u_occ_core (
    .fclk      (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .rst_in_n  (core_rst_n),
    .idle_en   (core_idle_en),
    .gclk      (core_gclk)
  );

  pnc_occ #(
    .BRANCHES (2),
    .FREE     (1)
  ) u_occ_out (
    .fclk      (out_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .rst_in_n  (out_rst_n),
    .idle_en   ({1'b1, packer_busy}),
    .gclk      (out_gclk)
  );

  pnc_clock_mux u_reg_clk_mux (
    .a0  (reg_clk),
    .a1  (scan_clk),
    .sel (test_mode),
    .y   (rclk)
  );

  pnc_reset_sync u_core_rst_sync (
    .clk       (clk_free),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n_s)
  );

  // core reset release per unit group
  // the release from one synchronizer to about 30,000 flops across the die took most of a
  // period through chains of slew buffers, so each group takes it a cycle later from its own
  // flop on the free branch, and every group leaves reset in the same cycle
  wire [3:0] rst_lane_n;
  wire [3:0] rst_ring_n;
  wire [3:0] rst_output_n;
  wire       rst_estimator_n;
  wire       rst_readout_n;
  wire       rst_control_n;

  pnc_reset_stage u_lane0_release (
    .clk       (clk_free),
    .rst_in_n  (core_rst_n_s),
    .test_mode (test_mode),
    .rst_out_n (rst_lane_n[0])
  );

  pnc_reset_stage u_lane1_release (
    .clk       (clk_free),
    .rst_in_n  (core_rst_n_s),
    .test_mode (test_mode),
    .rst_out_n (rst_lane_n[1])
  );

  pnc_reset_stage u_lane2_release (
    .clk       (clk_free),
    .rst_in_n  (core_rst_n_s),
    .test_mode (test_mode),
    .rst_out_n (rst_lane_n[2])
  );

  pnc_reset_stage u_lane3_release (
    .clk       (clk_free),
    .rst_in_n  (core_rst_n_s),
    .test_mode (test_mode),
    .rst_out_n (rst_lane_n[3])
  );

  pnc_reset_stage u_ring0_release (
    .clk       (clk_free),
    .rst_in_n  (core_rst_n_s),
    .test_mode (test_mode),
    .rst_out_n (rst_ring_n[0])
  );

  pnc_reset_stage u_ring1_release (
    .clk       (clk_free),
    .rst_in_n  (core_rst_n_s),
    .test_mode (test_mode),
    .rst_out_n (rst_ring_n[1])
  );

  pnc_reset_stage u_ring2_release (
    .clk       (clk_free),
    .rst_in_n  (core_rst_n_s),
    .test_mode (test_mode),
    .rst_out_n (rst_ring_n[2])
  );

  pnc_reset_stage u_ring3_release (
    .clk       (clk_free),
    .rst_in_n  (core_rst_n_s),
    .test_mode (test_mode),
    .rst_out_n (rst_ring_n[3])
  );

  pnc_reset_stage u_output0_release (
    .clk       (clk_free),
    .rst_in_n  (core_rst_n_s),
    .test_mode (test_mode),
    .rst_out_n (rst_output_n[0])
  );

  pnc_reset_stage u_output1_release (
    .clk       (clk_free),
    .rst_in_n  (core_rst_n_s),
    .test_mode (test_mode),
    .rst_out_n (rst_output_n[1])
  );

  pnc_reset_stage u_output2_release (
    .clk       (clk_free),
    .rst_in_n  (core_rst_n_s),
    .test_mode (test_mode),
    .rst_out_n (rst_output_n[2])
  );

  pnc_reset_stage u_output3_release (
    .clk       (clk_free),
    .rst_in_n  (core_rst_n_s),
    .test_mode (test_mode),
    .rst_out_n (rst_output_n[3])
  );

  pnc_reset_stage u_estimator_release (
    .clk       (clk_free),
    .rst_in_n  (core_rst_n_s),
    .test_mode (test_mode),
    .rst_out_n (rst_estimator_n)
  );

  pnc_reset_stage u_readout_release (
    .clk       (clk_free),
    .rst_in_n  (core_rst_n_s),
    .test_mode (test_mode),
    .rst_out_n (rst_readout_n)
  );

  pnc_reset_stage u_control_release (
    .clk       (clk_free),
    .rst_in_n  (core_rst_n_s),
    .test_mode (test_mode),
    .rst_out_n (rst_control_n)
  );

  always @(posedge clk_free) begin
    if (core_rst_n_s && !test_mode)
      assert (&{rst_lane_n, rst_ring_n, rst_output_n, rst_estimator_n, rst_readout_n, rst_control_n} ==
              |{rst_lane_n, rst_ring_n, rst_output_n, rst_estimator_n, rst_readout_n, rst_control_n})
        else $error("%m: core unit groups left reset in different cycles");
  end

  pnc_reset_sync u_out_rst_sync (
    .clk       (oclk_free),
    .rst_in_n  (out_rst_n),
    .test_mode (test_mode),
    .rst_out_n (out_rst_n_s)
  );

  pnc_reset_sync u_reg_rst_sync (
    .clk       (rclk),
    .rst_in_n  (reg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (reg_rst_n_s)
  );

  // register file
  wire         set_update;
  wire         set_enable;
  wire [3:0]   set_lane_mask;
  wire [7:0]   set_desig;
  wire [7:0]   set_window;
  wire [2:0]   set_wc;
  wire [2:0]   set_wp;
  wire [31:0]  set_tune0;
  wire [31:0]  set_tune1;
  wire [31:0]  set_tune2;
  wire [31:0]  set_tune3;
  wire [7:0]   st_chirp;
  wire [3:0]   st_absent;
  wire         st_busy;
  wire [31:0]  cnt_chirps;
  wire [31:0]  cnt_lost;
  wire [31:0]  cnt_overflows;
  wire [31:0]  cnt_dropped;

  pnc_regs #(
    .REF_TAPS (REF_TAPS)
  ) u_regs (
    .rclk          (rclk),
    .reg_rst_n_s   (reg_rst_n_s),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .clk_free      (clk_free),
    .core_rst_n_s  (rst_control_n),
    .set_update    (set_update),
    .set_enable    (set_enable),
    .set_lane_mask (set_lane_mask),
    .set_desig     (set_desig),
    .set_window    (set_window),
    .set_wc        (set_wc),
    .set_wp        (set_wp),
    .set_tune0     (set_tune0),
    .set_tune1     (set_tune1),
    .set_tune2     (set_tune2),
    .set_tune3     (set_tune3),
    .st_chirp      (st_chirp),
    .st_absent     (st_absent),
    .st_busy       (st_busy),
    .cnt_chirps    (cnt_chirps),
    .cnt_lost      (cnt_lost),
    .cnt_overflows (cnt_overflows),
    .cnt_dropped   (cnt_dropped)
  );

  // sample lanes
  wire [3:0]   start_word;
  wire [7:0]   start_txid;
  wire [3:0]   incomplete;
  wire [39:0]  word_index;
  wire [3:0]   accept;
  wire [3:0]   drop;
  wire [1:0]   accept_bank;
  wire         accept_parity;
  wire [7:0]   accept_desig;
  wire [127:0] accept_tune;

  wire [3:0]   ring_wr_en;
  wire [43:0]  ring_wr_addr;
  wire [127:0] ring_wr_data;
  wire [3:0]   ring_rd_en;
  wire [43:0]  ring_rd_addr;
  wire [127:0] ring_rd_data;

  wire [3:0]   x_valid;
  wire [127:0] x_data;
  wire [31:0]  x_index;
  wire [3:0]   x_last;
  wire [3:0]   chirp_begin;
  wire [3:0]   chirp_parity;
  wire [3:0]   chirp_abort;
  wire [127:0] tune;

  wire [3:0]   ext_done;
  wire [3:0]   ext_done_parity;
  wire [3:0]   ext_busy;
  wire         est_rd_bank;
  wire [5:0]   est_rd_index;
  wire [95:0]  est_rd_u;
  wire [119:0] est_s1;
  wire [147:0] est_s2;

  // readout and output
  wire         est_start;
  wire         est_parity;
  wire [3:0]   est_members;
  wire [2:0]   est_wc;
  wire [2:0]   est_wp;
  wire         est_busy;
  wire         est_done;
  wire [8:0]   est_wr_count;
  wire         est_wr_parity;
  wire         as_wr_en;
  wire [8:0]   as_wr_addr;
  wire [31:0]  as_wr_data0;
  wire [31:0]  as_wr_data1;
  wire         as_rd_en;
  wire [8:0]   as_rd_addr;
  wire [31:0]  as_rd_data0;
  wire [31:0]  as_rd_data1;
  wire [63:0]  angle = {as_rd_data1, as_rd_data0};

  wire         rd_start;
  wire         rd_parity;
  wire [10:0]  rd_base;
  wire [3:0]   rd_members;
  wire [1:0]   rd_txid;
  wire [7:0]   rd_chirp;
  wire         rd_busy;
  wire [7:0]   wr_chirp;
  wire [10:0]  wr_word_max;
  wire         wr_open;
  wire         lost_pulse;
  wire [13:0]  lost_words;
  wire [1:0]   overflow_count;
  wire         dropped_pulse;

  wire         step;
  wire [10:0]  step_addr;
  wire [3:0]   step_members;
  wire         angle_load;
  wire         pack_en;
  wire [1:0]   pack_slot;
  wire         pack_write;
  wire         pack_close;
  wire         pack_first;
  wire         pack_last;
  wire [7:0]   pack_chirp;
  wire [1:0]   pack_txid;
  wire [3:0]   pack_members;

  wire [3:0]   fifo_wr_en;
  wire [511:0] fifo_wr_data;
  wire [3:0]   fifo_wr_first;
  wire [3:0]   fifo_wr_last;
  wire [3:0]   fifo_wr_absent;
  wire [3:0]   fifo_wr_overflow;
  wire [31:0]  fifo_wr_chirp;
  wire [7:0]   fifo_wr_txid;
  wire [3:0]   fifo_wr_ready;
  wire [3:0]   fifo_wr_accepting;

  wire [3:0]   fifo_rd_valid;
  wire [511:0] fifo_rd_data;
  wire [3:0]   fifo_rd_first;
  wire [3:0]   fifo_rd_last;
  wire [3:0]   fifo_rd_absent;
  wire [3:0]   fifo_rd_overflow;
  wire [31:0]  fifo_rd_chirp;
  wire [7:0]   fifo_rd_txid;
  wire [3:0]   fifo_rd_flush_req;
  wire         fifo_rd_take;
  wire         fifo_rd_flush;

  pnc_ingest u_ingest0 (
    .clk_free      (clk_free),
    .clk_lane      (clk_lane0),
    .rst_n         (rst_lane_n[0]),
    .smp_data      (smp0_data),
    .smp_valid     (smp0_valid),
    .smp_start     (smp0_start),
    .smp_txid      (smp0_txid),
    .start_word    (start_word[0]),
    .start_txid    (start_txid[1:0]),
    .incomplete    (incomplete[0]),
    .word_index    (word_index[9:0]),
    .accept        (accept[0]),
    .drop          (drop[0]),
    .accept_bank   (accept_bank),
    .accept_parity (accept_parity),
    .accept_desig  (accept_desig[1:0]),
    .accept_tune   (accept_tune[31:0]),
    .ring_wr_en    (ring_wr_en[0]),
    .ring_wr_addr  (ring_wr_addr[10:0]),
    .ring_wr_data  (ring_wr_data[31:0]),
    .x_valid       (x_valid[0]),
    .x_data        (x_data[31:0]),
    .x_index       (x_index[7:0]),
    .x_last        (x_last[0]),
    .chirp_begin   (chirp_begin[0]),
    .chirp_parity  (chirp_parity[0]),
    .chirp_abort   (chirp_abort[0]),
    .tune          (tune[31:0])
  );

  pnc_ingest u_ingest1 (
    .clk_free      (clk_free),
    .clk_lane      (clk_lane1),
    .rst_n         (rst_lane_n[1]),
    .smp_data      (smp1_data),
    .smp_valid     (smp1_valid),
    .smp_start     (smp1_start),
    .smp_txid      (smp1_txid),
    .start_word    (start_word[1]),
    .start_txid    (start_txid[3:2]),
    .incomplete    (incomplete[1]),
    .word_index    (word_index[19:10]),
    .accept        (accept[1]),
    .drop          (drop[1]),
    .accept_bank   (accept_bank),
    .accept_parity (accept_parity),
    .accept_desig  (accept_desig[3:2]),
    .accept_tune   (accept_tune[63:32]),
    .ring_wr_en    (ring_wr_en[1]),
    .ring_wr_addr  (ring_wr_addr[21:11]),
    .ring_wr_data  (ring_wr_data[63:32]),
    .x_valid       (x_valid[1]),
    .x_data        (x_data[63:32]),
    .x_index       (x_index[15:8]),
    .x_last        (x_last[1]),
    .chirp_begin   (chirp_begin[1]),
    .chirp_parity  (chirp_parity[1]),
    .chirp_abort   (chirp_abort[1]),
    .tune          (tune[63:32])
  );

  pnc_ingest u_ingest2 (
    .clk_free      (clk_free),
    .clk_lane      (clk_lane2),
    .rst_n         (rst_lane_n[2]),
    .smp_data      (smp2_data),
    .smp_valid     (smp2_valid),
    .smp_start     (smp2_start),
    .smp_txid      (smp2_txid),
    .start_word    (start_word[2]),
    .start_txid    (start_txid[5:4]),
    .incomplete    (incomplete[2]),
    .word_index    (word_index[29:20]),
    .accept        (accept[2]),
    .drop          (drop[2]),
    .accept_bank   (accept_bank),
    .accept_parity (accept_parity),
    .accept_desig  (accept_desig[5:4]),
    .accept_tune   (accept_tune[95:64]),
    .ring_wr_en    (ring_wr_en[2]),
    .ring_wr_addr  (ring_wr_addr[32:22]),
    .ring_wr_data  (ring_wr_data[95:64]),
    .x_valid       (x_valid[2]),
    .x_data        (x_data[95:64]),
    .x_index       (x_index[23:16]),
    .x_last        (x_last[2]),
    .chirp_begin   (chirp_begin[2]),
    .chirp_parity  (chirp_parity[2]),
    .chirp_abort   (chirp_abort[2]),
    .tune          (tune[95:64])
  );

  pnc_ingest u_ingest3 (
    .clk_free      (clk_free),
    .clk_lane      (clk_lane3),
    .rst_n         (rst_lane_n[3]),
    .smp_data      (smp3_data),
    .smp_valid     (smp3_valid),
    .smp_start     (smp3_start),
    .smp_txid      (smp3_txid),
    .start_word    (start_word[3]),
    .start_txid    (start_txid[7:6]),
    .incomplete    (incomplete[3]),
    .word_index    (word_index[39:30]),
    .accept        (accept[3]),
    .drop          (drop[3]),
    .accept_bank   (accept_bank),
    .accept_parity (accept_parity),
    .accept_desig  (accept_desig[7:6]),
    .accept_tune   (accept_tune[127:96]),
    .ring_wr_en    (ring_wr_en[3]),
    .ring_wr_addr  (ring_wr_addr[43:33]),
    .ring_wr_data  (ring_wr_data[127:96]),
    .x_valid       (x_valid[3]),
    .x_data        (x_data[127:96]),
    .x_index       (x_index[31:24]),
    .x_last        (x_last[3]),
    .chirp_begin   (chirp_begin[3]),
    .chirp_parity  (chirp_parity[3]),
    .chirp_abort   (chirp_abort[3]),
    .tune          (tune[127:96])
  );

  pnc_ring u_ring0 (
    .clk_lane     (clk_lane0),
    .clk_rot      (clk_rot),
    .rst_n        (rst_ring_n[0]),
    .ring_wr_en   (ring_wr_en[0]),
    .ring_wr_addr (ring_wr_addr[10:0]),
    .ring_wr_data (ring_wr_data[31:0]),
    .ring_rd_en   (ring_rd_en[0]),
    .ring_rd_addr (ring_rd_addr[10:0]),
    .ring_rd_data (ring_rd_data[31:0])
  );

  pnc_ring u_ring1 (
    .clk_lane     (clk_lane1),
    .clk_rot      (clk_rot),
    .rst_n        (rst_ring_n[1]),
    .ring_wr_en   (ring_wr_en[1]),
    .ring_wr_addr (ring_wr_addr[21:11]),
    .ring_wr_data (ring_wr_data[63:32]),
    .ring_rd_en   (ring_rd_en[1]),
    .ring_rd_addr (ring_rd_addr[21:11]),
    .ring_rd_data (ring_rd_data[63:32])
  );

  pnc_ring u_ring2 (
    .clk_lane     (clk_lane2),
    .clk_rot      (clk_rot),
    .rst_n        (rst_ring_n[2]),
    .ring_wr_en   (ring_wr_en[2]),
    .ring_wr_addr (ring_wr_addr[32:22]),
    .ring_wr_data (ring_wr_data[95:64]),
    .ring_rd_en   (ring_rd_en[2]),
    .ring_rd_addr (ring_rd_addr[32:22]),
    .ring_rd_data (ring_rd_data[95:64])
  );

  pnc_ring u_ring3 (
    .clk_lane     (clk_lane3),
    .clk_rot      (clk_rot),
    .rst_n        (rst_ring_n[3]),
    .ring_wr_en   (ring_wr_en[3]),
    .ring_wr_addr (ring_wr_addr[43:33]),
    .ring_wr_data (ring_wr_data[127:96]),
    .ring_rd_en   (ring_rd_en[3]),
    .ring_rd_addr (ring_rd_addr[43:33]),
    .ring_rd_data (ring_rd_data[127:96])
  );

  // reference extractors

  pnc_extractor #(
    .REF_TAPS (REF_TAPS)
  ) u_extractor0 (
    .clk             (clk_lane0),
    .rst_n           (rst_lane_n[0]),
    .x_valid         (x_valid[0]),
    .x_data          (x_data[31:0]),
    .x_index         (x_index[7:0]),
    .x_last          (x_last[0]),
    .chirp_begin     (chirp_begin[0]),
    .chirp_parity    (chirp_parity[0]),
    .chirp_abort     (chirp_abort[0]),
    .tune            (tune[31:0]),
    .ext_done        (ext_done[0]),
    .ext_done_parity (ext_done_parity[0]),
    .ext_busy        (ext_busy[0]),
    .est_rd_bank     (est_rd_bank),
    .est_rd_index    (est_rd_index),
    .est_rd_u        (est_rd_u[23:0]),
    .est_s1          (est_s1[29:0]),
    .est_s2          (est_s2[36:0])
  );

  pnc_extractor #(
    .REF_TAPS (REF_TAPS)
  ) u_extractor1 (
    .clk             (clk_lane1),
    .rst_n           (rst_lane_n[1]),
    .x_valid         (x_valid[1]),
    .x_data          (x_data[63:32]),
    .x_index         (x_index[15:8]),
    .x_last          (x_last[1]),
    .chirp_begin     (chirp_begin[1]),
    .chirp_parity    (chirp_parity[1]),
    .chirp_abort     (chirp_abort[1]),
    .tune            (tune[63:32]),
    .ext_done        (ext_done[1]),
    .ext_done_parity (ext_done_parity[1]),
    .ext_busy        (ext_busy[1]),
    .est_rd_bank     (est_rd_bank),
    .est_rd_index    (est_rd_index),
    .est_rd_u        (est_rd_u[47:24]),
    .est_s1          (est_s1[59:30]),
    .est_s2          (est_s2[73:37])
  );

  pnc_extractor #(
    .REF_TAPS (REF_TAPS)
  ) u_extractor2 (
    .clk             (clk_lane2),
    .rst_n           (rst_lane_n[2]),
    .x_valid         (x_valid[2]),
    .x_data          (x_data[95:64]),
    .x_index         (x_index[23:16]),
    .x_last          (x_last[2]),
    .chirp_begin     (chirp_begin[2]),
    .chirp_parity    (chirp_parity[2]),
    .chirp_abort     (chirp_abort[2]),
    .tune            (tune[95:64]),
    .ext_done        (ext_done[2]),
    .ext_done_parity (ext_done_parity[2]),
    .ext_busy        (ext_busy[2]),
    .est_rd_bank     (est_rd_bank),
    .est_rd_index    (est_rd_index),
    .est_rd_u        (est_rd_u[71:48]),
    .est_s1          (est_s1[89:60]),
    .est_s2          (est_s2[110:74])
  );

  pnc_extractor #(
    .REF_TAPS (REF_TAPS)
  ) u_extractor3 (
    .clk             (clk_lane3),
    .rst_n           (rst_lane_n[3]),
    .x_valid         (x_valid[3]),
    .x_data          (x_data[127:96]),
    .x_index         (x_index[31:24]),
    .x_last          (x_last[3]),
    .chirp_begin     (chirp_begin[3]),
    .chirp_parity    (chirp_parity[3]),
    .chirp_abort     (chirp_abort[3]),
    .tune            (tune[127:96]),
    .ext_done        (ext_done[3]),
    .ext_done_parity (ext_done_parity[3]),
    .ext_busy        (ext_busy[3]),
    .est_rd_bank     (est_rd_bank),
    .est_rd_index    (est_rd_index),
    .est_rd_u        (est_rd_u[95:72]),
    .est_s1          (est_s1[119:90]),
    .est_s2          (est_s2[147:111])
  );

  // chirp control
  pnc_sequencer u_sequencer (
    .clk             (clk_free),
    .rst_n           (rst_control_n),
    .set_enable      (set_enable),
    .set_lane_mask   (set_lane_mask),
    .set_desig       (set_desig),
    .set_window      (set_window),
    .set_wc          (set_wc),
    .set_wp          (set_wp),
    .set_tune0       (set_tune0),
    .set_tune1       (set_tune1),
    .set_tune2       (set_tune2),
    .set_tune3       (set_tune3),
    .start_word      (start_word),
    .start_txid      (start_txid),
    .incomplete      (incomplete),
    .word_index      (word_index),
    .accept          (accept),
    .drop            (drop),
    .accept_bank     (accept_bank),
    .accept_parity   (accept_parity),
    .accept_desig    (accept_desig),
    .accept_tune     (accept_tune),
    .ext_done        (ext_done),
    .ext_done_parity (ext_done_parity),
    .ext_busy        (ext_busy),
    .est_start       (est_start),
    .est_parity      (est_parity),
    .est_members     (est_members),
    .est_wc          (est_wc),
    .est_wp          (est_wp),
    .est_busy        (est_busy),
    .rd_start        (rd_start),
    .rd_parity       (rd_parity),
    .rd_base         (rd_base),
    .rd_members      (rd_members),
    .rd_txid         (rd_txid),
    .rd_chirp        (rd_chirp),
    .rd_busy         (rd_busy),
    .wr_chirp        (wr_chirp),
    .wr_word_max     (wr_word_max),
    .wr_open         (wr_open),
    .lost_pulse      (lost_pulse),
    .lost_words      (lost_words),
    .overflow_count  (overflow_count),
    .dropped_pulse   (dropped_pulse),
    .wr_accepting    (fifo_wr_accepting),
    .idle_en         (core_idle_en),
    .st_chirp        (st_chirp),
    .st_absent       (st_absent),
    .st_busy         (st_busy),
    .cnt_chirps      (cnt_chirps),
    .cnt_lost        (cnt_lost),
    .cnt_overflows   (cnt_overflows),
    .cnt_dropped     (cnt_dropped)
  );

  // estimation
  pnc_estimator u_estimator (
    .clk           (clk_est),
    .rst_n         (rst_estimator_n),
    .est_start     (est_start),
    .est_parity    (est_parity),
    .est_members   (est_members),
    .est_wc        (est_wc),
    .est_wp        (est_wp),
    .est_busy      (est_busy),
    .est_done      (est_done),
    .est_wr_count  (est_wr_count),
    .est_wr_parity (est_wr_parity),
    .est_rd_bank   (est_rd_bank),
    .est_rd_index  (est_rd_index),
    .est_rd_u      (est_rd_u),
    .est_s1        (est_s1),
    .est_s2        (est_s2),
    .as_wr_en      (as_wr_en),
    .as_wr_addr    (as_wr_addr),
    .as_wr_data0   (as_wr_data0),
    .as_wr_data1   (as_wr_data1)
  );

  pnc_angle_store u_angle_store (
    .clk_est     (clk_est),
    .clk_rot     (clk_rot),
    .as_wr_en    (as_wr_en),
    .as_wr_addr  (as_wr_addr),
    .as_wr_data0 (as_wr_data0),
    .as_wr_data1 (as_wr_data1),
    .as_rd_en    (as_rd_en),
    .as_rd_addr  (as_rd_addr),
    .as_rd_data0 (as_rd_data0),
    .as_rd_data1 (as_rd_data1)
  );

  // readout
  pnc_readout u_readout (
    .clk            (clk_rot),
    .rst_n          (rst_readout_n),
    .rd_start       (rd_start),
    .rd_parity      (rd_parity),
    .rd_base        (rd_base),
    .rd_members     (rd_members),
    .rd_txid        (rd_txid),
    .rd_chirp       (rd_chirp),
    .rd_busy        (rd_busy),
    .wr_chirp       (wr_chirp),
    .wr_word_max    (wr_word_max),
    .wr_open        (wr_open),
    .lost_pulse     (lost_pulse),
    .lost_words     (lost_words),
    .overflow_count (overflow_count),
    .dropped_pulse  (dropped_pulse),
    .est_wr_count   (est_wr_count),
    .est_wr_parity  (est_wr_parity),
    .as_rd_en       (as_rd_en),
    .as_rd_addr     (as_rd_addr),
    .wr_ready       (fifo_wr_ready),
    .wr_accepting   (fifo_wr_accepting),
    .step           (step),
    .step_addr      (step_addr),
    .step_members   (step_members),
    .angle_load     (angle_load),
    .pack_en        (pack_en),
    .pack_slot      (pack_slot),
    .pack_write     (pack_write),
    .pack_close     (pack_close),
    .pack_first     (pack_first),
    .pack_last      (pack_last),
    .pack_chirp     (pack_chirp),
    .pack_txid      (pack_txid),
    .pack_members   (pack_members)
  );

  // rotator lanes

  pnc_rotator u_rotator0 (
    .clk          (clk_rot),
    .rst_n        (rst_output_n[0]),
    .step         (step),
    .step_addr    (step_addr),
    .step_member  (step_members[0]),
    .ring_rd_en   (ring_rd_en[0]),
    .ring_rd_addr (ring_rd_addr[10:0]),
    .ring_rd_data (ring_rd_data[31:0]),
    .angle_load   (angle_load),
    .angle        (angle[15:0]),
    .pack_en      (pack_en),
    .pack_slot    (pack_slot),
    .pack_write   (pack_write),
    .pack_close   (pack_close),
    .pack_first   (pack_first),
    .pack_last    (pack_last),
    .pack_chirp   (pack_chirp),
    .pack_txid    (pack_txid),
    .pack_member  (pack_members[0]),
    .wr_en        (fifo_wr_en[0]),
    .wr_data      (fifo_wr_data[127:0]),
    .wr_first     (fifo_wr_first[0]),
    .wr_last      (fifo_wr_last[0]),
    .wr_absent    (fifo_wr_absent[0]),
    .wr_overflow  (fifo_wr_overflow[0]),
    .wr_chirp     (fifo_wr_chirp[7:0]),
    .wr_txid      (fifo_wr_txid[1:0])
  );

  pnc_rotator u_rotator1 (
    .clk          (clk_rot),
    .rst_n        (rst_output_n[1]),
    .step         (step),
    .step_addr    (step_addr),
    .step_member  (step_members[1]),
    .ring_rd_en   (ring_rd_en[1]),
    .ring_rd_addr (ring_rd_addr[21:11]),
    .ring_rd_data (ring_rd_data[63:32]),
    .angle_load   (angle_load),
    .angle        (angle[31:16]),
    .pack_en      (pack_en),
    .pack_slot    (pack_slot),
    .pack_write   (pack_write),
    .pack_close   (pack_close),
    .pack_first   (pack_first),
    .pack_last    (pack_last),
    .pack_chirp   (pack_chirp),
    .pack_txid    (pack_txid),
    .pack_member  (pack_members[1]),
    .wr_en        (fifo_wr_en[1]),
    .wr_data      (fifo_wr_data[255:128]),
    .wr_first     (fifo_wr_first[1]),
    .wr_last      (fifo_wr_last[1]),
    .wr_absent    (fifo_wr_absent[1]),
    .wr_overflow  (fifo_wr_overflow[1]),
    .wr_chirp     (fifo_wr_chirp[15:8]),
    .wr_txid      (fifo_wr_txid[3:2])
  );

  pnc_rotator u_rotator2 (
    .clk          (clk_rot),
    .rst_n        (rst_output_n[2]),
    .step         (step),
    .step_addr    (step_addr),
    .step_member  (step_members[2]),
    .ring_rd_en   (ring_rd_en[2]),
    .ring_rd_addr (ring_rd_addr[32:22]),
    .ring_rd_data (ring_rd_data[95:64]),
    .angle_load   (angle_load),
    .angle        (angle[47:32]),
    .pack_en      (pack_en),
    .pack_slot    (pack_slot),
    .pack_write   (pack_write),
    .pack_close   (pack_close),
    .pack_first   (pack_first),
    .pack_last    (pack_last),
    .pack_chirp   (pack_chirp),
    .pack_txid    (pack_txid),
    .pack_member  (pack_members[2]),
    .wr_en        (fifo_wr_en[2]),
    .wr_data      (fifo_wr_data[383:256]),
    .wr_first     (fifo_wr_first[2]),
    .wr_last      (fifo_wr_last[2]),
    .wr_absent    (fifo_wr_absent[2]),
    .wr_overflow  (fifo_wr_overflow[2]),
    .wr_chirp     (fifo_wr_chirp[23:16]),
    .wr_txid      (fifo_wr_txid[5:4])
  );

  pnc_rotator u_rotator3 (
    .clk          (clk_rot),
    .rst_n        (rst_output_n[3]),
    .step         (step),
    .step_addr    (step_addr),
    .step_member  (step_members[3]),
    .ring_rd_en   (ring_rd_en[3]),
    .ring_rd_addr (ring_rd_addr[43:33]),
    .ring_rd_data (ring_rd_data[127:96]),
    .angle_load   (angle_load),
    .angle        (angle[63:48]),
    .pack_en      (pack_en),
    .pack_slot    (pack_slot),
    .pack_write   (pack_write),
    .pack_close   (pack_close),
    .pack_first   (pack_first),
    .pack_last    (pack_last),
    .pack_chirp   (pack_chirp),
    .pack_txid    (pack_txid),
    .pack_member  (pack_members[3]),
    .wr_en        (fifo_wr_en[3]),
    .wr_data      (fifo_wr_data[511:384]),
    .wr_first     (fifo_wr_first[3]),
    .wr_last      (fifo_wr_last[3]),
    .wr_absent    (fifo_wr_absent[3]),
    .wr_overflow  (fifo_wr_overflow[3]),
    .wr_chirp     (fifo_wr_chirp[31:24]),
    .wr_txid      (fifo_wr_txid[7:6])
  );

  // output

  pnc_out_fifo u_out_fifo0 (
    .clk_rot      (clk_rot),
    .clk_free     (clk_free),
    .core_rst_n_s (rst_output_n[0]),
    .wr_en        (fifo_wr_en[0]),
    .wr_data      (fifo_wr_data[127:0]),
    .wr_first     (fifo_wr_first[0]),
    .wr_last      (fifo_wr_last[0]),
    .wr_absent    (fifo_wr_absent[0]),
    .wr_overflow  (fifo_wr_overflow[0]),
    .wr_chirp     (fifo_wr_chirp[7:0]),
    .wr_txid      (fifo_wr_txid[1:0]),
    .wr_ready     (fifo_wr_ready[0]),
    .wr_accepting (fifo_wr_accepting[0]),
    .oclk_free    (oclk_free),
    .out_rst_n_s  (out_rst_n_s),
    .rd_valid     (fifo_rd_valid[0]),
    .rd_data      (fifo_rd_data[127:0]),
    .rd_first     (fifo_rd_first[0]),
    .rd_last      (fifo_rd_last[0]),
    .rd_absent    (fifo_rd_absent[0]),
    .rd_overflow  (fifo_rd_overflow[0]),
    .rd_chirp     (fifo_rd_chirp[7:0]),
    .rd_txid      (fifo_rd_txid[1:0]),
    .rd_take      (fifo_rd_take),
    .rd_flush_req (fifo_rd_flush_req[0]),
    .rd_flush     (fifo_rd_flush)
  );

  pnc_out_fifo u_out_fifo1 (
    .clk_rot      (clk_rot),
    .clk_free     (clk_free),
    .core_rst_n_s (rst_output_n[1]),
    .wr_en        (fifo_wr_en[1]),
    .wr_data      (fifo_wr_data[255:128]),
    .wr_first     (fifo_wr_first[1]),
    .wr_last      (fifo_wr_last[1]),
    .wr_absent    (fifo_wr_absent[1]),
    .wr_overflow  (fifo_wr_overflow[1]),
    .wr_chirp     (fifo_wr_chirp[15:8]),
    .wr_txid      (fifo_wr_txid[3:2]),
    .wr_ready     (fifo_wr_ready[1]),
    .wr_accepting (fifo_wr_accepting[1]),
    .oclk_free    (oclk_free),
    .out_rst_n_s  (out_rst_n_s),
    .rd_valid     (fifo_rd_valid[1]),
    .rd_data      (fifo_rd_data[255:128]),
    .rd_first     (fifo_rd_first[1]),
    .rd_last      (fifo_rd_last[1]),
    .rd_absent    (fifo_rd_absent[1]),
    .rd_overflow  (fifo_rd_overflow[1]),
    .rd_chirp     (fifo_rd_chirp[15:8]),
    .rd_txid      (fifo_rd_txid[3:2]),
    .rd_take      (fifo_rd_take),
    .rd_flush_req (fifo_rd_flush_req[1]),
    .rd_flush     (fifo_rd_flush)
  );

  pnc_out_fifo u_out_fifo2 (
    .clk_rot      (clk_rot),
    .clk_free     (clk_free),
    .core_rst_n_s (rst_output_n[2]),
    .wr_en        (fifo_wr_en[2]),
    .wr_data      (fifo_wr_data[383:256]),
    .wr_first     (fifo_wr_first[2]),
    .wr_last      (fifo_wr_last[2]),
    .wr_absent    (fifo_wr_absent[2]),
    .wr_overflow  (fifo_wr_overflow[2]),
    .wr_chirp     (fifo_wr_chirp[23:16]),
    .wr_txid      (fifo_wr_txid[5:4]),
    .wr_ready     (fifo_wr_ready[2]),
    .wr_accepting (fifo_wr_accepting[2]),
    .oclk_free    (oclk_free),
    .out_rst_n_s  (out_rst_n_s),
    .rd_valid     (fifo_rd_valid[2]),
    .rd_data      (fifo_rd_data[383:256]),
    .rd_first     (fifo_rd_first[2]),
    .rd_last      (fifo_rd_last[2]),
    .rd_absent    (fifo_rd_absent[2]),
    .rd_overflow  (fifo_rd_overflow[2]),
    .rd_chirp     (fifo_rd_chirp[23:16]),
    .rd_txid      (fifo_rd_txid[5:4]),
    .rd_take      (fifo_rd_take),
    .rd_flush_req (fifo_rd_flush_req[2]),
    .rd_flush     (fifo_rd_flush)
  );

  pnc_out_fifo u_out_fifo3 (
    .clk_rot      (clk_rot),
    .clk_free     (clk_free),
    .core_rst_n_s (rst_output_n[3]),
    .wr_en        (fifo_wr_en[3]),
    .wr_data      (fifo_wr_data[511:384]),
    .wr_first     (fifo_wr_first[3]),
    .wr_last      (fifo_wr_last[3]),
    .wr_absent    (fifo_wr_absent[3]),
    .wr_overflow  (fifo_wr_overflow[3]),
    .wr_chirp     (fifo_wr_chirp[31:24]),
    .wr_txid      (fifo_wr_txid[7:6]),
    .wr_ready     (fifo_wr_ready[3]),
    .wr_accepting (fifo_wr_accepting[3]),
    .oclk_free    (oclk_free),
    .out_rst_n_s  (out_rst_n_s),
    .rd_valid     (fifo_rd_valid[3]),
    .rd_data      (fifo_rd_data[511:384]),
    .rd_first     (fifo_rd_first[3]),
    .rd_last      (fifo_rd_last[3]),
    .rd_absent    (fifo_rd_absent[3]),
    .rd_overflow  (fifo_rd_overflow[3]),
    .rd_chirp     (fifo_rd_chirp[31:24]),
    .rd_txid      (fifo_rd_txid[7:6]),
    .rd_take      (fifo_rd_take),
    .rd_flush_req (fifo_rd_flush_req[3]),
    .rd_flush     (fifo_rd_flush)
  );

  // Every entry of one sample index carries the same chirp number and
  // transmitter, so the packer takes them from lane 0.
  pnc_packer u_packer (
    .oclk_free     (oclk_free),
    .oclk_data     (oclk_data),
    .out_rst_n_s   (out_rst_n_s),
    .rd_valid      (fifo_rd_valid),
    .rd_data       (fifo_rd_data),
    .rd_first      (fifo_rd_first),
    .rd_last       (fifo_rd_last),
    .rd_absent     (fifo_rd_absent),
    .rd_overflow   (fifo_rd_overflow),
    .rd_chirp      (fifo_rd_chirp[7:0]),
    .rd_txid       (fifo_rd_txid[1:0]),
    .rd_take       (fifo_rd_take),
    .rd_flush_req  (fifo_rd_flush_req),
    .rd_flush      (fifo_rd_flush),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (m_axis_tready),
    .busy          (packer_busy)
  );

endmodule
