// Booth carry-save multiplier

module dpd_corr_multiplier #(
    parameter WIDTH = 12
) (
    input                  clk,
    input  [5:0]           negative,
    input  [5:0]           single,
    input  [5:0]           double,
    input  [WIDTH-1:0]     multiplicand,
    input                  valid,
    output [WIDTH+11:0]    product
);

    localparam PRODUCT_WIDTH = WIDTH + 12;

    // Sign corrections of the six rows, 2^WIDTH x (1 + 4 + ... + 1024)
    localparam [PRODUCT_WIDTH-1:0] CORRECTION = 0 - (1365 << WIDTH);

    wire [WIDTH:0] single_multiple = {multiplicand[WIDTH-1], multiplicand};
    wire [WIDTH:0] double_multiple = {multiplicand, 1'b0};

    wire [PRODUCT_WIDTH-1:0] row [0:5];

    genvar k;

    // Form partial products with inverted sign bits
    generate
        for (k = 0; k < 6; k = k + 1) begin : g_row
            wire [WIDTH:0] selected = ({(WIDTH + 1){single[k]}} & single_multiple) | ({(WIDTH + 1){double[k]}} & double_multiple);
            wire [WIDTH:0] flipped = selected ^ {(WIDTH + 1){negative[k]}};
            wire [PRODUCT_WIDTH-1:0] aligned = {{(PRODUCT_WIDTH - WIDTH - 1){1'b0}}, ~flipped[WIDTH], flipped[WIDTH-1:0]};
            assign row[k] = aligned << (2 * k);
        end
    endgenerate

    // Merge negate bits into the constant row
    wire [10:0] negate_bits = {negative[5], 1'b0, negative[4], 1'b0, negative[3], 1'b0, negative[2], 1'b0, negative[1], 1'b0, negative[0]};
    wire [PRODUCT_WIDTH-1:0] constant_row = CORRECTION | {{(PRODUCT_WIDTH - 11){1'b0}}, negate_bits};

    // Compress seven rows to two
    wire [PRODUCT_WIDTH-1:0] sum_1a = row[0] ^ row[1] ^ row[2];
    wire [PRODUCT_WIDTH-1:0] major_1a = (row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2]);
    wire [PRODUCT_WIDTH-1:0] carry_1a = {major_1a[PRODUCT_WIDTH-2:0], 1'b0};
    wire [PRODUCT_WIDTH-1:0] sum_1b = row[3] ^ row[4] ^ row[5];
    wire [PRODUCT_WIDTH-1:0] major_1b = (row[3] & row[4]) | (row[3] & row[5]) | (row[4] & row[5]);
    wire [PRODUCT_WIDTH-1:0] carry_1b = {major_1b[PRODUCT_WIDTH-2:0], 1'b0};

    wire [PRODUCT_WIDTH-1:0] sum_2 = sum_1a ^ carry_1a ^ constant_row;
    wire [PRODUCT_WIDTH-1:0] major_2 = (sum_1a & carry_1a) | (sum_1a & constant_row) | (carry_1a & constant_row);
    wire [PRODUCT_WIDTH-1:0] carry_2 = {major_2[PRODUCT_WIDTH-2:0], 1'b0};

    wire [PRODUCT_WIDTH-1:0] sum_3 = sum_2 ^ carry_2 ^ sum_1b;
    wire [PRODUCT_WIDTH-1:0] major_3 = (sum_2 & carry_2) | (sum_2 & sum_1b) | (carry_2 & sum_1b);
    wire [PRODUCT_WIDTH-1:0] carry_3 = {major_3[PRODUCT_WIDTH-2:0], 1'b0};

    wire [PRODUCT_WIDTH-1:0] sum_4 = sum_3 ^ carry_3 ^ carry_1b;
    wire [PRODUCT_WIDTH-1:0] major_4 = (sum_3 & carry_3) | (sum_3 & carry_1b) | (carry_3 & carry_1b);
    wire [PRODUCT_WIDTH-1:0] carry_4 = {major_4[PRODUCT_WIDTH-2:0], 1'b0};

    reg [PRODUCT_WIDTH-1:0] sum_q;
    reg [PRODUCT_WIDTH-1:0] carry_q;
    reg                     valid_q;
    reg [PRODUCT_WIDTH-1:0] product_q;

    always @(posedge clk) begin
        sum_q <= sum_4;
        carry_q <= carry_4;
        valid_q <= valid;
    end

    // Resolve the product
    // An invalid product is forced to zero, so the accumulator adds nothing.
    always @(posedge clk) begin
        if (valid_q) begin
            product_q <= sum_q + carry_q;
        end else begin
            product_q <= {PRODUCT_WIDTH{1'b0}};
        end
    end

    assign product = product_q;

endmodule
