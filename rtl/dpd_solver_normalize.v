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
    reg  [4:0]  coarse;
    reg  [7:0]  fine;
    reg  [19:0] entry_q;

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
    // Find the bit length of the mask
    reg  [5:0]  mask_length;
    integer     index;

    always @(*) begin
        mask_length = 6'd0;
        for (index = 0; index < 39; index = index + 1) begin
            if (mask[index]) begin
                mask_length = index[5:0] + 6'd1;
            end
        end
    end

    // Shift by the bit length in steps of 8 and 1, one-hot, keeping one
    // extra bit for the rounding
    wire [56:0] widened = {sum, 17'd0};
    reg  [24:0] coarse_aligned;
    reg  [17:0] aligned;
    integer     step;

    always @(*) begin
        coarse_aligned = 25'd0;
        for (step = 0; step < 5; step = step + 1) begin
            coarse_aligned = coarse_aligned | ({25{coarse[step]}} & widened[8*step +: 25]);
        end
        aligned = 18'd0;
        for (step = 0; step < 8; step = step + 1) begin
            aligned = aligned | ({18{fine[step]}} & coarse_aligned[step +: 18]);
        end
    end

    // Round half up
    wire [26:0] rounded = prefix_add({{8{aligned[17]}}, aligned}, 26'd0, 1'b1);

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
            coarse <= 5'd1 << mask_length[5:3];
            fine <= 8'd1 << mask_length[2:0];
        end
        if (shift) begin
            entry_q <= {{2{rounded[18]}}, rounded[18:1]};
        end
    end

    assign entry = entry_q;

endmodule
