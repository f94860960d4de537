// Basis generator testbench

`timescale 1ns/1ps

module tb_dpd_basis;

  reg clk = 1'b0;
  reg [9:0] x_q = 10'd0;
  wire [11:0] b0;
  wire [11:0] b1;
  wire [11:0] b2;

  dpd_basis dut (.clk(clk), .x(x_q), .b0(b0), .b1(b1), .b2(b2));

  always #1 clk = ~clk;

  // Keep the expected terms of five inputs
  integer expect0 [0:4];
  integer expect1 [0:4];
  integer expect2 [0:4];
  integer errors = 0;
  integer checked = 0;
  integer cycle;
  integer value;
  integer age;
  reg [11:0] want0;
  reg [11:0] want1;
  reg [11:0] want2;

  // Compute with explicit floor division to stay independent of the RTL
  function integer floor_div;
    input integer numerator;
    input integer divisor;
    begin
      floor_div = numerator / divisor;
      if ((numerator % divisor != 0) && (numerator < 0))
        floor_div = floor_div - 1;
    end
  endfunction

  initial begin
    $display("tb_dpd_basis: all 1024 inputs, latency 4");
    for (cycle = 0; cycle < 1024 + 5; cycle = cycle + 1) begin
      @(negedge clk);
      if (cycle >= 5) begin
        want0 = expect0[4];
        want1 = expect1[4];
        want2 = expect2[4];
`ifdef BREAK_EXPECTED
        if (cycle == 700)
          want2 = want2 + 12'd1;
`endif
        checked = checked + 1;
        if (b0 !== want0 || b1 !== want1 || b2 !== want2) begin
          errors = errors + 1;
          if (errors <= 5)
            $display("FAIL x=%0d b=%0d %0d %0d expected %0d %0d %0d", $signed(x_q), $signed(b0), $signed(b1), $signed(b2), $signed(want0), $signed(want1), $signed(want2));
        end
      end
      for (age = 4; age > 0; age = age - 1) begin
        expect0[age] = expect0[age - 1];
        expect1[age] = expect1[age - 1];
        expect2[age] = expect2[age - 1];
      end
      value = (cycle < 1024) ? cycle - 512 : 0;
      expect0[0] = value * 4;
      expect1[0] = floor_div(value * (value < 0 ? -value : value) + 64, 128);
      expect2[0] = floor_div(value * value * value + 32768, 65536);
      @(posedge clk);
      x_q <= value[9:0];
    end
    if (errors == 0 && checked == 1024)
      $display("PASS tb_dpd_basis: %0d inputs checked", checked);
    else
      $display("FAIL tb_dpd_basis: %0d of %0d inputs wrong", errors, checked);
    $finish;
  end

endmodule
