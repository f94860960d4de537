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
    output [19:0] quotient
);

    localparam [18:0] STEP_LIMIT = 19'h7ffff;

    reg         check;
    reg         dividing;
    reg  [4:0]  count;
    reg         negative;
    reg         saturate;
    reg  [25:0] remainder;
    reg  [18:0] bits;
    reg  [19:0] divisor;

    // Sequence the division
    always @(posedge clk) begin
        if (!rst_n) begin
            check <= 1'b0;
            dividing <= 1'b0;
            count <= 5'd0;
        end else begin
            check <= start;
            if (check) begin
                dividing <= 1'b1;
                count <= 5'd0;
            end else if (dividing) begin
                dividing <= (count != 5'd18);
                count <= count + 5'd1;
            end
        end
    end

    // Share one subtractor
    reg  [25:0] minuend;
    reg  [25:0] subtrahend;

    always @(*) begin
        minuend = remainder;
        subtrahend = value;
        if (start) begin
            minuend = 26'd0;
            subtrahend = remainder;
        end else if (check) begin
            minuend = {3'd0, remainder[25:3]};
            subtrahend = {6'd0, divisor};
        end else if (dividing) begin
            minuend = {5'd0, remainder[19:0], bits[18]};
            subtrahend = {6'd0, divisor};
        end
    end

    wire [26:0] difference = {1'b0, minuend} - {1'b0, subtrahend};
    wire fits = !difference[26];

    // Gate the datapath registers
    wire data_clk;

    dpd_clock_gate u_gate (
        .clk     (clk),
        .enable  (load || subtract || divisor_load || start || check || dividing || !rst_n),
        .scan_en (scan_en),
        .gclk    (data_clk)
    );

    // Accumulate the numerator, then divide its magnitude
    always @(posedge data_clk) begin
        if (divisor_load) begin
            divisor <= divisor_value;
        end
        if (load) begin
            remainder <= value;
        end else if (subtract) begin
            remainder <= difference[25:0];
        end else if (start) begin
            negative <= remainder[25];
            if (remainder[25]) begin
                remainder <= difference[25:0];
            end
        end else if (check) begin
            saturate <= fits;
            remainder <= {3'd0, remainder[25:3]};
            bits <= {remainder[2:0], 16'd0};
        end else if (dividing) begin
            if (fits) begin
                remainder <= {6'd0, difference[19:0]};
            end else begin
                remainder <= {5'd0, remainder[19:0], bits[18]};
            end
            bits <= {bits[17:0], fits};
        end
    end

    // Clamp and sign the step
    wire [18:0] limited = saturate ? STEP_LIMIT : bits;
    wire [19:0] positive = {1'b0, limited};

    assign quotient = negative ? -positive : positive;

endmodule
