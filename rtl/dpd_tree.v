// Product and adder tree of one lane

module dpd_tree #(parameter MEMORY_DEPTH = 3) (
  input clk,
  input [18*3*MEMORY_DEPTH-1:0] digits,
  input [14*3*MEMORY_DEPTH-1:0] coef,
  output [9:0] sample_out
);

  localparam K = 3 * MEMORY_DEPTH;

  function integer rows_after;
    input integer rows_before;
    input integer levels;
    integer level;
    begin
      rows_after = rows_before;
      for (level = 0; level < levels; level = level + 1)
        rows_after = 2 * (rows_after / 3) + rows_after % 3;
    end
  endfunction

  // Add with a Kogge-Stone prefix
  function [28:0] prefix_sum;
    input [28:0] a;
    input [28:0] b;
    reg [28:0] carry_generate;
    reg [28:0] carry_propagate;
    integer span;
    integer bit_index;
    begin
      carry_generate = a & b;
      carry_propagate = a ^ b;
      for (span = 1; span < 29; span = span * 2) begin
        for (bit_index = 28; bit_index >= span; bit_index = bit_index - 1) begin
          carry_generate[bit_index] = carry_generate[bit_index] | (carry_propagate[bit_index] & carry_generate[bit_index - span]);
          carry_propagate[bit_index] = carry_propagate[bit_index] & carry_propagate[bit_index - span];
        end
      end
      prefix_sum = a ^ b ^ {carry_generate[27:0], 1'b0};
    end
  endfunction

  localparam ROWS = 7 * K + 1;
  localparam LEVELS = 10;
  localparam F7_ROWS = rows_after(ROWS, 3);
  localparam F8_ROWS = rows_after(ROWS, 7);

  // Fold the sign corrections and the rounding half into one constant
  localparam [31:0] OFFSET = 32'd4096 - K * 32'h0155_4000;

  // Form the Booth partial products (F6)
  // Rows are placed digit-major to keep every group of three rows at the
  // first level aligned. Each row carries its sign bit inverted and the
  // negate bit of the row below in its free low bits. The negate bits of the
  // top digit follow as single-bit rows, then the constant.
  wire [29*ROWS-1:0] product_rows;

  genvar term;
  genvar digit;
  generate
    for (term = 0; term < K; term = term + 1) begin : g_term
      wire [13:0] w = coef[14*term +: 14];
      wire [5:0] negate;

      for (digit = 0; digit < 6; digit = digit + 1) begin : g_digit
        wire one = digits[18*term + 3*digit];
        wire two = digits[18*term + 3*digit + 1];
        wire [14:0] multiple = ({15{one}} & {w[13], w}) | ({15{two}} & {w, 1'b0});
        wire [14:0] signed_row = multiple ^ {15{negate[digit]}};
        wire [28:0] placed = {14'd0, ~signed_row[14], signed_row[13:0]} << (2 * digit);

        assign negate[digit] = digits[18*term + 3*digit + 2];

        if (digit == 0) begin : g_first
          assign product_rows[29*(digit*K + term) +: 29] = placed;
        end else begin : g_next
          assign product_rows[29*(digit*K + term) +: 29] = placed | ({28'd0, negate[digit-1]} << (2 * digit - 2));
        end
      end

      assign product_rows[29*(6*K + term) +: 29] = {28'd0, negate[5]} << 10;
    end
  endgenerate

  assign product_rows[29*(ROWS-1) +: 29] = OFFSET[28:0];

  // Compress three rows to two at each level
  // Sums are placed ahead of carries to keep rows of one alignment together.
  // Registers follow levels 3, 7 and 10 (F7, F8, F9), which leaves F6 the
  // coefficient fan-out and three levels.
  reg [29*F7_ROWS-1:0] f7_rows;
  reg [29*F8_ROWS-1:0] f8_rows;

  genvar level;
  genvar group;
  generate
    for (level = 0; level < LEVELS; level = level + 1) begin : g_level
      localparam COUNT = rows_after(ROWS, level);
      localparam GROUPS = COUNT / 3;
      localparam LEFT = COUNT % 3;
      wire [29*COUNT-1:0] rows_in;
      wire [29*(2*GROUPS+LEFT)-1:0] rows_out;

      if (level == 0) begin : g_products
        assign rows_in = product_rows;
      end else if (level == 3) begin : g_after_f7
        assign rows_in = f7_rows;
      end else if (level == 7) begin : g_after_f8
        assign rows_in = f8_rows;
      end else begin : g_chain
        assign rows_in = g_level[level-1].rows_out;
      end

      for (group = 0; group < GROUPS; group = group + 1) begin : g_group
        wire [28:0] a = rows_in[29*(3*group) +: 29];
        wire [28:0] b = rows_in[29*(3*group+1) +: 29];
        wire [28:0] c = rows_in[29*(3*group+2) +: 29];
        wire [28:0] majority = (a & b) | (a & c) | (b & c);

        assign rows_out[29*group +: 29] = a ^ b ^ c;
        assign rows_out[29*(GROUPS+group) +: 29] = {majority[27:0], 1'b0};
      end

      if (LEFT > 0) begin : g_left
        assign rows_out[29*2*GROUPS +: 29*LEFT] = rows_in[29*3*GROUPS +: 29*LEFT];
      end
    end
  endgenerate

  reg [28:0] f9_sum;
  reg [28:0] f9_carry;

  always @(posedge clk) begin
    f7_rows <= g_level[2].rows_out;
    f8_rows <= g_level[6].rows_out;
    f9_sum <= g_level[LEVELS-1].rows_out[28:0];
    f9_carry <= g_level[LEVELS-1].rows_out[57:29];
  end

  // Resolve the sum (F9)
  wire [28:0] total = prefix_sum(f9_sum, f9_carry);

  reg [15:0] f10_rounded;

  always @(posedge clk) begin
    f10_rounded <= total[28:13];
  end

  // Saturate to the output range (F10)
  wire too_high = ~f10_rounded[15] & (f10_rounded[14:9] != 6'd0);
  wire too_low = f10_rounded[15] & (f10_rounded[14:9] != 6'h3f);

  reg [9:0] f11_sample;

  always @(posedge clk) begin
    if (too_high)
      f11_sample <= 10'h1ff;
    else if (too_low)
      f11_sample <= 10'h200;
    else
      f11_sample <= f10_rounded[9:0];
  end

  assign sample_out = f11_sample;

endmodule
