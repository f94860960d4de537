// Forward path testbench

`timescale 1ns/1ps

module tb_dpd_forward;

  parameter MEMORY_DEPTH = 3;
  localparam K = 3 * MEMORY_DEPTH;
  localparam CYCLES = 12000;
  localparam LATENCY = 11;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg [19:0] sample_in = 20'd0;
  reg shadow_we = 1'b0;
  reg [3:0] shadow_index = 4'd0;
  reg [13:0] shadow_data = 14'd0;
  reg swap_request = 1'b0;

  wire [19:0] dac_out;
  wire [19:0] sample_q;
  wire [9:0] frame_count;
  wire swap_pending;
  wire swap_done;
  wire [14*K-1:0] shadow_coef;
  wire [14*K-1:0] active_coef;

  dpd_forward #(.MEMORY_DEPTH(MEMORY_DEPTH)) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .sample_in(sample_in),
    .dac_out(dac_out),
    .sample_q(sample_q),
    .frame_count(frame_count),
    .shadow_we(shadow_we),
    .shadow_index(shadow_index),
    .shadow_data(shadow_data),
    .swap_request(swap_request),
    .swap_pending(swap_pending),
    .swap_done(swap_done),
    .shadow_coef(shadow_coef),
    .active_coef(active_coef)
  );

  always #1 clk = ~clk;

  localparam [14*K-1:0] IDENTITY = {{(14*K-14){1'b0}}, 14'd2048};

  // Keep the reference state of every cycle
  reg [19:0] pair_history [0:CYCLES-1];
  reg [14*K-1:0] active_history [0:CYCLES-1];
  reg [14*K-1:0] shadow_model;
  reg [14*K-1:0] active_model;
  reg pending_model;
  reg done_model;
  integer frame_model;
  reg [19:0] f0_model;

  integer cycle;
  integer errors;
  integer section_errors;
  integer compared;
  integer saturated_outputs;
  integer seed;
  integer index;
  integer value;
  integer boundaries;
  integer frame_history [0:CYCLES-1];
  reg [19:0] output_history [0:CYCLES-1];
  reg [14*K-1:0] set_before;
  reg [14*K-1:0] set_after;

  // Compute basis term f of a sample
  function integer basis_term;
    input integer x;
    input integer f;
    integer raw;
    integer divisor;
    begin
      if (f == 0) begin
        raw = 4 * x;
        divisor = 1;
      end else if (f == 1) begin
        raw = x * (x < 0 ? -x : x) + 64;
        divisor = 128;
      end else begin
        raw = x * x * x + 32768;
        divisor = 65536;
      end
      basis_term = raw / divisor;
      if ((raw % divisor != 0) && (raw < 0))
        basis_term = basis_term - 1;
    end
  endfunction

  // Look up one lane of the pair in F0
  function integer sample_at;
    input integer pair_cycle;
    input integer lane;
    reg [9:0] bits;
    begin
      if (pair_cycle < 0) begin
        sample_at = 0;
      end else begin
        bits = lane ? pair_history[pair_cycle][19:10] : pair_history[pair_cycle][9:0];
        sample_at = $signed(bits);
      end
    end
  endfunction

  // Compute one output lane of a pair
  function [9:0] expected_lane;
    input integer pair_cycle;
    input integer lane;
    input [14*K-1:0] coefficients;
    integer f;
    integer t;
    integer position;
    integer total;
    integer weight;
    integer rounded;
    begin
      total = 0;
      for (f = 0; f < 3; f = f + 1) begin
        for (t = 0; t < MEMORY_DEPTH; t = t + 1) begin
          position = 2 * pair_cycle + lane - t;
          weight = $signed(coefficients[14*(f*MEMORY_DEPTH + t) +: 14]);
          total = total + weight * basis_term(sample_at(position >>> 1, position & 1), f);
        end
      end
      rounded = (total + 4096) >>> 13;
      if (rounded > 511)
        rounded = 511;
      if (rounded < -512)
        rounded = -512;
      expected_lane = rounded[9:0];
    end
  endfunction

  // Tell whether two sets differ on a pair
  function distinct;
    input integer pair_cycle;
    input [14*K-1:0] first_set;
    input [14*K-1:0] second_set;
    begin
      distinct = (expected_lane(pair_cycle, 0, first_set) != expected_lane(pair_cycle, 0, second_set)) || (expected_lane(pair_cycle, 1, first_set) != expected_lane(pair_cycle, 1, second_set));
    end
  endfunction

  // Draw a sample, often an extreme one
  function [9:0] random_sample;
    input integer draw;
    begin
      case (draw % 8)
        0: random_sample = 10'h200;
        1: random_sample = 10'h1ff;
        default: random_sample = $random(seed);
      endcase
    end
  endfunction

  // Write one shadow coefficient
  task write_shadow;
    input integer target;
    input [13:0] data;
    begin
      shadow_we <= 1'b1;
      shadow_index <= target;
      shadow_data <= data;
      tick;
      shadow_we <= 1'b0;
    end
  endtask

  task request_swap;
    begin
      swap_request <= 1'b1;
      tick;
      swap_request <= 1'b0;
    end
  endtask

  task wait_frame_cycle;
    input integer target;
    begin
      while (frame_model != target)
        tick;
    end
  endtask

  task report_section;
    input [8*64-1:0] name;
    begin
      if (section_errors == 0)
        $display("PASS %0s", name);
      else
        $display("FAIL %0s: %0d mismatches", name, section_errors);
      section_errors = 0;
    end
  endtask

  // Advance one cycle and compare
  // The reference is updated at the rising edge and compared at the falling
  // edge.
  task tick;
    reg [9:0] want0;
    reg [9:0] want1;
    integer pair_cycle;
    begin
      @(posedge clk);

      if (!rst_n) begin
        shadow_model = IDENTITY;
        active_model = IDENTITY;
        pending_model = 1'b0;
        done_model = 1'b0;
        frame_model = 0;
        f0_model = 20'd0;
      end else begin
        done_model = pending_model && (frame_model == 1023);
        if (done_model)
          active_model = shadow_model;
        pending_model = swap_request || (pending_model && !done_model);
        if (shadow_we && shadow_index < K)
          shadow_model[14*shadow_index +: 14] = shadow_data;
        frame_model = (frame_model + 1) % 1024;
        f0_model = sample_in;
      end

      cycle = cycle + 1;
      pair_history[cycle] = f0_model;
      frame_history[cycle] = frame_model;
      active_history[cycle] = active_model;

      @(negedge clk);

      if (sample_q !== f0_model || frame_count !== frame_model[9:0] || swap_pending !== pending_model || swap_done !== done_model || shadow_coef !== shadow_model || active_coef !== active_model) begin
        section_errors = section_errors + 1;
        errors = errors + 1;
        if (errors <= 10)
          $display("FAIL cycle %0d: control state differs (frame %0d/%0d pending %b/%b done %b/%b)", cycle, frame_count, frame_model, swap_pending, pending_model, swap_done, done_model);
      end

      output_history[cycle] = dac_out;
      pair_cycle = cycle - LATENCY;
      if (pair_cycle >= 2) begin
        want0 = expected_lane(pair_cycle, 0, active_history[pair_cycle + 6]);
        want1 = expected_lane(pair_cycle, 1, active_history[pair_cycle + 6]);
`ifdef BREAK_EXPECTED
        if (cycle == 3000)
          want1 = want1 ^ 10'd1;
