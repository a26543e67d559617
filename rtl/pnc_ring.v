module pnc_ring (
  input         clk_lane,
  input         clk_rot,
  input         rst_n,
  input         ring_wr_en,
  input  [10:0] ring_wr_addr,
  input  [31:0] ring_wr_data,
  input         ring_rd_en,
  input  [10:0] ring_rd_addr,
  output [31:0] ring_rd_data
);

  // write port registers, one set of select and address per bank
  reg [2:0]  wr_csb;
  reg [8:0]  wr_addr0;
  reg [8:0]  wr_addr1;
  reg [8:0]  wr_addr2;
  reg [31:0] wr_data;

  wire [2:0] wr_hit;

  assign wr_hit[0] = ring_wr_en && (ring_wr_addr[10:9] == 2'd0);
  assign wr_hit[1] = ring_wr_en && (ring_wr_addr[10:9] == 2'd1);
  assign wr_hit[2] = ring_wr_en && (ring_wr_addr[10:9] == 2'd2);

  always @(posedge clk_lane or negedge rst_n) begin
    if (!rst_n)
      wr_csb <= 3'b111;
    else
      wr_csb <= ~wr_hit;
  end

  // an address only moves when its bank is written
  always @(posedge clk_lane) begin
    if (wr_hit[0])
      wr_addr0 <= ring_wr_addr[8:0];
    if (wr_hit[1])
      wr_addr1 <= ring_wr_addr[8:0];
    if (wr_hit[2])
      wr_addr2 <= ring_wr_addr[8:0];
    if (ring_wr_en)
      wr_data <= ring_wr_data;
  end

  // read select, unselected banks see a still address
  wire [2:0] rd_hit;

  assign rd_hit[0] = ring_rd_en && (ring_rd_addr[10:9] == 2'd0);
  assign rd_hit[1] = ring_rd_en && (ring_rd_addr[10:9] == 2'd1);
  assign rd_hit[2] = ring_rd_en && (ring_rd_addr[10:9] == 2'd2);

  // banks
  wire [31:0] dout0;
  wire [31:0] dout1;
  wire [31:0] dout2;

  pnc_sram u_bank0 (
    .clk0   (clk_lane),
    .csb0   (wr_csb[0]),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (wr_addr0),
    .din0   (wr_data),
    .clk1   (clk_rot),
    .csb1   (!rd_hit[0]),
    .addr1  (ring_rd_addr[8:0] & {9{rd_hit[0]}}),
    .dout1  (dout0)
  );

  pnc_sram u_bank1 (
    .clk0   (clk_lane),
    .csb0   (wr_csb[1]),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (wr_addr1),
    .din0   (wr_data),
    .clk1   (clk_rot),
    .csb1   (!rd_hit[1]),
    .addr1  (ring_rd_addr[8:0] & {9{rd_hit[1]}}),
    .dout1  (dout1)
  );

  pnc_sram u_bank2 (
    .clk0   (clk_lane),
    .csb0   (wr_csb[2]),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (wr_addr2),
    .din0   (wr_data),
    .clk1   (clk_rot),
    .csb1   (!rd_hit[2]),
    .addr1  (ring_rd_addr[8:0] & {9{rd_hit[2]}}),
    .dout1  (dout2)
  );

  // The macros drive dout after the falling edge, so these flops sit at
  // the pins with no logic in front and take every edge.
  reg [31:0] capture0;
  reg [31:0] capture1;
  reg [31:0] capture2;

  always @(posedge clk_rot) begin
    capture0 <= dout0;
    capture1 <= dout1;
    capture2 <= dout2;
  end

  // bank select two edges after the address
  reg        rd_valid1;
  reg        rd_valid2;
  reg [1:0]  rd_bank1;
  reg [1:0]  rd_bank2;
  reg [31:0] rd_data;

  always @(posedge clk_rot or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid1 <= 1'b0;
      rd_valid2 <= 1'b0;
      rd_bank1 <= 2'd0;
      rd_bank2 <= 2'd0;
    end else begin
      rd_valid1 <= ring_rd_en;
      rd_valid2 <= rd_valid1;
      if (ring_rd_en)
        rd_bank1 <= ring_rd_addr[10:9];
      rd_bank2 <= rd_bank1;
    end
  end

  always @(posedge clk_rot) begin
    if (rd_valid2) begin
      case (rd_bank2)
        2'd0:    rd_data <= capture0;
        2'd1:    rd_data <= capture1;
        default: rd_data <= capture2;
      endcase
    end
  end

  assign ring_rd_data = rd_data;

endmodule
