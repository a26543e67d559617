module pnc_extractor #(
    parameter REF_TAPS = 48
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        x_valid,
    input  wire [31:0] x_data,
    input  wire [7:0]  x_index,
    input  wire        x_last,
    input  wire        chirp_begin,
    input  wire        chirp_parity,
    input  wire        chirp_abort,
    input  wire [31:0] tune,
    output reg         ext_done,
    output reg         ext_done_parity,
    output reg         ext_busy,
    input  wire        est_rd_bank,
    input  wire [5:0]  est_rd_index,
    output wire [23:0] est_rd_u,
    output wire [29:0] est_s1,
    output wire [36:0] est_s2
);

    localparam HALF = REF_TAPS / 2;
    localparam [8:0] FIRST_POSITION = HALF[8:0] + 9'd1;
    localparam [8:0] LAST_POSITION = HALF[8:0] + 9'd253;

    // chirp tags
    // Samples, taps and estimates carry a one-bit tag. The tag flips at a chirp's last sample, so the
    // flushing chirp and the one after it never share a tag, and an aborted chirp leaves its tag to the next.
    reg receiving;
    reg ended;
    reg chirp_tag;
    reg [1:0] tag_parity;

    wire last_in = x_valid & x_last;
    wire next_tag = chirp_tag ^ last_in;
    wire abort_tag = receiving ? chirp_tag : ~chirp_tag;
    wire [1:0] abort_kill = {2{chirp_abort & (receiving | ended)}} & {abort_tag, ~abort_tag};
    wire [1:0] begin_kill = {2{chirp_begin}} & {next_tag, ~next_tag};
    wire [1:0] kill = abort_kill | begin_kill;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            receiving <= 1'b0;
            ended <= 1'b0;
            chirp_tag <= 1'b0;
            tag_parity <= 2'b00;
        end else begin
            chirp_tag <= next_tag;
            if (chirp_begin) begin
                receiving <= 1'b1;
                ended <= 1'b0;
                tag_parity[next_tag] <= chirp_parity;
            end else if (chirp_abort) begin
                receiving <= 1'b0;
                ended <= 1'b0;
            end else if (last_in) begin
                receiving <= 1'b0;
                ended <= 1'b1;
            end
        end
    end

    // input parking
    // When the designated channel changes, a chirp's first sample can follow the previous chirp's
    // last one by 1 to 3 cycles. It waits here for the mixer, and the rest of its chirp keeps that delay.
    reg parked;
    reg parked_tag;
    reg parked_first;
    reg parked_last;
    reg [31:0] parked_data;
    reg [3:0] mix_stage;

    // a sample that comes with chirp_begin belongs to the new chirp, whatever the abort
    wire sample_kept = x_valid & (chirp_begin | ~abort_kill[chirp_tag]);
    wire sample_first = x_index == 8'd0;
    wire mixer_free = ~|mix_stage[2:0];
    wire park = sample_kept & (parked | ~mixer_free);
    wire load = mixer_free & (parked | x_valid);
    wire load_live = mixer_free & (parked ? ~kill[parked_tag] : sample_kept);
    wire load_tag = parked ? parked_tag : chirp_tag;
    wire load_first = parked ? parked_first : sample_first;
    wire load_last = parked ? parked_last : x_last;
    wire [31:0] load_data = parked ? parked_data : x_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            parked <= 1'b0;
            parked_tag <= 1'b0;
            parked_first <= 1'b0;
            parked_last <= 1'b0;
        end else if (park) begin
            parked <= 1'b1;
            parked_tag <= chirp_tag;
            parked_first <= sample_first;
            parked_last <= x_last;
        end else if (mixer_free | kill[parked_tag]) begin
            parked <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (park) begin
            parked_data <= x_data;
        end
    end

    // nco
    // The next sample's phase is summed ahead, so the input only steers a multiplexer.
    reg [31:0] nco_phase;
    reg [31:0] nco_ahead;
    reg [9:0] mix_phase;
    reg signed [15:0] mix_i;
    reg signed [15:0] mix_q;

    always @(posedge clk) begin
        nco_ahead <= nco_phase + tune;
        if (load) begin
            nco_phase <= load_first ? tune : nco_ahead;
            mix_phase <= load_first ? 10'd0 : nco_phase[31:22];
            mix_i <= load_data[31:16];
            mix_q <= load_data[15:0];
        end else if (mix_stage[0]) begin
            mix_phase[9:8] <= mix_phase[9:8] + 2'd1;
        end
    end

    // The table is read twice per sample, the second time a quarter turn on. Then sin gives C and
    // cos gives -S, so one dot product makes yI and then yQ.
    wire signed [14:0] table_sin;
    wire signed [14:0] table_cos;

    pnc_sincos u_sincos (
        .clk (clk),
        .p   (mix_phase),
        .sin (table_sin),
        .cos (table_cos)
    );

    // mix, multiplier split at bit 7 of the table value
    reg signed [23:0] dot_high;
    reg signed [23:0] dot_low;

    always @(posedge clk) begin
        dot_high <= mix_i * $signed(table_cos[14:7]) + mix_q * $signed(table_sin[14:7]);
        dot_low <= mix_i * $signed({1'b0, table_cos[6:0]}) + mix_q * $signed({1'b0, table_sin[6:0]});
    end

    wire signed [30:0] dot = {dot_high, 7'd0} + {{7{dot_low[23]}}, dot_low} + 31'sd8192;
    wire [16:0] dot_rounded = dot[30:14];
    wire [13:0] dot_fraction_unused = dot[13:0];

    // mixer control
    reg mix_tag;
    reg mix_first;
    reg mix_last;
    reg held;
    reg held_tag;
    reg held_first;
    reg held_last;
    reg [16:0] y_i;
    reg [16:0] y_q;

    wire mix_ready = mix_stage[3];
    wire candidate = mix_ready | held;
    wire candidate_tag = mix_ready ? mix_tag : held_tag;
    wire candidate_first = mix_ready ? mix_first : held_first;
    wire candidate_last = mix_ready ? mix_last : held_last;
    wire [16:0] candidate_q = mix_ready ? dot_rounded : y_q;
    wire candidate_live = candidate & ~kill[candidate_tag];
    wire shift;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mix_stage <= 4'd0;
            mix_tag <= 1'b0;
            mix_first <= 1'b0;
            mix_last <= 1'b0;
            held <= 1'b0;
            held_tag <= 1'b0;
            held_first <= 1'b0;
            held_last <= 1'b0;
        end else begin
            mix_stage <= {mix_stage[2:0] & ~{3{kill[mix_tag]}}, load_live};
            if (load) begin
                mix_tag <= load_tag;
                mix_first <= load_first;
                mix_last <= load_last;
            end
            held <= candidate_live & ~shift;
            if (mix_ready) begin
                held_tag <= mix_tag;
                held_first <= mix_first;
                held_last <= mix_last;
            end
        end
    end

    always @(posedge clk) begin
        if (mix_stage[2]) begin
            y_i <= dot_rounded;
        end
        if (mix_ready) begin
            y_q <= dot_rounded;
        end
    end

    // flush and sample positions
    // During a flush the line moves only on ticks, one every 4 cycles. A sample of the next chirp waits
    // for a tick, and a tick without one moves only the flushing chirp's taps, so the next chirp's
    // samples stay contiguous at the front.
    reg flushing;
    reg flush_tag;
    reg [8:0] flush_position;
    reg [1:0] tick_count;
    reg [8:0] sample_count;
    reg fir_start;

    wire tick = flushing & (tick_count == 2'd3);
    // A killed sample still moves the line, and enters it as invalid.
    assign shift = candidate & (flushing ? tick : ~fir_start);
    wire insert = tick & ~shift;
    wire [8:0] flush_next = flush_position + 9'd1;
    wire [8:0] candidate_position = candidate_first ? 9'd0 : sample_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flushing <= 1'b0;
            flush_tag <= 1'b0;
            flush_position <= 9'd0;
            tick_count <= 2'd0;
            sample_count <= 9'd0;
        end else begin
            tick_count <= flushing ? tick_count + 2'd1 : 2'd0;
            if (shift) begin
                sample_count <= candidate_position + 9'd1;
            end
            if (shift & candidate_last & ~kill[candidate_tag] & ~flushing) begin
                flushing <= 1'b1;
                flush_tag <= candidate_tag;
                flush_position <= 9'd255;
            end else if (tick) begin
                flush_position <= flush_next;
                flushing <= (flush_next != LAST_POSITION) & ~kill[flush_tag];
            end else if (kill[flush_tag]) begin
                flushing <= 1'b0;
            end
        end
    end

    // delay line
    wire [REF_TAPS*17-1:0] line_i;
    wire [REF_TAPS*17-1:0] line_q;
    reg [REF_TAPS-1:0] line_valid;
    reg [REF_TAPS-1:0] line_tag;

    wire [REF_TAPS-1:0] line_next_chirp = line_valid & (line_tag ^ {REF_TAPS{flush_tag}});
    wire [REF_TAPS-1:0] line_move = {REF_TAPS{shift}} | ({REF_TAPS{insert}} & ~line_next_chirp);
    wire [REF_TAPS-1:0] valid_in = {line_valid[REF_TAPS-2:0] & ~({(REF_TAPS-1){insert}} & line_next_chirp[REF_TAPS-2:0]), shift};
    wire [REF_TAPS-1:0] tag_in = {line_tag[REF_TAPS-2:0], candidate_tag};
    wire [REF_TAPS-1:0] tag_next = (line_move & tag_in) | (~line_move & line_tag);
    wire [REF_TAPS-1:0] valid_next = (line_move & valid_in) | (~line_move & line_valid);
    wire [REF_TAPS-1:0] tag_killed = (tag_next & {REF_TAPS{kill[1]}}) | (~tag_next & {REF_TAPS{kill[0]}});

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_valid <= {REF_TAPS{1'b0}};
            line_tag <= {REF_TAPS{1'b0}};
        end else begin
            line_valid <= valid_next & ~tag_killed;
            line_tag <= tag_next;
        end
    end

    // taps
    wire [REF_TAPS*17-1:0] line_i_in = {line_i[(REF_TAPS-1)*17-1:0], y_i};
    wire [REF_TAPS*17-1:0] line_q_in = {line_q[(REF_TAPS-1)*17-1:0], candidate_q};

    genvar k;
    generate
        for (k = 0; k < REF_TAPS; k = k + 1) begin : g_tap
            pnc_gated_register #(
                .WIDTH (34)
            ) u_tap (
                .clk    (clk),
                .enable (line_move[k]),
                .d      ({line_q_in[k*17 +: 17], line_i_in[k*17 +: 17]}),
                .q      ({line_q[k*17 +: 17], line_i[k*17 +: 17]})
            );
        end
    endgenerate

    // estimate due
    reg fir_live;
    reg fir_tag;
    reg [5:0] fir_index;

    wire [8:0] due_position = tick ? flush_next : candidate_position;
    wire [7:0] due_offset = due_position[7:0] - FIRST_POSITION[7:0];
    wire due_tag = tick ? flush_tag : candidate_tag;
    wire due = (tick | shift) & (due_position >= FIRST_POSITION) & (due_offset[1:0] == 2'd0) & ~kill[due_tag];

    // filter
    wire [REF_TAPS-1:0] tap_use = line_valid & ~(line_tag ^ {REF_TAPS{fir_tag}});
    wire fir_done;
    wire signed [17:0] fir_i;
    wire signed [17:0] fir_q;

    pnc_fir #(
        .TAPS (REF_TAPS)
    ) u_fir (
        .clk     (clk),
        .rst_n   (rst_n),
        .start   (fir_start),
        .taps_i  (line_i),
        .taps_q  (line_q),
        .tap_use (tap_use),
        .v_valid (fir_done),
        .v_i     (fir_i),
        .v_q     (fir_q)
    );

    // cordic
    reg cordic_live;
    reg cordic_tag;
    reg [5:0] cordic_index;
    wire cordic_done;
    wire [15:0] cordic_phase;
    wire cordic_start = fir_done & fir_live;

    pnc_cordic u_cordic (
        .clk   (clk),
        .rst_n (rst_n),
        .start (cordic_start),
        .v_i   (fir_i),
        .v_q   (fir_q),
        .done  (cordic_done),
        .phase (cordic_phase)
    );

    // unwrap and line-fit sums
    // The low half of u is always the latest phase, so only the high half is summed, and it moves by
    // at most one.
    reg unwrap_live;
    reg unwrap_tag;
    reg [5:0] unwrap_index;
    reg signed [23:0] last_u;

    wire unwrap_now = cordic_done & cordic_live & ~kill[cordic_tag];
    wire [16:0] phase_step = {1'b0, cordic_phase} - {1'b0, last_u[15:0]};
    wire forward = phase_step[16] & ~phase_step[15];
    wire backward = ~phase_step[16] & phase_step[15];
    wire [14:0] phase_step_unused = phase_step[14:0];
    wire [7:0] turns = last_u[23:16] + {{7{backward}}, forward | backward};
    wire [23:0] unwrapped = (cordic_index == 6'd0) ? {{8{cordic_phase[15]}}, cordic_phase} : {turns, cordic_phase};
    wire done_now = unwrap_live & ~kill[unwrap_tag] & (unwrap_index == 6'd63);

    // t = 2j - 63 as a 7-bit signed number
    wire signed [6:0] fit_weight = {~unwrap_index[5], unwrap_index[4:0], 1'b1};
    wire signed [30:0] weighted_u = last_u * fit_weight;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fir_start <= 1'b0;
            fir_live <= 1'b0;
            fir_tag <= 1'b0;
            fir_index <= 6'd0;
            cordic_live <= 1'b0;
            cordic_tag <= 1'b0;
            cordic_index <= 6'd0;
            unwrap_live <= 1'b0;
            unwrap_tag <= 1'b0;
            unwrap_index <= 6'd0;
            ext_done <= 1'b0;
            ext_done_parity <= 1'b0;
            ext_busy <= 1'b0;
        end else begin
            fir_start <= due;
            if (due) begin
                fir_live <= 1'b1;
                fir_tag <= due_tag;
                fir_index <= due_offset[7:2];
            end else if (fir_done | kill[fir_tag]) begin
                fir_live <= 1'b0;
            end

            if (cordic_start) begin
                cordic_live <= ~kill[fir_tag];
                cordic_tag <= fir_tag;
                cordic_index <= fir_index;
            end else if (cordic_done | kill[cordic_tag]) begin
                cordic_live <= 1'b0;
            end

            unwrap_live <= unwrap_now;
            if (unwrap_now) begin
                unwrap_tag <= cordic_tag;
                unwrap_index <= cordic_index;
            end

            ext_done <= done_now;
            if (done_now) begin
                ext_done_parity <= tag_parity[unwrap_tag];
            end

            ext_busy <= chirp_begin | receiving | parked | (|mix_stage) | held
                      | flushing | fir_live | cordic_live | unwrap_live;
        end
    end

    // estimate buffers
    wire [29:0] s1_bank [0:1];
    wire [36:0] s2_bank [0:1];

    wire unwrap_parity = tag_parity[unwrap_tag];

    // Data enables leave out the kill to keep it off the wide fan-outs. A killed estimate can only
    // write its own chirp's bank, and the next chirp starts its unwrap afresh.
    wire unwrap_load = cordic_done & cordic_live;

    always @(posedge clk) begin
        if (unwrap_load) begin
            last_u <= unwrapped;
        end
    end

    // line-fit sums of each bank
    genvar b;
    generate
        for (b = 0; b < 2; b = b + 1) begin : g_sums
            wire write = unwrap_live & (unwrap_parity == b);
            wire [29:0] s1_next = ((unwrap_index == 6'd0) ? 30'd0 : s1_bank[b]) + {{6{last_u[23]}}, last_u};
            wire [36:0] s2_next = ((unwrap_index == 6'd0) ? 37'd0 : s2_bank[b]) + {{6{weighted_u[30]}}, weighted_u};

            pnc_gated_register #(
                .WIDTH (67)
            ) u_sums (
                .clk    (clk),
                .enable (write),
                .d      ({s2_next, s1_next}),
                .q      ({s2_bank[b], s1_bank[b]})
            );
        end
    endgenerate

    // bank words
    wire [6:0] unwrap_address = {unwrap_parity, unwrap_index};
    wire [23:0] bank_word [0:127];

    genvar w;
    generate
        for (w = 0; w < 128; w = w + 1) begin : g_word
            pnc_gated_register #(
                .WIDTH (24)
            ) u_word (
                .clk    (clk),
                .enable (unwrap_live & (unwrap_address == w)),
                .d      (last_u),
                .q      (bank_word[w])
            );
        end
    endgenerate

    assign est_rd_u = bank_word[{est_rd_bank, est_rd_index}];
    assign est_s1 = s1_bank[est_rd_bank];
    assign est_s2 = s2_bank[est_rd_bank];

endmodule
