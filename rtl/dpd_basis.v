// Basis term generator

module dpd_basis (
  input clk,
  input [9:0] x,
  output [11:0] b0,
  output [11:0] b1,
  output [11:0] b2
);

  // Add with a Kogge-Stone prefix
  function [27:0] prefix_sum;
    input [27:0] a;
    input [27:0] b;
    reg [27:0] carry_generate;
    reg [27:0] carry_propagate;
    integer span;
    integer bit_index;
    begin
      carry_generate = a & b;
      carry_propagate = a ^ b;
      for (span = 1; span < 28; span = span * 2) begin
        for (bit_index = 27; bit_index >= span; bit_index = bit_index - 1) begin
          carry_generate[bit_index] = carry_generate[bit_index] | (carry_propagate[bit_index] & carry_generate[bit_index - span]);
          carry_propagate[bit_index] = carry_propagate[bit_index] & carry_propagate[bit_index - span];
        end
      end
      prefix_sum = a ^ b ^ {carry_generate[26:0], 1'b0};
    end
  endfunction

  // Square abs(x) in carry-save form (F1)
  // The magnitude is taken in ones' complement (m = abs(x) - s), and the
  // square is formed as m*m + s*(2m + 1), so no increment sits in front of
  // the partial products.
  wire sign = x[9];
  wire [8:0] magnitude = x[8:0] ^ {9{sign}};

  wire [18:0] square_row [0:9];

  genvar i;
  generate
    for (i = 0; i < 9; i = i + 1) begin : g_square_row
      assign square_row[i] = {19{magnitude[i]}} & (((({10'd0, magnitude}) >> (i + 1)) << (2 * i + 2)) | (19'd1 << (2 * i)));
    end
  endgenerate

  assign square_row[9] = {19{sign}} & {9'd0, magnitude, 1'b1};

  // Pair rows whose bit ranges do not overlap
  wire [18:0] square_a = square_row[0] | square_row[8];
  wire [18:0] square_b = square_row[1] | square_row[7];
  wire [18:0] square_c = square_row[2] | square_row[6];
  wire [18:0] square_d = square_row[3];
  wire [18:0] square_e = square_row[4];
  wire [18:0] square_f = square_row[9] | square_row[5];

  // Compress six rows to two
  wire [18:0] square_s1 = square_a ^ square_b ^ square_c;
  wire [18:0] square_m1 = (square_a & square_b) | (square_a & square_c) | (square_b & square_c);
  wire [18:0] square_c1 = {square_m1[17:0], 1'b0};
  wire [18:0] square_s2 = square_d ^ square_e ^ square_f;
  wire [18:0] square_m2 = (square_d & square_e) | (square_d & square_f) | (square_e & square_f);
  wire [18:0] square_c2 = {square_m2[17:0], 1'b0};
  wire [18:0] square_s3 = square_s1 ^ square_c1 ^ square_s2;
  wire [18:0] square_m3 = (square_s1 & square_c1) | (square_s1 & square_s2) | (square_c1 & square_s2);
  wire [18:0] square_c3 = {square_m3[17:0], 1'b0};
  wire [18:0] square_s4 = square_s3 ^ square_c3 ^ square_c2;
  wire [18:0] square_m4 = (square_s3 & square_c3) | (square_s3 & square_c2) | (square_c3 & square_c2);
  wire [18:0] square_c4 = {square_m4[17:0], 1'b0};

  // Resolve the low six bits early (F1)
  // The low columns settle early, and adding them here shortens the carry
  // chain of F2.
  wire [6:0] square_low = {1'b0, square_s4[5:0]} + {1'b0, square_c4[5:0]};

  reg [5:0] f1_square_low;
  reg f1_square_carry_in;
  reg [12:0] f1_square_sum;
  reg [12:0] f1_square_carry;
  reg [9:0] f1_x;

  always @(posedge clk) begin
    f1_square_low <= square_low[5:0];
    f1_square_carry_in <= square_low[6];
    f1_square_sum <= square_s4[18:6];
    f1_square_carry <= square_c4[18:6];
    f1_x <= x;
  end

  // Resolve the square (F2)
  // Appending the carry in below both operands puts the sum in bits 13:1.
  wire [27:0] square_high = prefix_sum({14'd0, f1_square_sum, f1_square_carry_in}, {14'd0, f1_square_carry, f1_square_carry_in});

  reg [18:0] f2_square;
  reg [9:0] f2_x;

  always @(posedge clk) begin
    f2_square <= {square_high[13:1], f1_square_low};
    f2_x <= f1_x;
  end

  // Round x abs(x) (F3)
  wire f2_sign = f2_x[9];
  wire [19:0] signed_square = {1'b0, f2_square} ^ {20{f2_sign}};
  wire [19:0] rounded_square = signed_square + {19'd0, f2_sign} + 20'd64;

  // Form the cube partial products (F3)
  // The rows are Booth radix 4 on x. Each row has its sign bit inverted and
  // its negate bit placed in the free low bits of the next row. The constant
  // row carries the sign corrections, the rounding half (2^15) and the last
  // negate bit.
  wire [10:0] booth_window = {f2_x, 1'b0};
  wire [27:0] cube_row [0:4];
  wire [4:0] cube_negate;

  generate
    for (i = 0; i < 5; i = i + 1) begin : g_cube_row
      wire [2:0] window = booth_window[2 * i + 2:2 * i];
      wire one = window[1] ^ window[0];
      wire two = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
      wire [19:0] multiple = ({20{one}} & {1'b0, f2_square}) | ({20{two}} & {f2_square, 1'b0});
      wire [20:0] row = {~window[2], multiple ^ {20{window[2]}}};
      assign cube_negate[i] = window[2];
      assign cube_row[i] = {7'd0, row} << (2 * i);
    end
  endgenerate

  wire [27:0] cube_a = cube_row[0];
  wire [27:0] cube_b = cube_row[1] | {27'd0, cube_negate[0]};
  wire [27:0] cube_c = cube_row[2] | {25'd0, cube_negate[1], 2'd0};
  wire [27:0] cube_d = cube_row[3] | {23'd0, cube_negate[2], 4'd0};
  wire [27:0] cube_e = cube_row[4] | {21'd0, cube_negate[3], 6'd0};
  wire [27:0] cube_f = 28'hAB08000 | {19'd0, cube_negate[4], 8'd0};

  // Compress six rows to two
  wire [27:0] cube_s1 = cube_a ^ cube_b ^ cube_c;
  wire [27:0] cube_m1 = (cube_a & cube_b) | (cube_a & cube_c) | (cube_b & cube_c);
  wire [27:0] cube_c1 = {cube_m1[26:0], 1'b0};
  wire [27:0] cube_s2 = cube_d ^ cube_e ^ cube_f;
  wire [27:0] cube_m2 = (cube_d & cube_e) | (cube_d & cube_f) | (cube_e & cube_f);
  wire [27:0] cube_c2 = {cube_m2[26:0], 1'b0};
  wire [27:0] cube_s3 = cube_s1 ^ cube_c1 ^ cube_s2;
  wire [27:0] cube_m3 = (cube_s1 & cube_c1) | (cube_s1 & cube_s2) | (cube_c1 & cube_s2);
  wire [27:0] cube_c3 = {cube_m3[26:0], 1'b0};
  wire [27:0] cube_s4 = cube_s3 ^ cube_c3 ^ cube_c2;
  wire [27:0] cube_m4 = (cube_s3 & cube_c3) | (cube_s3 & cube_c2) | (cube_c3 & cube_c2);
  wire [27:0] cube_c4 = {cube_m4[26:0], 1'b0};

  reg [11:0] f3_b1;
  reg [27:0] f3_cube_sum;
  reg [27:0] f3_cube_carry;
  reg [9:0] f3_x;

  always @(posedge clk) begin
    f3_b1 <= rounded_square[18:7];
    f3_cube_sum <= cube_s4;
    f3_cube_carry <= cube_c4;
    f3_x <= f2_x;
  end

  // Resolve the cube (F4)
  wire [27:0] cube = prefix_sum(f3_cube_sum, f3_cube_carry);

  reg [9:0] f4_x;
  reg [11:0] f4_b1;
  reg [11:0] f4_b2;

  always @(posedge clk) begin
    f4_x <= f3_x;
    f4_b1 <= f3_b1;
    f4_b2 <= cube[27:16];
  end

  assign b0 = {f4_x, 2'b00};
  assign b1 = f4_b1;
  assign b2 = f4_b2;

endmodule
