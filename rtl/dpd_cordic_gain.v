// CORDIC gain correction

module dpd_cordic_gain (
    input  [19:0] value,
    output [19:0] corrected
);

    wire signed [19:0] v = value;

    // Sum the seven signed shifts
    wire signed [20:0] sum = (v >>> 1) + (v >>> 3) - (v >>> 6) - (v >>> 9) - (v >>> 12) + (v >>> 14) + (v >>> 16);

    assign corrected = sum[19:0];

endmodule