`endif
        compared = compared + 1;
        if (want0 == 10'h1ff || want0 == 10'h200)
          saturated_outputs = saturated_outputs + 1;
        if (dac_out !== {want1, want0}) begin
          section_errors = section_errors + 1;
          errors = errors + 1;
          if (errors <= 10)
            $display("FAIL cycle %0d: dac_out %0d %0d expected %0d %0d", cycle, $signed(dac_out[9:0]), $signed(dac_out[19:10]), $signed(want0), $signed(want1));
        end
      end
    end
  endtask

  task stream_random;
    input integer count;
    integer n;
    begin
      for (n = 0; n < count; n = n + 1) begin
        sample_in <= {random_sample($random(seed) & 32'hffff), random_sample($random(seed) & 32'hffff)};
        tick;
      end
    end
  endtask

  task stream_constant;
    input [9:0] sample;
    input integer count;
    integer n;
    begin
      for (n = 0; n < count; n = n + 1) begin
        sample_in <= {sample, sample};
        tick;
      end
    end
  endtask

  initial begin
    seed = 1;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    cycle = 0;
    errors = 0;
    section_errors = 0;
    compared = 0;
    saturated_outputs = 0;
    $display("tb_dpd_forward: MEMORY_DEPTH %0d, seed %0d", MEMORY_DEPTH, seed);

    // Reset for the minimum length
    $display("reset for 32 cycles");
    rst_n = 1'b0;
    repeat (32) tick;
    rst_n <= 1'b1;
    #0.1;
    if (frame_count !== 10'd0 || dac_out !== 20'd0 || active_coef !== IDENTITY || shadow_coef !== IDENTITY)
      section_errors = section_errors + 1;
    tick;
    if (frame_count !== 10'd1)
      section_errors = section_errors + 1;
    report_section("state in the first cycle after reset");

    // Pass the input with the identity set
    $display("identity streaming");
    stream_random(1200);
    report_section("identity set, latency 11");

    // Drive extreme coefficients and inputs
    $display("extreme coefficients");
    for (index = 0; index < K; index = index + 1)
      write_shadow(index, (index % 2) ? 14'h1fff : 14'h2000);
    request_swap;
    stream_random(1100);
    stream_constant(10'h200, 8);
    stream_constant(10'h1ff, 8);
    for (index = 0; index < K; index = index + 1)
      write_shadow(index, 14'h2000);
    request_swap;
    stream_random(1100);
    stream_constant(10'h200, 8);
    stream_constant(10'h1ff, 8);
    report_section("extreme coefficients");

    // Swap in a random set
    $display("random set, swap at the frame boundary");
    for (index = 0; index < K; index = index + 1) begin
      value = $random(seed);
      if (index == 0)
        value = 2048 + (value % 512);
      else
        value = value % 600;
      write_shadow(index, value[13:0]);
    end
    write_shadow(K, 14'h1555);
    write_shadow(15, 14'h2aaa);
    set_before = active_model;
    set_after = shadow_model;
    wait_frame_cycle(500);
    request_swap;
    stream_random(1500);
    report_section("random set, swap and ignored indices");

    // Check the first pair on the new set
    boundaries = 0;
    for (index = cycle - 1500; index < cycle - LATENCY; index = index + 1) begin
      if (active_history[index + 6] === set_after && active_history[index + 5] === set_before) begin
        boundaries = boundaries + 1;
        $display("first pair on the new set was in F0 in frame cycle %0d", frame_history[index]);
        if (frame_history[index] != 1018)
          section_errors = section_errors + 1;
        if (!distinct(index, set_before, set_after) || !distinct(index - 1, set_before, set_after))
          section_errors = section_errors + 1;
        if (output_history[index + LATENCY] !== {expected_lane(index, 1, set_after), expected_lane(index, 0, set_after)})
          section_errors = section_errors + 1;
        if (output_history[index + LATENCY - 1] !== {expected_lane(index - 1, 1, set_before), expected_lane(index - 1, 0, set_before)})
          section_errors = section_errors + 1;
      end
    end
    if (boundaries != 1)
      section_errors = section_errors + 1;
    report_section("new set from the pair in F0 in frame cycle 1018");

    // Request a swap in frame cycle 1023
    $display("swap request in frame cycle 1023");
    write_shadow(1, 14'h0123);
    wait_frame_cycle(1023);
    request_swap;
    if (swap_done !== 1'b0 || swap_pending !== 1'b1)
      section_errors = section_errors + 1;
    stream_random(1030);
    report_section("request in frame cycle 1023 waits a frame");

    // Request again while pending
    $display("two requests while pending");
    wait_frame_cycle(100);
    request_swap;
    stream_random(50);
    request_swap;
    wait_frame_cycle(1023);
    request_swap;
    stream_random(1100);
    report_section("repeated request, one swap");

    // Reset in mid-stream returns to the identity
    $display("reset in mid-stream");
    for (index = 0; index < K; index = index + 1)
      write_shadow(index, 14'h0400);
    request_swap;
    stream_random(20);
    rst_n <= 1'b0;
    repeat (32) tick;
    rst_n <= 1'b1;
    #0.1;
    if (frame_count !== 10'd0 || dac_out !== 20'd0 || swap_pending !== 1'b0 || active_coef !== IDENTITY)
      section_errors = section_errors + 1;
    stream_random(200);
    report_section("reset in mid-stream");

    $display("compared %0d output pairs, %0d lane-0 outputs saturated", compared, saturated_outputs);
    if (errors == 0 && compared > 5000)
      $display("PASS tb_dpd_forward depth %0d", MEMORY_DEPTH);
    else
      $display("FAIL tb_dpd_forward depth %0d: %0d errors", MEMORY_DEPTH, errors);
    $finish;
  end

endmodule
