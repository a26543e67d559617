module pnc_estimator (
  input              clk,
  input              rst_n,
  input              est_start,
  input              est_parity,
  input      [3:0]   est_members,
  input      [2:0]   est_wc,
  input      [2:0]   est_wp,
  output reg         est_busy,
  output reg         est_done,
  output reg [8:0]   est_wr_count,
  output reg         est_wr_parity,
  output reg         est_rd_bank,
  output reg [5:0]   est_rd_index,
  input      [95:0]  est_rd_u,
  input      [119:0] est_s1,
  input      [147:0] est_s2,
  output reg         as_wr_en,
  output reg [8:0]   as_wr_addr,
  output reg [31:0]  as_wr_data0,
  output reg [31:0]  as_wr_data1
);

  // The lanes share one datapath up to the angles: every slot of four
  // cycles carries estimate j of lanes 0 to 3 in turn. The tick values below
  // are the first cycle of each step counted from the cycle after est_start.
  localparam [8:0] TICK_SMOOTH_FIRST = 9'd19;
  localparam [8:0] TICK_SMOOTH_LAST = 9'd271;
  localparam [8:0] TICK_INTERP_FIRST = 9'd30;
  localparam [8:0] TICK_INTERP_END = 9'd284;
  localparam [8:0] TICK_WRITE_FIRST = 9'd32;
  localparam [8:0] TICK_WRITE_LAST = 9'd287;
  localparam [8:0] TICK_DONE = 9'd288;

  function signed [17:0] sat18;
    input signed [29:0] value;
    begin
      if (value > 30'sd131071)
        sat18 = 18'sd131071;
      else if (value < -30'sd131072)
        sat18 = -18'sd131072;
      else
        sat18 = value[17:0];
    end
  endfunction

  function signed [23:0] weigh;
    input signed [20:0] value;
    input [2:0] weight;
    reg signed [23:0] wide;
    begin
      wide = {{3{value[20]}}, value};
      weigh = (weight[2] ? (wide <<< 2) : 24'sd0)
            + (weight[1] ? (wide <<< 1) : 24'sd0)
            + (weight[0] ? wide : 24'sd0)
            + 24'sd8;
    end
  endfunction

  reg  [8:0] tick;
  reg        parity;
  reg  [3:0] members;
  reg  [2:0] lane_count;
  reg  [2:0] weight_common;
  reg  [2:0] weight_private;

  wire [1:0] phase = tick[1:0];
  wire [2:0] wc_clamped = est_wc[2] ? 3'd4 : est_wc;
  wire [2:0] wp_clamped = est_wp[2] ? 3'd4 : est_wp;
  wire [2:0] member_total = {2'd0, est_members[0]} + {2'd0, est_members[1]}
                          + {2'd0, est_members[2]} + {2'd0, est_members[3]};

  // run control
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_busy <= 1'b0;
      est_done <= 1'b0;
      tick <= 9'd0;
      est_rd_bank <= 1'b0;
      est_rd_index <= 6'd0;
      est_wr_parity <= 1'b0;
      est_wr_count <= 9'd0;
      as_wr_en <= 1'b0;
      as_wr_addr <= 9'd0;
    end else begin
      est_done <= 1'b0;
      if (est_start) begin
        est_busy <= 1'b1;
        tick <= 9'd0;
        est_rd_bank <= est_parity;
        est_rd_index <= 6'd0;
        est_wr_parity <= est_parity;
        est_wr_count <= 9'd0;
        as_wr_en <= 1'b0;
      end else if (est_busy) begin
        tick <= tick + 9'd1;
        if (phase == 2'd3)
          est_rd_index <= est_rd_index + 6'd1;
        est_wr_count <= est_wr_count + {8'd0, as_wr_en};
        as_wr_en <= (tick >= TICK_WRITE_FIRST) && (tick <= TICK_WRITE_LAST);
        as_wr_addr <= {parity, tick[7:0] - TICK_WRITE_FIRST[7:0]};
        if (tick == TICK_DONE) begin
          est_busy <= 1'b0;
          est_done <= 1'b1;
        end
      end
    end
  end

  // chirp settings
  always @(posedge clk) begin
    if (est_start) begin
      parity <= est_parity;
      members <= est_members;
      lane_count <= member_total;
      weight_common <= wc_clamped;
      weight_private <= wp_clamped;
    end
  end

  // line fit, one lane per cycle in ticks 0 to 3
  reg  signed [29:0] fit_s1;
  reg  signed [36:0] fit_s2;
  reg  signed [29:0] fit_s1_d1;
  reg  signed [29:0] fit_s1_d2;
  reg  signed [38:0] fit_x3;
  reg  signed [36:0] fit_slope;
  reg  signed [44:0] fit_start;
  reg  signed [37:0] fit_step;

  wire signed [38:0] s2_wide = {{2{fit_s2[36]}}, fit_s2};
  wire signed [38:0] x3_sum = fit_x3 + (fit_x3 >>> 12) + 39'sd2;
  wire signed [44:0] s1_term = {{5{fit_s1_d2[29]}}, fit_s1_d2, 10'd0};
  wire signed [44:0] slope_wide = {{8{fit_slope[36]}}, fit_slope};

  always @(posedge clk) begin
    fit_s1 <= est_s1[phase * 30 +: 30];
    fit_s2 <= est_s2[phase * 37 +: 37];

    fit_x3 <= s2_wide + (s2_wide <<< 1);
    fit_s1_d1 <= fit_s1;

    fit_slope <= x3_sum[38:2];
    fit_s1_d2 <= fit_s1_d1;

    fit_start <= s1_term + 45'sd32768 + slope_wide - (slope_wide <<< 6);
    fit_step <= {fit_slope, 1'b0};
  end

  // estimate capture
  reg [95:0] u_bank;

  always @(posedge clk) begin
    if (phase == 2'd3)
      u_bank <= est_rd_u;
  end

  // residual
  reg  signed [44:0] acc_ring [0:3];
  reg  signed [37:0] step_ring [0:3];
  reg  signed [29:0] residual_diff;
  reg  signed [17:0] residual;

  wire               first_slot = (tick[8:2] == 7'd1);
  wire signed [44:0] acc_now = first_slot ? fit_start : acc_ring[3];
  wire signed [37:0] step_now = first_slot ? fit_step : step_ring[3];
  wire signed [23:0] u_now = u_bank[phase * 24 +: 24];
  wire [1:0]         lane_residual = phase - 2'd1;

  always @(posedge clk) begin
    acc_ring[0] <= acc_now + {{7{step_now[37]}}, step_now};
    acc_ring[1] <= acc_ring[0];
    acc_ring[2] <= acc_ring[1];
    acc_ring[3] <= acc_ring[2];
    step_ring[0] <= step_now;
    step_ring[1] <= step_ring[0];
    step_ring[2] <= step_ring[1];
    step_ring[3] <= step_ring[2];

    residual_diff <= {{6{u_now[23]}}, u_now} - {acc_now[44], acc_now[44:16]};
    residual <= members[lane_residual] ? sat18(residual_diff) : 18'sd0;
  end

  // common component
  reg  signed [19:0] sum_acc;
  reg  signed [19:0] sum_slot;
  reg  signed [19:0] sum_d1;
  reg  signed [19:0] sum_d2;
  reg  signed [22:0] third_x5;
  reg  signed [27:0] third_x85;
  reg  signed [17:0] common;

  wire [1:0]         lane_sum = phase - 2'd2;
  wire signed [19:0] sum_next = (lane_sum == 2'd0 ? 20'sd0 : sum_acc) + {{2{residual[17]}}, residual};
  wire signed [22:0] x5_in = {{3{sum_slot[19]}}, sum_slot};
  wire signed [27:0] x85_in = {{5{third_x5[22]}}, third_x5};
  wire signed [36:0] x21845 = {{9{third_x85[27]}}, third_x85} + ({{9{third_x85[27]}}, third_x85} <<< 8) + 37'sd32768;
  wire signed [19:0] half = sum_d2 + 20'sd1;
  wire signed [19:0] quarter = sum_d2 + 20'sd2;

  always @(posedge clk) begin
    sum_acc <= sum_next;
    if (lane_sum == 2'd3)
      sum_slot <= sum_next;

    third_x5 <= x5_in + (x5_in <<< 2);
    sum_d1 <= sum_slot;

    third_x85 <= x85_in + (x85_in <<< 4);
    sum_d2 <= sum_d1;

    case (lane_count)
      3'd1: common <= sum_d2[17:0];
      3'd2: common <= half[18:1];
      3'd3: common <= x21845[33:16];
      3'd4: common <= quarter[19:2];
      default: common <= 18'sd0;
    endcase
  end

  // private component
  reg signed [17:0] residual_delay [0:6];
  reg signed [18:0] private_now;
  reg signed [18:0] private_line [0:8];
  integer i;

  always @(posedge clk) begin
    residual_delay[0] <= residual;
    for (i = 1; i < 7; i = i + 1)
      residual_delay[i] <= residual_delay[i - 1];

    private_now <= {residual_delay[6][17], residual_delay[6]} - {common[17], common};

    private_line[0] <= private_now;
    for (i = 1; i < 9; i = i + 1)
      private_line[i] <= private_line[i - 1];
  end

  // smoothing
  wire smooth_first = (tick >= TICK_SMOOTH_FIRST) && (tick < TICK_SMOOTH_FIRST + 9'd4);
  wire smooth_last = (tick >= TICK_SMOOTH_LAST) && (tick < TICK_SMOOTH_LAST + 9'd4);

  reg  signed [17:0] common_window [0:2];
  reg  signed [20:0] common_curve;
  reg  signed [17:0] common_centre_d1;
  reg  signed [23:0] common_weighted;
  reg  signed [17:0] common_centre_d2;
  reg  signed [19:0] common_smooth;

  reg  signed [20:0] private_curve;
  reg  signed [18:0] private_centre_d1;
  reg  signed [23:0] private_weighted;
  reg  signed [18:0] private_centre_d2;
  reg  signed [20:0] private_smooth;

  wire signed [17:0] common_left_now = smooth_first ? common_window[1] : common_window[2];
  wire signed [17:0] common_right_now = smooth_last ? common_window[1] : common_window[0];
  wire signed [20:0] common_centre = {{3{common_window[1][17]}}, common_window[1]};
  wire signed [20:0] common_left = {{3{common_left_now[17]}}, common_left_now};
  wire signed [20:0] common_right = {{3{common_right_now[17]}}, common_right_now};
  wire signed [18:0] private_left_now = smooth_first ? private_line[4] : private_line[8];
  wire signed [18:0] private_right_now = smooth_last ? private_line[4] : private_line[0];
  wire signed [20:0] private_centre = {{2{private_line[4][18]}}, private_line[4]};
  wire signed [20:0] private_left = {{2{private_left_now[18]}}, private_left_now};
  wire signed [20:0] private_right = {{2{private_right_now[18]}}, private_right_now};
  wire signed [23:0] common_offset = common_weighted >>> 4;
  wire signed [23:0] private_offset = private_weighted >>> 4;

  always @(posedge clk) begin
    if (phase == 2'd2) begin
      common_window[0] <= common;
      common_window[1] <= common_window[0];
      common_window[2] <= common_window[1];
    end

    common_curve <= common_left + common_right - (common_centre <<< 1);
    common_centre_d1 <= common_window[1];
    common_weighted <= weigh(common_curve, weight_common);
    common_centre_d2 <= common_centre_d1;
    common_smooth <= {{2{common_centre_d2[17]}}, common_centre_d2} + common_offset[19:0];

    private_curve <= private_left + private_right - (private_centre <<< 1);
    private_centre_d1 <= private_line[4];
    private_weighted <= weigh(private_curve, weight_private);
    private_centre_d2 <= private_centre_d1;
    private_smooth <= {{2{private_centre_d2[18]}}, private_centre_d2} + private_offset[20:0];
  end

  // angles at the estimates
  reg  signed [20:0] angle_sum;
  reg         [18:0] angle_new [0:3];
  reg         [18:0] angle_low [0:3];
  reg         [18:0] angle_high [0:3];

  wire [1:0] lane_angle = phase - 2'd2;
  wire [1:0] lane_collect = phase + 2'd1;

  always @(posedge clk) begin
    angle_sum <= members[lane_angle] ? common_smooth + private_smooth : 21'sd0;
    angle_new[lane_collect] <= angle_sum[18:0];
    if (phase == 2'd3) begin
      for (i = 0; i < 4; i = i + 1) begin
        angle_low[i] <= angle_high[i];
        angle_high[i] <= angle_new[i];
      end
    end
  end

  // interpolation to the samples
  wire       sample_low = (tick == TICK_INTERP_FIRST) || (tick == TICK_INTERP_FIRST + 9'd1);
  wire       sample_high = (tick == TICK_INTERP_END) || (tick == TICK_INTERP_END + 9'd1);
  wire [2:0] sample_weight = (sample_low || sample_high) ? 3'd0 : {phase, 1'b1};

  reg  [2:0]  interp_weight;
  reg  [18:0] interp_diff [0:3];
  reg  [15:0] interp_base_d1 [0:3];
  reg  [18:0] interp_part [0:3];
  reg  [15:0] interp_base_d2 [0:3];
  reg  [15:0] sample_angle [0:3];

  always @(posedge clk) begin
    interp_weight <= sample_weight;
    for (i = 0; i < 4; i = i + 1) begin
      interp_diff[i] <= (sample_high ? angle_low[i] : angle_high[i]) - (sample_low ? angle_high[i] : angle_low[i]);
      interp_base_d1[i] <= sample_low ? angle_high[i][15:0] : angle_low[i][15:0];

      interp_part[i] <= (interp_weight[2] ? {interp_diff[i][16:0], 2'b00} : 19'd0)
                      + (interp_weight[1] ? {interp_diff[i][17:0], 1'b0} : 19'd0)
                      + (interp_weight[0] ? interp_diff[i] : 19'd0)
                      + 19'd4;
      interp_base_d2[i] <= interp_base_d1[i];

      sample_angle[i] <= interp_base_d2[i] + interp_part[i][18:3];
    end
  end

  always @(*) begin
    as_wr_data0 = {sample_angle[1], sample_angle[0]};
    as_wr_data1 = {sample_angle[3], sample_angle[2]};
  end

endmodule
