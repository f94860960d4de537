// Error term pipeline

module dpd_corr_error (
    input         clk,
    input  [9:0]  u,
    input  [11:0] y,
    input  [11:0] gain,
    output [13:0] e
);

    wire [5:0] y_negative;
    wire [5:0] y_single;
    wire [5:0] y_double;

    reg  [5:0]  negative_q;
    reg  [5:0]  single_q;
    reg  [5:0]  double_q;
    reg  [9:0]  u_1;
    reg  [9:0]  u_2;
    reg  [9:0]  u_3;
    reg  [25:0] difference_q;
    reg  [13:0] e_q;

    wire [24:0] scaled;

    // Encode the observation
    dpd_corr_booth_encoder u_encoder (
        .operand  (y),
        .negative (y_negative),
        .single   (y_single),
        .double   (y_double)
    );

    always @(posedge clk) begin
        negative_q <= y_negative;
        single_q <= y_single;
        double_q <= y_double;
        u_1 <= u;
    end

    // Multiply by the gain
    dpd_corr_multiplier #(
        .WIDTH (13)
    ) u_multiplier (
        .clk          (clk),
        .negative     (negative_q),
        .single       (single_q),
        .double       (double_q),
        .multiplicand ({1'b0, gain}),
        .valid        (1'b1),
        .product      (scaled)
    );

    always @(posedge clk) begin
        u_2 <= u_1;
        u_3 <= u_2;
    end

    // Subtract and add the rounding half
    wire [25:0] input_scaled = {{4{u_3[9]}}, u_3, 12'd0};

    always @(posedge clk) begin
        difference_q <= input_scaled - {scaled[24], scaled} + 26'd512;
    end

    // Saturate to 14 bits
    wire in_range = (difference_q[25:23] == 3'b000) | (difference_q[25:23] == 3'b111);

    always @(posedge clk) begin
        if (in_range) begin
            e_q <= difference_q[23:10];
        end else begin
            e_q <= {difference_q[25], {13{~difference_q[25]}}};
        end
    end

    assign e = e_q;

endmodule
