// Coefficient double buffer

module dpd_coef_bank #(parameter MEMORY_DEPTH = 3) (
  input clk,
  input rst_n,
  input scan_en,
  input [9:0] frame_count,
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
  localparam [14*K-1:0] IDENTITY = {{(14*K-14){1'b0}}, 14'd2048};

  // Hold the swap request to the boundary
  // A request in the load cycle itself sets the flag again and waits for the
  // following boundary.
  reg pending;
  reg done;
  wire load = pending & (frame_count == 10'd1023);

  always @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      done <= 1'b0;
    end else begin
      pending <= swap_request | (pending & ~load);
      done <= load;
    end
  end

  assign swap_pending = pending;
  assign swap_done = done;

  // Gate each shadow coefficient
  genvar i;
  generate
    for (i = 0; i < K; i = i + 1) begin : g_shadow
      wire enable = (shadow_we & (shadow_index == i)) | ~rst_n;
      wire gclk;
      reg [13:0] value;

      dpd_clock_gate u_gate (.clk(clk), .enable(enable), .scan_en(scan_en), .gclk(gclk));

      always @(posedge gclk) begin
        if (!rst_n)
          value <= IDENTITY[14*i +: 14];
        else
          value <= shadow_data;
      end

      assign shadow_coef[14*i +: 14] = value;
    end
  endgenerate

  // Load the active bank at the boundary
  wire active_gclk;
  reg [14*K-1:0] active;

  dpd_clock_gate u_active_gate (.clk(clk), .enable(load | ~rst_n), .scan_en(scan_en), .gclk(active_gclk));

  always @(posedge active_gclk) begin
    if (!rst_n)
      active <= IDENTITY;
    else
      active <= shadow_coef;
  end

  assign active_coef = active;

endmodule
