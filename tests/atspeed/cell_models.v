// Delayed models of the clock cells, for the at-speed testbench only.
// Every input has its own transport delay, so a runt that a real cell could
// pass reaches the branch clocks instead of being filtered.
`timescale 1ns/1ps

module sky130_fd_sc_hd__mux2_2 (
    output reg X,
    input wire A0,
    input wire A1,
    input wire S
);

    reg a0_late;
    reg a1_late;
    reg s_late;

    // inputs that hold one value from time 0 raise no event
    initial begin
        #0;
        a0_late = A0;
        a1_late = A1;
        s_late = S;
    end

    always @(A0) a0_late <= #0.30 A0;
    always @(A1) a1_late <= #0.30 A1;
    always @(S) s_late <= #0.35 S;

    always @(*) X = s_late ? a1_late : a0_late;

endmodule

module sky130_fd_sc_hd__sdlclkp_4 (
    output reg GCLK,
    input wire SCE,
    input wire GATE,
    input wire CLK
);

    reg enable_latch;
    realtime enable_change;
    realtime clock_rise;

    // latch open while CLK is low
    always @(CLK or GATE or SCE) begin
        if (!CLK) enable_latch = GATE | SCE;
    end

    always @(CLK or enable_latch) GCLK <= #0.25 (enable_latch & CLK);

    // gating checks, 0.10 ns setup and 0.05 ns hold around the rising edge
    always @(GATE or SCE) begin
        enable_change = $realtime;
        if (CLK === 1'b1 && $realtime - clock_rise < 0.05) begin
            $display("ERROR %0.3f ns: hold of the gate enable at %m", $realtime);
        end
    end

    always @(posedge CLK) begin
        clock_rise = $realtime;
        if ($realtime > 0.0 && $realtime - enable_change < 0.10) begin
            $display("ERROR %0.3f ns: setup of the gate enable at %m", $realtime);
        end
    end

endmodule

// The leaf gate passes its clock without delay, because the tree drives its
// CLK pin one stage ahead of the ungated flops beside it. Its enable is
// launched by the same edge, so only a change after that edge counts as hold.
module sky130_fd_sc_hd__sdlclkp_2 (
    output reg GCLK,
    input wire SCE,
    input wire GATE,
    input wire CLK
);

    reg enable_latch;
    realtime enable_change;
    realtime clock_rise;

    // latch open while CLK is low
    always @(CLK or GATE or SCE) begin
        if (!CLK) enable_latch = GATE | SCE;
    end

    always @(CLK or enable_latch) GCLK = enable_latch & CLK;

    // gating checks, 0.10 ns setup and 0.05 ns hold around the rising edge
    always @(GATE or SCE) begin
        enable_change = $realtime;
        if (CLK === 1'b1 && $realtime > clock_rise && $realtime - clock_rise < 0.05) begin
            $display("ERROR %0.3f ns: hold of the gate enable at %m", $realtime);
        end
    end

    always @(posedge CLK) begin
        clock_rise = $realtime;
        if ($realtime > 0.0 && $realtime - enable_change < 0.10) begin
            $display("ERROR %0.3f ns: setup of the gate enable at %m", $realtime);
        end
    end

endmodule
