module pnc_rotator (
  input              clk,
  input              rst_n,
  input              step,
  input      [10:0]  step_addr,
  input              step_member,
  output reg         ring_rd_en,
  output reg [10:0]  ring_rd_addr,
  input      [31:0]  ring_rd_data,
  input              angle_load,
  input      [15:0]  angle,
  input              pack_en,
  input      [1:0]   pack_slot,
  input              pack_write,
  input              pack_close,
  input              pack_first,
  input              pack_last,
  input      [7:0]   pack_chirp,
  input      [1:0]   pack_txid,
  input              pack_member,
  output reg         wr_en,
  output reg [127:0] wr_data,
  output reg         wr_first,
  output reg         wr_last,
  output reg         wr_absent,
  output reg         wr_overflow,
  output reg [7:0]   wr_chirp,
  output reg [1:0]   wr_txid
);

  // ring read
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ring_rd_en <= 1'b0;
    else
      ring_rd_en <= step && step_member;
  end

  always @(posedge clk) begin
    if (step)
      ring_rd_addr <= step_addr;
  end

  // table phase of the negated angle
  reg  [9:0]  table_phase;
  wire [15:0] negated = ~angle + 16'd33;
  wire signed [14:0] sin_value;
  wire signed [14:0] cos_value;

  always @(posedge clk) begin
    if (angle_load)
      table_phase <= negated[15:6];
  end

  pnc_sincos u_sincos (
    .clk (clk),
    .p   (table_phase),
    .sin (sin_value),
    .cos (cos_value)
  );

  // partial products, each factor split into a signed upper and an unsigned lower byte
  wire signed [15:0] x_i = ring_rd_data[31:16];
  wire signed [15:0] x_q = ring_rd_data[15:0];
  wire signed [8:0]  cos_low = {1'b0, cos_value[7:0]};
  wire signed [6:0]  cos_high = cos_value[14:8];
  wire signed [8:0]  sin_low = {1'b0, sin_value[7:0]};
  wire signed [6:0]  sin_high = sin_value[14:8];

  reg signed [24:0] ic_low;
  reg signed [22:0] ic_high;
  reg signed [24:0] qs_low;
  reg signed [22:0] qs_high;
  reg signed [24:0] is_low;
  reg signed [22:0] is_high;
  reg signed [24:0] qc_low;
  reg signed [22:0] qc_high;

  always @(posedge clk) begin
    ic_low <= x_i * cos_low;
    ic_high <= x_i * cos_high;
    qs_low <= x_q * sin_low;
    qs_high <= x_q * sin_high;
    is_low <= x_i * sin_low;
    is_high <= x_i * sin_high;
    qc_low <= x_q * cos_low;
    qc_high <= x_q * cos_high;
  end

  // sums with the rounding constant
  reg signed [31:0] sum_i;
  reg signed [31:0] sum_q;

  wire signed [31:0] ic_low_w = {{7{ic_low[24]}}, ic_low};
  wire signed [31:0] ic_high_w = {{1{ic_high[22]}}, ic_high, 8'd0};
  wire signed [31:0] qs_low_w = {{7{qs_low[24]}}, qs_low};
  wire signed [31:0] qs_high_w = {{1{qs_high[22]}}, qs_high, 8'd0};
  wire signed [31:0] is_low_w = {{7{is_low[24]}}, is_low};
  wire signed [31:0] is_high_w = {{1{is_high[22]}}, is_high, 8'd0};
  wire signed [31:0] qc_low_w = {{7{qc_low[24]}}, qc_low};
  wire signed [31:0] qc_high_w = {{1{qc_high[22]}}, qc_high, 8'd0};

  always @(posedge clk) begin
    sum_i <= ic_high_w + ic_low_w - qs_high_w - qs_low_w + 32'sd8192;
    sum_q <= is_high_w + is_low_w + qc_high_w + qc_low_w + 32'sd8192;
  end

  // rounding and saturation
  function [15:0] sat16;
    input [31:0] value;
    begin
      if (value[31:29] == 3'b000 || value[31:29] == 3'b111)
        sat16 = value[29:14];
      else if (value[31])
        sat16 = 16'h8000;
      else
        sat16 = 16'h7fff;
    end
  endfunction

  wire [31:0] rotated = pack_member ? {sat16(sum_i), sat16(sum_q)} : 32'd0;

  // entry packing
  always @(posedge clk) begin
    if (pack_en) begin
      if (pack_close)
        wr_data <= 128'd0;
      else begin
        case (pack_slot)
          2'd0: wr_data[31:0] <= rotated;
          2'd1: wr_data[63:32] <= rotated;
          2'd2: wr_data[95:64] <= rotated;
          default: wr_data[127:96] <= rotated;
        endcase
      end
    end
    if (pack_en && pack_write) begin
      wr_first <= pack_first;
      wr_last <= pack_last;
      wr_absent <= !pack_member;
      wr_overflow <= pack_close;
      wr_chirp <= pack_chirp;
      wr_txid <= pack_txid;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      wr_en <= 1'b0;
    else
      wr_en <= pack_en && pack_write;
  end

endmodule
