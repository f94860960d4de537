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

    // Sklansky prefix tree, six levels
    wire [40*7-1:0] group_generate;
    wire [40*7-1:0] group_propagate;

    assign group_generate[39:0] = total_q & addend;
    assign group_propagate[39:0] = total_q ^ addend;

    genvar level;
    genvar i;

    generate
        for (level = 0; level < 6; level = level + 1) begin : g_level
            for (i = 0; i < 40; i = i + 1) begin : g_bit
                if (((i >> level) & 1) == 1) begin : g_merge
                    localparam integer J = ((i >> level) << level) - 1;
                    assign group_generate[40 * (level + 1) + i] = group_generate[40 * level + i] | (group_propagate[40 * level + i] & group_generate[40 * level + J]);
                    assign group_propagate[40 * (level + 1) + i] = group_propagate[40 * level + i] & group_propagate[40 * level + J];
                end else begin : g_pass
                    assign group_generate[40 * (level + 1) + i] = group_generate[40 * level + i];
                    assign group_propagate[40 * (level + 1) + i] = group_propagate[40 * level + i];
                end
            end
        end
    endgenerate

    wire [39:0] carry = {group_generate[40 * 6 + 38:40 * 6], 1'b0};
    wire [39:0] sum = group_propagate[39:0] ^ carry;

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
