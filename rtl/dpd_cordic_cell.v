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
    reg  [4:0]  step;
    reg         linear_q;
    reg         own_sign_q;
    reg  [25:0] p_q;
    reg  [19:0] b_q;

    // Run 18 micro-rotations after each load
    always @(posedge clk) begin
        if (!rst_n) begin
            active <= 1'b0;
            step <= 5'd0;
        end else if (load) begin
            active <= 1'b1;
            step <= 5'd0;
        end else if (active) begin
            active <= (step != 5'd17);
            step <= step + 5'd1;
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

    // Shift the cross terms
    wire signed [21:0] cross_b = linear_q ? {operand, 2'b00} : {{2{b_q[19]}}, b_q};
    wire signed [19:0] cross_p = linear_q ? LINEAR_WEIGHT : p_q[19:0];
    wire signed [21:0] shifted_b = cross_b >>> step;
    wire signed [19:0] shifted_p = cross_p >>> step;
    wire [25:0] addend_p = {{4{shifted_b[21]}}, shifted_b};

    // Add or subtract
    wire [25:0] next_p = negative ? p_q - addend_p : p_q + addend_p;
    wire [19:0] next_b = negative ? b_q + shifted_p : b_q - shifted_p;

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
            p_q <= next_p;
        end
    end

    always @(posedge b_clk) begin
        if (load) begin
            b_q <= load_b;
        end else begin
            b_q <= next_b;
        end
    end

    assign p = p_q;
    assign b = b_q;
    assign sign_used = negative;
    assign stepping = active;

endmodule
