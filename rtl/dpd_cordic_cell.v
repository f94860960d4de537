// CORDIC cell

module dpd_cordic_cell (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         load,
    input         hold_p,
    input         linear,
    input         own_sign,
    input         sign_in,
    input  [19:0] load_p,
    input  [19:0] load_b,
    input  [19:0] operand,
    output [25:0] p,
    output [19:0] b,
    output        sign_used,
    output        stepping
);

    localparam [19:0] LINEAR_WEIGHT = 20'h40000;

    reg         active;
    reg  [2:0]  step_low;
    reg  [5:0]  step_high;
    reg         linear_q;
    reg         own_sign_q;
    reg  [25:0] p_q;
    reg  [19:0] b_q;
    reg  [19:0] operand_q;

    // Add with a Han-Carlson prefix tree, carry out on top
    // It is written as a function rather than a module, so that synthesis maps
    // it together with the registers around it and keeps its depth.
    function [26:0] prefix_add;
        input [25:0] left;
        input [25:0] right;
        input        carry_in;
        reg   [25:0] half;
        reg   [25:0] spans;
        reg   [25:0] carries;
        begin
            half = left ^ right;
            spans = half;
            carries = (left & right) | {25'd0, half[0] & carry_in};
            carries = carries | (spans & (carries << 1) & 26'h2aaaaaa);
            spans = spans & ((spans << 1) | 26'h1555555);
            carries = carries | (spans & (carries << 2) & 26'h2aaaaaa);
            spans = spans & ((spans << 2) | 26'h1555555);
            carries = carries | (spans & (carries << 4) & 26'h2aaaaaa);
            spans = spans & ((spans << 4) | 26'h1555555);
            carries = carries | (spans & (carries << 8) & 26'h2aaaaaa);
            spans = spans & ((spans << 8) | 26'h1555555);
            carries = carries | (spans & (carries << 16) & 26'h2aaaaaa);
            carries = carries | (spans & (carries << 1) & 26'h1555554);
            prefix_add = {carries[25], half ^ {carries[24:0], carry_in}};
        end
    endfunction
    // Count 18 micro-rotations as 3 x high + low, both one-hot, so that the
    // shifters see registered selects
    always @(posedge clk) begin
        if (!rst_n) begin
            active <= 1'b0;
            step_low <= 3'b001;
            step_high <= 6'b000001;
        end else if (load) begin
            active <= 1'b1;
            step_low <= 3'b001;
            step_high <= 6'b000001;
        end else if (active) begin
            active <= !(step_low[2] && step_high[5]);
            step_low <= {step_low[1:0], step_low[2]};
            if (step_low[2]) begin
                step_high <= {step_high[4:0], step_high[5]};
            end
        end
    end

    // Capture mode at load
    always @(posedge clk) begin
        if (!rst_n) begin
            linear_q <= 1'b0;
            own_sign_q <= 1'b0;
        end else if (load) begin
            linear_q <= linear;
            own_sign_q <= own_sign;
        end
    end

    // Pick the direction
    wire negative = own_sign_q ? b_q[19] : sign_in;

    // Shift the cross terms by the step
    wire signed [21:0] cross_b = linear_q ? {operand_q, 2'b00} : {{2{b_q[19]}}, b_q};
    wire signed [19:0] cross_p = linear_q ? LINEAR_WEIGHT : p_q[19:0];

    // Keep each arithmetic shift in its own signed wire, since an unsigned
    // operand in the same expression would turn it into a logical shift
    wire signed [21:0] cross_b1 = cross_b >>> 1;
    wire signed [21:0] cross_b2 = cross_b >>> 2;
    wire signed [19:0] cross_p1 = cross_p >>> 1;
    wire signed [19:0] cross_p2 = cross_p >>> 2;

    wire signed [21:0] fine_b = ({22{step_low[0]}} & cross_b) | ({22{step_low[1]}} & cross_b1) | ({22{step_low[2]}} & cross_b2);
    wire signed [19:0] fine_p = ({20{step_low[0]}} & cross_p) | ({20{step_low[1]}} & cross_p1) | ({20{step_low[2]}} & cross_p2);

    wire signed [21:0] fine_b3 = fine_b >>> 3;
    wire signed [21:0] fine_b6 = fine_b >>> 6;
    wire signed [21:0] fine_b9 = fine_b >>> 9;
    wire signed [21:0] fine_b12 = fine_b >>> 12;
    wire signed [21:0] fine_b15 = fine_b >>> 15;
    wire signed [19:0] fine_p3 = fine_p >>> 3;
    wire signed [19:0] fine_p6 = fine_p >>> 6;
    wire signed [19:0] fine_p9 = fine_p >>> 9;
    wire signed [19:0] fine_p12 = fine_p >>> 12;
    wire signed [19:0] fine_p15 = fine_p >>> 15;

    wire [21:0] shifted_b = ({22{step_high[0]}} & fine_b) | ({22{step_high[1]}} & fine_b3) | ({22{step_high[2]}} & fine_b6)
                          | ({22{step_high[3]}} & fine_b9) | ({22{step_high[4]}} & fine_b12) | ({22{step_high[5]}} & fine_b15);
    wire [19:0] shifted_p = ({20{step_high[0]}} & fine_p) | ({20{step_high[1]}} & fine_p3) | ({20{step_high[2]}} & fine_p6)
                          | ({20{step_high[3]}} & fine_p9) | ({20{step_high[4]}} & fine_p12) | ({20{step_high[5]}} & fine_p15);

    wire [25:0] addend_p = {{4{shifted_b[21]}}, shifted_b};

    // Add or subtract, the carry completing the complement
    wire [26:0] sum_p = prefix_add(p_q, addend_p ^ {26{negative}}, negative);
    wire [26:0] sum_b = prefix_add({6'd0, b_q}, {6'd0, shifted_p ^ {20{!negative}}}, !negative);

    // Gate the datapath registers
    wire p_clk;
    wire b_clk;

    dpd_clock_gate u_gate_p (
        .clk     (clk),
        .enable  ((load && !hold_p) || active || !rst_n),
        .scan_en (scan_en),
        .gclk    (p_clk)
    );

    dpd_clock_gate u_gate_b (
        .clk     (clk),
        .enable  (load || active || !rst_n),
        .scan_en (scan_en),
        .gclk    (b_clk)
    );

    // Update the pair
    always @(posedge p_clk) begin
        if (load) begin
            p_q <= {{6{load_p[19]}}, load_p};
        end else begin
            p_q <= sum_p[25:0];
        end
    end

    always @(posedge b_clk) begin
        if (load) begin
            operand_q <= operand;
            b_q <= load_b;
        end else begin
            b_q <= sum_b[19:0];
        end
    end

    assign p = p_q;
    assign b = b_q;
    assign sign_used = negative;
    assign stepping = active;

endmodule
