module pnc_ingest (
  input             clk_free,
  input             clk_lane,
  input             rst_n,

  input      [31:0] smp_data,
  input             smp_valid,
  input             smp_start,
  input      [1:0]  smp_txid,

  output            start_word,
  output     [1:0]  start_txid,
  output            incomplete,
  output     [9:0]  word_index,
  input             accept,
  input             drop,
  input      [1:0]  accept_bank,
  input             accept_parity,
  input      [1:0]  accept_desig,
  input      [31:0] accept_tune,

  output reg        ring_wr_en,
  output reg [10:0] ring_wr_addr,
  output reg [31:0] ring_wr_data,

  output reg        x_valid,
  output reg [31:0] x_data,
  output reg [7:0]  x_index,
  output reg        x_last,
  output reg        chirp_begin,
  output            chirp_parity,
  output reg        chirp_abort,
  output     [31:0] tune
);

  // port registers
  reg        in_valid;
  reg        in_start;
  reg [1:0]  in_txid;
  reg [31:0] in_data;

  always @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_start <= 1'b0;
    end else begin
      in_valid <= smp_valid;
      in_start <= smp_start;
    end
  end

  always @(posedge clk_free) begin
    in_txid <= smp_txid;
    in_data <= smp_data;
  end

  assign start_word = in_valid && in_start;
  assign start_txid = in_txid;

  // second stage, where the sequencer's answer to a start word arrives
  reg        mid_valid;
  reg        mid_start;
  wire [31:0] mid_data;

  always @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      mid_valid <= 1'b0;
      mid_start <= 1'b0;
    end else begin
      mid_valid <= in_valid;
      mid_start <= in_start;
    end
  end

  // The sample pins may toggle between frames, so the data stages load only on a valid word,
  // behind leaf gates, and stay still while the lanes are idle.
  pnc_gated_register #(
    .WIDTH (32)
  ) u_mid_data (
    .clk    (clk_free),
    .enable (in_valid),
    .d      (in_data),
    .q      (mid_data)
  );

  // word count
  reg        counting;
  reg [9:0]  count;
  reg        at_last;
  reg [9:0]  last_index;

  wire mid_first = mid_valid && mid_start;
  wire mid_word = mid_valid && !mid_start;
  wire counted = counting && !drop && mid_word;

  reg        out_write;
  reg        out_begin;
  reg        out_abort;
  reg [9:0]  out_index;
  wire [31:0] out_data;

  always @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      counting <= 1'b0;
      count <= 10'd0;
      at_last <= 1'b0;
      last_index <= 10'd0;
      out_write <= 1'b0;
      out_begin <= 1'b0;
      out_abort <= 1'b0;
    end else begin
      out_abort <= counting && (drop || mid_first);
      out_begin <= mid_first && accept;
      out_write <= (mid_first && accept) || counted;

      if (mid_first) begin
        counting <= accept;
        count <= {9'd0, accept};
        at_last <= 1'b0;
        if (accept)
          last_index <= 10'd0;
      end else if (drop) begin
        counting <= 1'b0;
      end else if (counted) begin
        counting <= !at_last;
        count <= count + 10'd1;
        at_last <= (count == 10'd1022);
        last_index <= count;
      end
    end
  end

  always @(posedge clk_free)
    out_index <= mid_first ? 10'd0 : count;

  pnc_gated_register #(
    .WIDTH (32)
  ) u_out_data (
    .clk    (clk_free),
    .enable (mid_valid),
    .d      (mid_data),
    .q      (out_data)
  );

  // A start word can follow the last word directly, so the sequencer
  // must see a word that completes the chirp while it is still here.
  assign incomplete = counting && !(mid_word && at_last);
  assign word_index = last_index;

  // settings of the chirp that begins next
  reg [1:0]  pend_bank;
  reg        pend_parity;
  reg [1:0]  pend_desig;
  reg [31:0] pend_tune;

  always @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      pend_bank <= 2'd0;
      pend_parity <= 1'b0;
      pend_desig <= 2'd0;
      pend_tune <= 32'd0;
    end else if (mid_first && accept) begin
      pend_bank <= accept_bank;
      pend_parity <= accept_parity;
      pend_desig <= accept_desig;
      pend_tune <= accept_tune;
    end
  end

  // lane branch
  reg [1:0]  act_bank;
  reg        act_parity;
  reg [1:0]  act_desig;
  reg [31:0] act_tune;

  wire [1:0] bank_now = out_begin ? pend_bank : act_bank;
  wire [1:0] desig_now = out_begin ? pend_desig : act_desig;
  wire [1:0] bank_sum = bank_now + {1'b0, out_index[9]};
  wire [1:0] ring_bank = (bank_now == 2'd2 && out_index[9]) ? 2'd0 : bank_sum;
  wire       tap = out_write && (out_index[1:0] == desig_now);

  always @(posedge clk_lane or negedge rst_n) begin
    if (!rst_n) begin
      act_bank <= 2'd0;
      act_parity <= 1'b0;
      act_desig <= 2'd0;
      act_tune <= 32'd0;
      ring_wr_en <= 1'b0;
      x_valid <= 1'b0;
      x_last <= 1'b0;
      chirp_begin <= 1'b0;
      chirp_abort <= 1'b0;
    end else begin
      if (out_begin) begin
        act_bank <= pend_bank;
        act_parity <= pend_parity;
        act_desig <= pend_desig;
        act_tune <= pend_tune;
      end
      ring_wr_en <= out_write;
      x_valid <= tap;
      x_last <= tap && (out_index[9:2] == 8'd255);
      chirp_begin <= out_begin;
      chirp_abort <= out_abort;
    end
  end

  always @(posedge clk_lane) begin
    if (out_write) begin
      ring_wr_addr <= {ring_bank, out_index[8:0]};
      ring_wr_data <= out_data;
    end
    if (tap) begin
      x_data <= out_data;
      x_index <= out_index[9:2];
    end
  end

  assign chirp_parity = act_parity;
  assign tune = act_tune;

endmodule
