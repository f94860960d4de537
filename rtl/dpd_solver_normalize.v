// Solver load normalization

module dpd_solver_normalize (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         clear,
    input         scan,
    input         measure,
    input         shift,
    input  [39:0] sum,
    output [19:0] entry
);

    reg  [38:0] mask;
    reg  [5:0]  length;
    reg  [17:0] scaled;

    // Find the bit length of the mask
    reg  [5:0]  mask_length;
    integer     index;

    always @(*) begin
        mask_length = 6'd0;
        for (index = 0; index < 39; index = index + 1) begin
            if (mask[index]) begin
                mask_length = index + 1;
            end
        end
    end

    // Shift by the bit length, keeping one extra bit for the rounding
    wire [56:0] widened = {sum, 17'd0};
    wire [56:0] aligned = widened >> length;

    // Gate the registers
    wire data_clk;

    dpd_clock_gate u_gate (
        .clk     (clk),
        .enable  (clear || scan || measure || shift || !rst_n),
        .scan_en (scan_en),
        .gclk    (data_clk)
    );

    always @(posedge data_clk) begin
        if (clear) begin
            mask <= 39'd0;
        end else if (scan) begin
            mask <= mask | (sum[38:0] ^ {39{sum[39]}});
        end
        if (measure) begin
            length <= mask_length;
        end
        if (shift) begin
            scaled <= aligned[17:0];
        end
    end

    // Round half up
    wire [18:0] rounded = {scaled[17], scaled} + 19'd1;

    assign entry = {{2{rounded[18]}}, rounded[18:1]};

endmodule
