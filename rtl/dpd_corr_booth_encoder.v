// Radix-4 Booth encoder

module dpd_corr_booth_encoder (
    input  [11:0] operand,
    output [5:0]  negative,
    output [5:0]  single,
    output [5:0]  double
);

    wire [12:0] window = {operand, 1'b0};

    genvar k;

    // Encode each digit from its bit triplet
    generate
        for (k = 0; k < 6; k = k + 1) begin : g_digit
            wire high = window[2 * k + 2];
            wire middle = window[2 * k + 1];
            wire low = window[2 * k];
            assign negative[k] = high;
            assign single[k] = middle ^ low;
            assign double[k] = (high & ~middle & ~low) | (~high & middle & low);
        end
    endgenerate

endmodule
