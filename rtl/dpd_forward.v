// Forward predistorter

module dpd_forward #(parameter MEMORY_DEPTH = 3) (
  input clk,
  input rst_n,
  input scan_en,
  input [19:0] sample_in,
  output [19:0] dac_out,
  output [19:0] sample_q,
  output [9:0] frame_count,
  input shadow_we,
  input [3:0] shadow_index,
  input [13:0] shadow_data,
  input swap_request,
  output swap_pending,
  output swap_done,
  output [14*3*MEMORY_DEPTH-1:0] shadow_coef,
  output [14*3*MEMORY_DEPTH-1:0] active_coef
);

  localparam K = 3 * MEMORY_DEPTH;

  // Register the input, count the frame (F0)
  reg [19:0] f0_sample;
  reg [9:0] frame;

  always @(posedge clk) begin
    if (!rst_n) begin
      f0_sample <= 20'd0;
      frame <= 10'd0;
    end else begin
      f0_sample <= sample_in;
      frame <= frame + 10'd1;
    end
  end

  assign sample_q = f0_sample;
  assign frame_count = frame;

  // Generate the basis terms (F1 to F4)
  wire [71:0] f4_basis;

  dpd_basis u_basis_lane0 (.clk(clk), .x(f0_sample[9:0]), .b0(f4_basis[11:0]), .b1(f4_basis[23:12]), .b2(f4_basis[35:24]));
  dpd_basis u_basis_lane1 (.clk(clk), .x(f0_sample[19:10]), .b0(f4_basis[47:36]), .b1(f4_basis[59:48]), .b2(f4_basis[71:60]));

  // Delay the terms one cycle (F5)
  // This stage places the coefficient read in F6, which the swap timing
  // requires.
  reg [71:0] f5_basis;

  always @(posedge clk) begin
    f5_basis <= f4_basis;
  end

  // Recode in Booth radix 4 (F5)
  // Each digit is three bits: one, two and negate.
  wire [107:0] recoded;

  genvar term;
  genvar digit;
  generate
    for (term = 0; term < 6; term = term + 1) begin : g_recode
      wire [12:0] window = {f5_basis[12*term +: 12], 1'b0};

      for (digit = 0; digit < 6; digit = digit + 1) begin : g_digit
        wire [2:0] bits = window[2*digit +: 3];

        assign recoded[18*term + 3*digit] = bits[1] ^ bits[0];
        assign recoded[18*term + 3*digit + 1] = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
        assign recoded[18*term + 3*digit + 2] = bits[2];
      end
    end
  endgenerate

  // Hold this pair and the one before (F6)
  reg [107:0] f6_digits;
  reg [107:0] f6_digits_previous;

  always @(posedge clk) begin
    f6_digits <= recoded;
    f6_digits_previous <= f6_digits;
  end

  // Align the basis vector of each lane
  // Stream position p holds lane 0 and lane 1 of the pair before (p = 0, 1)
  // and of this pair (p = 2, 3). Term f * MEMORY_DEPTH + t of lane L comes
  // from position 2 + L - t.
  wire [215:0] stream = {f6_digits, f6_digits_previous};
  wire [18*K-1:0] aligned_lane0;
  wire [18*K-1:0] aligned_lane1;

  genvar function_index;
  genvar tap;
  generate
    for (function_index = 0; function_index < 3; function_index = function_index + 1) begin : g_function
      for (tap = 0; tap < MEMORY_DEPTH; tap = tap + 1) begin : g_tap
        assign aligned_lane0[18*(function_index*MEMORY_DEPTH + tap) +: 18] = stream[54*(2 - tap) + 18*function_index +: 18];
        assign aligned_lane1[18*(function_index*MEMORY_DEPTH + tap) +: 18] = stream[54*(3 - tap) + 18*function_index +: 18];
      end
    end
  endgenerate

  // Multiply and sum each lane (F6 to F11)
  dpd_tree #(.MEMORY_DEPTH(MEMORY_DEPTH)) u_tree_lane0 (.clk(clk), .digits(aligned_lane0), .coef(active_coef), .sample_out(dac_out[9:0]));
  dpd_tree #(.MEMORY_DEPTH(MEMORY_DEPTH)) u_tree_lane1 (.clk(clk), .digits(aligned_lane1), .coef(active_coef), .sample_out(dac_out[19:10]));

  // Double-buffer the coefficients
  dpd_coef_bank #(.MEMORY_DEPTH(MEMORY_DEPTH)) u_coef_bank (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .frame_count(frame),
    .shadow_we(shadow_we),
    .shadow_index(shadow_index),
    .shadow_data(shadow_data),
    .swap_request(swap_request),
    .swap_pending(swap_pending),
    .swap_done(swap_done),
    .shadow_coef(shadow_coef),
    .active_coef(active_coef)
  );

endmodule
