// Restoring divider

module dpd_divider (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         load,
    input         subtract,
    input  [25:0] value,
    input         divisor_load,
    input  [19:0] divisor_value,
    input         start,
    output [20:0] quotient
);

    localparam [18:0] STEP_LIMIT = 19'h7ffff;

    reg         dividing;
    reg  [4:0]  count;
    reg         negative;
    reg  [25:0] remainder;
    reg  [19:0] bits;
    reg  [19:0] divisor;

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
    // Sequence 20 quotient bits, the first of which only flags saturation
    always @(posedge clk) begin
        if (!rst_n) begin
            dividing <= 1'b0;
            count <= 5'd0;
        end else if (start) begin
            dividing <= 1'b1;
            count <= 5'd0;
        end else if (dividing) begin
            dividing <= (count != 5'd19);
            count <= count + 5'd1;
        end
    end

    // Share one subtractor
    wire [25:0] minuend = dividing ? {2'd0, remainder[22:0], bits[19]} : (start ? 26'd0 : remainder);
    wire [25:0] subtrahend = dividing ? {6'd0, divisor} : (start ? remainder : value);
    wire [26:0] subtracted = prefix_add(minuend, ~subtrahend, 1'b1);
    wire [25:0] difference = subtracted[25:0];
    wire        fits = subtracted[26];
    wire [25:0] magnitude = remainder[25] ? difference : remainder;

    // Gate each register group on its own uses
    wire divisor_clk;
    wire remainder_clk;
    wire bits_clk;

    dpd_clock_gate u_gate_divisor (
        .clk     (clk),
        .enable  (divisor_load || !rst_n),
        .scan_en (scan_en),
        .gclk    (divisor_clk)
    );

    dpd_clock_gate u_gate_remainder (
        .clk     (clk),
        .enable  (load || subtract || start || dividing || !rst_n),
        .scan_en (scan_en),
        .gclk    (remainder_clk)
    );

    dpd_clock_gate u_gate_bits (
        .clk     (clk),
        .enable  (start || dividing || !rst_n),
        .scan_en (scan_en),
        .gclk    (bits_clk)
    );

    always @(posedge divisor_clk) begin
        divisor <= divisor_value;
    end

    // Accumulate the numerator, then divide its magnitude
    always @(posedge remainder_clk) begin
        if (load) begin
            remainder <= value;
        end else if (subtract) begin
            remainder <= difference;
        end else if (start) begin
            remainder <= {4'd0, magnitude[25:4]};
        end else if (fits) begin
            remainder <= difference;
        end else begin
            remainder <= {2'd0, remainder[22:0], bits[19]};
        end
    end

    always @(posedge bits_clk) begin
        if (start) begin
            negative <= remainder[25];
            bits <= {magnitude[3:0], 16'd0};
        end else begin
            bits <= {bits[18:0], fits};
        end
    end

    // Clamp the step and give it as sign and magnitude
    wire [18:0] limited = bits[19] ? STEP_LIMIT : bits[18:0];

    assign quotient = {negative, 1'b0, limited};

endmodule
