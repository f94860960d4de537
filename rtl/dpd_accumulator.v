// Saturating accumulator

module dpd_accumulator (
    input         clk,
    input         shift,
    input  [39:0] shift_in,
    input  [39:0] addend,
    output [39:0] total,
    output        clamped
);

    reg  [39:0] total_q;
    reg         clamped_q;

    localparam [39:0] ODD = 40'hAA_AAAA_AAAA;
    localparam [39:0] EVEN = 40'h55_5555_5554;

    // Han-Carlson prefix tree
    wire [39:0] propagate_0 = total_q ^ addend;
    wire [39:0] generate_0 = total_q & addend;

    wire [39:0] generate_1 = generate_0 | (propagate_0 & (generate_0 << 1) & ODD);
    wire [39:0] propagate_1 = propagate_0 & ((propagate_0 << 1) | ~ODD);

    wire [39:0] generate_2 = generate_1 | (propagate_1 & (generate_1 << 2) & ODD);
    wire [39:0] propagate_2 = propagate_1 & ((propagate_1 << 2) | ~ODD);

    wire [39:0] generate_3 = generate_2 | (propagate_2 & (generate_2 << 4) & ODD);
    wire [39:0] propagate_3 = propagate_2 & ((propagate_2 << 4) | ~ODD);

    wire [39:0] generate_4 = generate_3 | (propagate_3 & (generate_3 << 8) & ODD);
    wire [39:0] propagate_4 = propagate_3 & ((propagate_3 << 8) | ~ODD);

    wire [39:0] generate_5 = generate_4 | (propagate_4 & (generate_4 << 16) & ODD);
    wire [39:0] propagate_5 = propagate_4 & ((propagate_4 << 16) | ~ODD);

    wire [39:0] generate_6 = generate_5 | (propagate_5 & (generate_5 << 32) & ODD);
    wire [39:0] propagate_6 = propagate_5 & ((propagate_5 << 32) | ~ODD);

    wire [39:0] carry_out = generate_6 | (propagate_6 & (generate_6 << 1) & EVEN);
    wire [39:0] sum = propagate_0 ^ {carry_out[38:0], 1'b0};

    // Saturate from operand and sum signs
    wire overflow = (total_q[39] == addend[39]) & (sum[39] != total_q[39]);
    wire [39:0] limit = {total_q[39], {39{~total_q[39]}}};
    wire [39:0] result = overflow ? limit : sum;

    // Select shift or add
    always @(posedge clk) begin
        if (shift) begin
            total_q <= shift_in;
        end else begin
            total_q <= result;
        end
        clamped_q <= overflow & ~shift;
    end

    assign total = total_q;
    assign clamped = clamped_q;

endmodule
