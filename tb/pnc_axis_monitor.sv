`timescale 1ns/1ps

module pnc_axis_monitor (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         tvalid,
    input  logic         tready,
    input  logic [255:0] tdata,
    input  logic         tlast,
    input  logic [13:0]  tuser,
    output int           errors,
    output logic         taken,
    output logic [255:0] taken_data,
    output logic         taken_last,
    output logic [13:0]  taken_user,
    output int           taken_index
);

  bit armed = 1'b0;
  bit have_prev = 1'b0;
  bit reset_pending = 1'b0;
  logic rst_at_edge = 1'b0;
  logic prev_rst_n = 1'b0;
  logic prev_valid = 1'b0;
  logic prev_ready = 1'b0;
  logic prev_last = 1'b0;
  logic [255:0] prev_data = '0;
  logic [13:0] prev_user = '0;
  int beat = 0;
  logic [13:0] first_user = '0;
  logic [1:0] odd_absent = '0;

  initial begin
    errors = 0;
    taken = 1'b0;
    taken_data = '0;
    taken_last = 1'b0;
    taken_user = '0;
    taken_index = 0;
  end

  function automatic void error(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %t stream: %s", $realtime, message);
  endfunction

  // beats are judged only after the first reset has acted
  // from a random start the first reset has no falling edge at the flops, so it is judged from its third clock edge
  always @(negedge rst_n) begin
    if (!armed) begin
      repeat (3) @(posedge clk);
      armed = 1'b1;
    end else begin
      // a beat taken at the edge before the reset still counts, so the packet restarts at the next sample
      reset_pending = 1'b1;
      #0.5;
      if (tvalid !== 1'b0)
        error("m_axis_tvalid still high 0.5 ns after out_rst_n fell");
    end
  end

  always @(posedge clk) rst_at_edge = rst_n;

  // sampled 2 ns after the edge, once the testbench has driven tready
  always @(posedge clk) begin
    #2;
    taken = 1'b0;
    if (armed && have_prev) begin
      if (prev_valid === 1'b1 && prev_ready === 1'b1 && rst_at_edge === 1'b1)
        take_beat();
      if (reset_pending) begin
        beat = 0;
        reset_pending = 1'b0;
      end
      if (prev_valid === 1'b1 && prev_ready !== 1'b1 && prev_rst_n === 1'b1 && rst_n === 1'b1) begin
        if (tvalid !== 1'b1)
          error($sformatf("m_axis_tvalid fell without a handshake at beat %0d", beat));
        else if (tdata !== prev_data || tlast !== prev_last || tuser !== prev_user)
          error($sformatf("beat %0d changed while waiting for tready (tdata %0s, tlast %0s, tuser %h to %h)",
                          beat, tdata === prev_data ? "held" : "changed",
                          tlast === prev_last ? "held" : "changed", prev_user, tuser));
      end
    end
    if (armed) begin
      if (rst_n === 1'b0 && tvalid !== 1'b0)
        error("m_axis_tvalid high under out_rst_n");
      if (rst_n === 1'b1 && $isunknown(tvalid))
        error("m_axis_tvalid unknown");
      if (tvalid === 1'b1 && ($isunknown(tdata) || $isunknown(tlast) || $isunknown(tuser)))
        error($sformatf("unknown tdata, tlast or tuser with tvalid at beat %0d", beat));
    end
    prev_valid = tvalid;
    prev_ready = tready;
    prev_last = tlast;
    prev_data = tdata;
    prev_user = tuser;
    prev_rst_n = rst_n;
    have_prev = 1'b1;
  end

  task automatic take_beat();
    taken = 1'b1;
    taken_data = prev_data;
    taken_last = prev_last;
    taken_user = prev_user;
    taken_index = beat;

    // packet framing
    if (beat == 0) begin
      if (prev_user[0] !== 1'b1)
        error("first beat of a packet without tuser[0]");
      first_user = prev_user;
    end else begin
      if (prev_user[0] !== 1'b0)
        error($sformatf("tuser[0] set on beat %0d", beat));
      if (prev_user[13:6] !== first_user[13:6])
        error($sformatf("chirp number changed within a packet at beat %0d (%0d, first %0d)",
                        beat, prev_user[13:6], first_user[13:6]));
      if (prev_user[2:1] !== first_user[2:1])
        error($sformatf("txid changed within a packet at beat %0d", beat));
      if (beat == 1)
        odd_absent = prev_user[5:4];
      else if (beat % 2 == 0 && prev_user[5:4] !== first_user[5:4])
        error($sformatf("absent bits of lanes 0 and 1 changed at beat %0d", beat));
      else if (beat % 2 == 1 && prev_user[5:4] !== odd_absent)
        error($sformatf("absent bits of lanes 2 and 3 changed at beat %0d", beat));
    end
    if (prev_user[3] === 1'b1 && prev_last !== 1'b1)
      error($sformatf("tuser[3] set on beat %0d without tlast", beat));
    if (prev_last === 1'b1 && beat % 2 == 0)
      error($sformatf("tlast on even beat %0d", beat));
    if (beat == 511 && prev_last !== 1'b1)
      error("beat 511 without tlast");

    beat = prev_last === 1'b1 || beat >= 511 ? 0 : beat + 1;
  endtask

endmodule
