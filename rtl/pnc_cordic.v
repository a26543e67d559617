module pnc_cordic (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               start,
    input  wire signed [17:0] v_i,
    input  wire signed [17:0] v_q,
    output reg                done,
    output wire [15:0]        phase
);

    function automatic [15:0] arctangent;
        input [3:0] index;
        begin
            case (index)
                4'd0: arctangent = 16'd8192;
                4'd1: arctangent = 16'd4836;
                4'd2: arctangent = 16'd2555;
                4'd3: arctangent = 16'd1297;
                4'd4: arctangent = 16'd651;
                4'd5: arctangent = 16'd326;
                4'd6: arctangent = 16'd163;
                4'd7: arctangent = 16'd81;
                4'd8: arctangent = 16'd41;
                4'd9: arctangent = 16'd20;
                4'd10: arctangent = 16'd10;
                4'd11: arctangent = 16'd5;
                4'd12: arctangent = 16'd3;
                default: arctangent = 16'd1;
            endcase
        end
    endfunction

    reg signed [20:0] x;
    reg signed [20:0] y;
    reg [15:0] z;
    reg [3:0] step;
    reg busy;

    // iteration count
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            step <= 4'd0;
            done <= 1'b0;
        end else begin
            done <= busy & (step == 4'd14);
            if (start) begin
                busy <= 1'b1;
                step <= 4'd0;
            end else if (busy) begin
                busy <= step != 4'd14;
                step <= step + 4'd1;
            end
        end
    end

    // pre-rotation into the right half-plane, then one micro-rotation per cycle
    wire signed [20:0] load_i = {{3{v_i[17]}}, v_i};
    wire signed [20:0] load_q = {{3{v_q[17]}}, v_q};
    wire signed [20:0] x_shifted = x >>> step;
    wire signed [20:0] y_shifted = y >>> step;

    always @(posedge clk) begin
        if (start) begin
            x <= v_i[17] ? -load_i : load_i;
            y <= v_i[17] ? -load_q : load_q;
            z <= v_i[17] ? 16'h8000 : 16'h0000;
        end else if (busy && !y[20]) begin
            x <= x + y_shifted;
            y <= y - x_shifted;
            z <= z + arctangent(step);
        end else if (busy) begin
            x <= x - y_shifted;
            y <= y + x_shifted;
            z <= z - arctangent(step);
        end
    end

    assign phase = z;

endmodule
