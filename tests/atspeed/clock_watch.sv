`timescale 1ns/1ps

module clock_watch #(
    parameter real MIN_WIDTH = 4.0
) (
    input wire clk,
    input wire active
);

    integer rises = 0;
    integer runts = 0;
    realtime last_rise = 0.0;
    realtime prev_rise = 0.0;
    realtime last_fall = 0.0;

    // only whole transitions count, not the first step out of X
    reg level = 1'b0;

    always @(posedge clk) begin
        if (level === 1'b0 && clk === 1'b1 && active && $realtime - last_fall < MIN_WIDTH) begin
            runts = runts + 1;
            $display("ERROR %0.3f ns: low phase of %0.3f ns on %m", $realtime, $realtime - last_fall);
        end
        if (clk === 1'b1) begin
            prev_rise = last_rise;
            last_rise = $realtime;
            rises = rises + 1;
        end
        level = clk;
    end

    always @(negedge clk) begin
        if (level === 1'b1 && clk === 1'b0 && active && $realtime - last_rise < MIN_WIDTH) begin
            runts = runts + 1;
            $display("ERROR %0.3f ns: high phase of %0.3f ns on %m", $realtime, $realtime - last_rise);
        end
        if (clk === 1'b0) last_fall = $realtime;
        level = clk;
    end

endmodule
