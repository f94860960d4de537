// Wight-DPD top-level testbench

`timescale 1ns/1ps

module wight_dpd_tb;

  localparam int K = 9;
  localparam int FRAME = 1024;
  localparam int LATENCY = 11;
  localparam int MAX_CYCLES = 1 << 18;
  localparam int MAX_OPS = 1 << 14;
  localparam int POLL_LIMIT = 100000;
  localparam int TIMED_SLACK = 200;
  localparam int SCRIPT_TAIL = 2000;
  localparam int APB_WAIT_LIMIT = 2000;
  localparam int RESET_CLK_MIN = 32;
  localparam int RESET_PCLK_MIN = 4;
  // An access started 10 clk cycles into a core reset has its setup phase sampled one pclk period (5.6 clk cycles of 888.9 ps)
  // later, past the 4 clk and 2 pclk cycles (15.25 clk cycles) from which the bridge refuses it by itself.
  localparam int REFUSE_AFTER_CLK = 10;
  localparam int SYNC_SETTLE_PCLK = 4;
  localparam int IMPULSE_CYCLE = 24;
  localparam real PCLK_PERIOD = 5.0;

  // Register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONFIG = 12'h004;
  localparam logic [11:0] GAIN = 12'h008;
  localparam logic [11:0] DELAY = 12'h00C;
  localparam logic [11:0] COMMAND = 12'h010;
  localparam logic [11:0] STATUS = 12'h014;
  localparam logic [11:0] IRQ_STATUS = 12'h018;
  localparam logic [11:0] IRQ_ENABLE = 12'h01C;
  localparam logic [11:0] ADAPT_CYCLES = 12'h020;
  localparam logic [11:0] SHADOW = 12'h040;
  localparam logic [11:0] ACTIVE = 12'h080;
  localparam logic [11:0] SUM = 12'h400;

  localparam logic [31:0] ID_VALUE = 32'h5744_0103;
  localparam logic [31:0] CMD_START = 32'h1;
  localparam logic [31:0] CMD_ABORT = 32'h2;
  localparam logic [31:0] CMD_SWAP = 32'h4;
  localparam logic [31:0] CMD_CLEAR_SUMS = 32'h8;
  localparam logic [14*K-1:0] IDENTITY = {{(14*K-14){1'b0}}, 14'd2048};

  // Design ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [19:0] sample_in = '0;
  logic [23:0] obs_in = '0;
  wire  [19:0] dac_out;
  logic        pclk = 1'b0;
  logic        presetn = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         apb_irq;
  logic        scan_en = 1'b0;
  logic [8:0]  scan_in = '0;
  wire  [8:0]  scan_out;

  wight_dpd dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .sample_in   (sample_in),
    .dac_out     (dac_out),
    .obs_in      (obs_in),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq     (apb_irq),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Clocks
  real period_ns = 0.8889;
  real clk_high_ns = 0.444;
  real clk_low_ns = 0.445;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8889;
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk_low_ns = $rtoi(period_ns * 1000.0 + 0.5) / 1000.0 - clk_high_ns;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  // Start pclk at an odd phase so that its edges drift against clk.
  // A test can lengthen one low phase by pclk_stretch to place the next rising edge, only while the bus is idle.
  real pclk_stretch = 0.0;

  initial begin
    #1.737;
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0);
      if (pclk_stretch > 0.0) begin
        #(pclk_stretch);
        pclk_stretch = 0.0;
      end
    end
  end

  // Bench state
  string  test_name = "";
  int     frame = -2;
  longint core_cycles = 0;
  longint watchdog_limit = 400000;
  int     core_resets = 0;
  bit     file_mode = 1'b0;
  string  run_label = "";
  logic [31:0] stim_seed = 32'h2545_F491;
  logic [31:0] seq_seed = 32'h9E37_79B9;

  // Frame cycle 0 is the cycle after the first edge that samples rst_n high.
  always @(posedge clk) begin
    frame <= rst_n ? frame + 1 : -2;
    core_cycles <= core_cycles + 1;
  end

  always @(negedge rst_n) core_resets <= core_resets + 1;

  // Count the edges that have sampled each reset's present level
  int core_reset_edges = 0;
  int apb_live_edges = 0;
  int bridge_refusals = 0;

  always @(posedge clk) core_reset_edges <= rst_n ? 0 : core_reset_edges + 1;
  always @(posedge pclk) apb_live_edges <= presetn ? apb_live_edges + 1 : 0;

  always @(posedge clk) begin
    if (core_cycles > watchdog_limit) begin
      $display("BENCH FAIL watchdog after %0d core cycles (frame cycle %0d)%s", core_cycles, frame,
               run_label == "" ? "" : {" in ", run_label});
      $finish;
    end
  end

  // Hold the calling process after $finish, since Verilator lets it run on to its next wait.
  task automatic bench_fail(input string reason);
    $display("BENCH FAIL %s%s", reason, run_label == "" ? "" : {" in ", run_label});
    $finish;
    forever #1000;
  endtask

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic logic [31:0] sext14(input logic [13:0] value);
    return {{18{value[13]}}, value};
  endfunction

  // Forward reference
  function automatic int basis_term(input int f, input int x);
    int magnitude;
    magnitude = (x < 0) ? -x : x;
    if (f == 0) return x * 4;
    if (f == 1) return (x * magnitude + 64) >>> 7;
    return (x * x * x + 32768) >>> 16;
  endfunction

  function automatic logic [9:0] forward_sample(input logic [14*K-1:0] set, input int x0, input int x1,
                                                input int x2);
    longint sum;
    int history [0:2];
    int coefficient;
    history[0] = x0;
    history[1] = x1;
    history[2] = x2;
    sum = 0;
    for (int f = 0; f < 3; f++) begin
      for (int t = 0; t < 3; t++) begin
        coefficient = int'($signed(set[14*(3*f+t) +: 14]));
        sum += longint'(coefficient) * longint'(basis_term(f, history[t]));
      end
    end
    sum = (sum + 4096) >>> 13;
    if (sum > 511) sum = 511;
    if (sum < -512) sum = -512;
    return sum[9:0];
  endfunction

  function automatic int lane(input logic [19:0] pair, input int index);
    return index == 0 ? int'($signed(pair[9:0])) : int'($signed(pair[19:10]));
  endfunction

  // Directed model state
  logic [19:0]     held_ring [0:15];
  logic [14*K-1:0] set_ring [0:15];
  logic [14*K-1:0] model_active = IDENTITY;
  logic [14*K-1:0] model_shadow = IDENTITY;
  bit              model_pending = 1'b0;
  logic [19:0]     last_driven = '0;
  int              impulse_output = -1;
  int              worst_latency = -1;
  int              model_swaps = 0;

  function automatic logic [19:0] model_output(input int c);
    logic [19:0] current;
    logic [19:0] previous;
    logic [14*K-1:0] set;
    logic [9:0] lane0;
    logic [9:0] lane1;
    current = (c >= LATENCY) ? held_ring[(c - LATENCY) & 15] : 20'd0;
    previous = (c >= LATENCY + 1) ? held_ring[(c - LATENCY - 1) & 15] : 20'd0;
    set = (c >= 5) ? set_ring[(c - 5) & 15] : IDENTITY;
    lane0 = forward_sample(set, lane(current, 0), lane(previous, 1), lane(previous, 0));
    lane1 = forward_sample(set, lane(current, 1), lane(current, 0), lane(previous, 1));
    return {lane1, lane0};
  endfunction

  function automatic logic [9:0] random_sample(input logic [31:0] value);
    case (value[2:0])
      3'd0: return 10'h200;
      3'd1: return 10'h1FF;
      default: return value[12:3];
    endcase
  endfunction

  // File vectors
  logic [32:0]  meta_mem [0:4];
  logic [44:0]  stim_mem [0:MAX_CYCLES-1];
  logic [20:0]  expect_mem [0:MAX_CYCLES-1];
  logic [116:0] script_mem [0:MAX_OPS-1];
  int run_cycles = 0;
  int stored_cycles = 0;
  int script_ops = 0;
  int checked_samples = 0;
  int checked_cycles = 0;
  int first_input = -1;
  int first_output = -1;

  // Drive and check once per core cycle
  always @(negedge clk) begin
    if (frame < 0) begin
      stim_seed = xorshift(stim_seed);
      sample_in = stim_seed[19:0];
      obs_in = stim_seed[31:8];
      model_active = IDENTITY;
      model_shadow = IDENTITY;
      model_pending = 1'b0;
      impulse_output = -1;
    end else if (file_mode) begin
      file_cycle(frame);
    end else begin
      directed_cycle(frame);
    end
  end

  task automatic file_cycle(input int c);
    int index;
    if (c >= run_cycles) begin
      sample_in = '0;
      obs_in = '0;
      return;
    end
    index = c % stored_cycles;

    // Check the output pair
    if (dac_out !== expect_mem[index][19:0])
      bench_fail($sformatf("dac_out at frame cycle %0d: expected %05h, got %05h", c, expect_mem[index][19:0],
                           dac_out));
    if (c > LATENCY) begin
      checked_samples += 2;
      checked_cycles += 1;
    end
    if (first_output < 0 && dac_out != 20'd0) first_output = c;

    // Drive the next pair
    {obs_in, sample_in} = stim_mem[index][43:0];
    if (first_input < 0 && stim_mem[index][19:0] != 20'd0) first_input = c;
  endtask

  task automatic directed_cycle(input int c);
    logic [19:0] expected;
    logic [19:0] pair;

    // Record the input register and the active set
    held_ring[c & 15] = (c == 0) ? 20'd0 : last_driven;
    if (c % FRAME == 0 && c > 0 && model_pending) begin
      model_active = model_shadow;
      model_pending = 1'b0;
      model_swaps += 1;
    end
    set_ring[c & 15] = model_active;

    // Check the output pair
    expected = model_output(c);
    if (dac_out !== expected)
      bench_fail($sformatf("dac_out at frame cycle %0d after reset %0d: expected %05h, got %05h", c, core_resets,
                           expected, dac_out));
    if (impulse_output < 0 && dac_out != 20'd0) begin
      impulse_output = c;
      if (c - IMPULSE_CYCLE - 1 > worst_latency) worst_latency = c - IMPULSE_CYCLE - 1;
    end

    // Send an impulse after every core reset, then random traffic
    stim_seed = xorshift(stim_seed);
    if (c < IMPULSE_CYCLE) pair = '0;
    else if (c == IMPULSE_CYCLE) pair = {10'h155, 10'h0AA};
    else if (c < IMPULSE_CYCLE + 2 * LATENCY) pair = '0;
    else pair = {random_sample(xorshift(stim_seed)), random_sample(stim_seed)};
    sample_in = pair;
    obs_in = stim_seed[31:8];
    last_driven = pair;
  endtask

  // APB master
  // Drive APB inputs a little after the pclk edge. Verilator turns nonblocking assignments in initial
  // processes into blocking ones, which would race the design's flip-flops at the same edge.
  localparam real APB_DRIVE_NS = 1.0;

  task automatic apb_idle();
    #(APB_DRIVE_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Start at a pclk edge and return at the completion edge, with the bus left in the access phase when hold
  // is set so that the next transfer can follow with no idle cycle.
  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input bit hold,
                              output logic [31:0] rdata, output logic slverr, output bit aborted);
    int waits;
    int reset_cycles;
    int resets;
    bit in_reset;
    aborted = 1'b0;
    rdata = '0;
    slverr = 1'b0;
    if (presetn !== 1'b1) begin
      aborted = 1'b1;
      return;
    end

    // Note an access that starts once the core reset has crossed. One that starts within a few pclk cycles
    // of presetn is left out, because the bridge can hold it until its synchronizers show the core's state.
    reset_cycles = core_reset_edges - 1;
    resets = core_resets;
    in_reset = reset_cycles >= REFUSE_AFTER_CLK && apb_live_edges >= SYNC_SETTLE_PCLK;

    // Drive the setup phase
    #(APB_DRIVE_NS);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = write ? wdata : 32'h0;
    @(posedge pclk);

    // Enter the access phase and sample mid-cycle
    #(APB_DRIVE_NS);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(negedge pclk);
      if (presetn !== 1'b1) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        aborted = 1'b1;
        return;
      end
      if (waits <= 1) in_reset = in_reset && rst_n === 1'b0 && core_resets == resets;
      if (apb_pready === 1'b1) break;
      if (apb_pready !== 1'b0) bench_fail($sformatf("apb_pready unknown in an access to %03h", addr));
      waits += 1;
      if (waits > APB_WAIT_LIMIT)
        bench_fail($sformatf("APB access to %03h (write %0d) not ready after %0d pclk cycles", addr, write, waits));
    end
    rdata = apb_prdata;
    slverr = apb_pslverr;
    if ($isunknown(slverr)) bench_fail($sformatf("apb_pslverr unknown in an access to %03h", addr));
    if (!write && !slverr && $isunknown(rdata)) bench_fail($sformatf("apb_prdata unknown in a read of %03h", addr));

    // Expect the bridge's own refusal while rst_n stays low through the second access cycle
    if (in_reset) begin
      if (waits != 1 || slverr !== 1'b1)
        bench_fail($sformatf("%s of %03h from clk cycle %0d of a core reset: %0d wait states and pslverr %0d, expected a refusal after exactly one wait state",
                             write ? "write" : "read", addr, reset_cycles, waits, slverr));
      bridge_refusals += 1;
    end

    // Wait for the completion edge
    @(posedge pclk);
    if (!hold) apb_idle();
  endtask

  task automatic report_refusals(input string test);
    if (bridge_refusals == 0) bench_fail($sformatf("%s: no access fell inside a core reset, so the bridge's refusal went unchecked", test));
    $display("%s: %0d accesses inside a core reset refused by the bridge after one wait state", test, bridge_refusals);
  endtask

  task automatic reg_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic slverr);
    bit aborted;
    int resets;
    resets = core_resets;
    @(posedge pclk);
    apb_transfer(write, addr, wdata, 1'b0, rdata, slverr, aborted);
    if (aborted) bench_fail($sformatf("APB access to %03h cut by presetn", addr));
    if (!write || slverr || resets != core_resets) return;

    // Track accepted writes in the reference
    if (addr >= SHADOW && addr < SHADOW + 4 * K) model_shadow[14*((addr - SHADOW) >> 2) +: 14] = wdata[13:0];
    if (addr == COMMAND && wdata == CMD_SWAP) model_pending = 1'b1;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] wdata, input logic expect_err);
    logic [31:0] rdata;
    logic slverr;
    reg_access(1'b1, addr, wdata, rdata, slverr);
    if (slverr !== expect_err)
      bench_fail($sformatf("write of %08h to %03h at frame cycle %0d: pslverr %0d, expected %0d", wdata, addr,
                           frame, slverr, expect_err));
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                            input logic expect_err);
    logic [31:0] rdata;
    logic slverr;
    reg_access(1'b0, addr, 32'h0, rdata, slverr);
    if (slverr !== expect_err)
      bench_fail($sformatf("read of %03h at frame cycle %0d: pslverr %0d, expected %0d", addr, frame, slverr,
                           expect_err));
    if (!slverr && (rdata & mask) !== (expected & mask))
      bench_fail($sformatf("read of %03h at frame cycle %0d: expected %08h mask %08h, got %08h", addr, frame,
                           expected, mask, rdata));
  endtask

  task automatic wait_core_ready(input string what);
    logic [31:0] rdata;
    logic slverr;
    for (int tries = 0; tries < 64; tries++) begin
      reg_access(1'b0, ID, 32'h0, rdata, slverr);
      if (!slverr) begin
        if (rdata !== ID_VALUE) bench_fail($sformatf("ID after %s: expected %08h, got %08h", what, ID_VALUE, rdata));
        return;
      end
    end
    bench_fail($sformatf("every access refused for 64 reads after %s", what));
  endtask

  task automatic wait_irq(input logic level, input string what);
    for (int cycles = 0; cycles < 32; cycles++) begin
      @(negedge pclk);
      if (apb_irq === level) return;
    end
    bench_fail($sformatf("apb_irq not %0d within 32 pclk cycles %s", level, what));
  endtask

  task automatic wait_frame_window();
    while (frame < 0 || frame % FRAME < 64 || frame % FRAME > 600) @(posedge pclk);
  endtask

  task automatic wait_next_frame();
    int target;
    target = (frame / FRAME + 1) * FRAME + 16;
    while (frame < target) @(posedge pclk);
  endtask

  task automatic core_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Change presetn away from both pclk edges, since it is asynchronous.
  task automatic apb_reset(input int length);
    @(posedge pclk);
    #1.0 presetn = 1'b0;
    repeat (length) @(posedge pclk);
    #1.0 presetn = 1'b1;
  endtask

  task automatic apb_reset_after(input int edges);
    repeat (edges) @(posedge pclk);
    #1.0 presetn = 1'b0;
    repeat (RESET_PCLK_MIN) @(posedge pclk);
    #1.0 presetn = 1'b1;
  endtask

  task automatic power_on_reset(input int clk_length, input int pclk_length);
    fork
      begin
        repeat (clk_length) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (pclk_length) @(posedge pclk);
        #1.0 presetn = 1'b1;
      end
    join
  endtask

  task automatic check_reset_values(input string what);
    reg_expect(ID, ID_VALUE, 32'hFFFF_FFFF, 1'b0);
    reg_expect(CONFIG, 32'h0, 32'hFFFF_FFFF, 1'b0);
    reg_expect(GAIN, 32'h400, 32'hFFFF_FFFF, 1'b0);
    reg_expect(DELAY, 32'h0, 32'hFFFF_FFFF, 1'b0);
    reg_expect(COMMAND, 32'h0, 32'hFFFF_FFFF, 1'b0);
    reg_expect(STATUS, 32'h0, 32'hFFFF_FFFF, 1'b0);
    reg_expect(IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, 1'b0);
    reg_expect(IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, 1'b0);
    reg_expect(ADAPT_CYCLES, 32'h0, 32'hFFFF_FFFF, 1'b0);
    for (int i = 0; i < K; i++) begin
      reg_expect(SHADOW + 4 * i, sext14(IDENTITY[14*i +: 14]), 32'hFFFF_FFFF, 1'b0);
      reg_expect(ACTIVE + 4 * i, sext14(IDENTITY[14*i +: 14]), 32'hFFFF_FFFF, 1'b0);
    end
    if (apb_irq !== 1'b0) bench_fail($sformatf("apb_irq high after %s", what));
    $display("resets: reset values correct after %s", what);
  endtask

  // Swap in a random set and read it back
  task automatic swap_random_set(input bit full_scale);
    logic [14*K-1:0] set;
    for (int i = 0; i < K; i++) begin
      seq_seed = xorshift(seq_seed);
      if (full_scale) set[14*i +: 14] = seq_seed[13:0];
      else if (i == 0) set[14*i +: 14] = 14'd1024 + 14'(seq_seed[10:0]);
      else set[14*i +: 14] = 14'(seq_seed[9:0]) - 14'd512;
    end
    for (int i = 0; i < K; i++) reg_write(SHADOW + 4 * i, {18'h0, set[14*i +: 14]}, 1'b0);
    for (int i = 0; i < K; i++) reg_expect(SHADOW + 4 * i, sext14(set[14*i +: 14]), 32'hFFFF_FFFF, 1'b0);
    wait_frame_window();
    reg_write(COMMAND, CMD_SWAP, 1'b0);
    reg_expect(STATUS, 32'h2, 32'h2, 1'b0);
    reg_write(SHADOW, 32'h0, 1'b1);
    wait_next_frame();
    reg_expect(STATUS, 32'h0, 32'h2, 1'b0);
    for (int i = 0; i < K; i++) reg_expect(ACTIVE + 4 * i, sext14(set[14*i +: 14]), 32'hFFFF_FFFF, 1'b0);
    $display("resets: frame cycle %0d, coefficient set swapped in", frame);
  endtask

  // Leave ERROR pending with an aborted adaptation. BUSY must be clear by the first read, since a read
  // reaches the core well over 8 cycles after the ABORT that it follows.
  task automatic raise_error_irq();
    reg_write(IRQ_ENABLE, 32'h3, 1'b0);
    wait_frame_window();
    reg_write(COMMAND, CMD_START, 1'b0);
    reg_expect(STATUS, 32'h1, 32'h1, 1'b0);
    reg_write(COMMAND, CMD_ABORT, 1'b0);
    reg_expect(STATUS, 32'h8, 32'hF09, 1'b0);
    reg_expect(IRQ_STATUS, 32'h2, 32'h3, 1'b0);
    wait_irq(1'b1, "after ABORT");
  endtask

  // Drop rst_n at the falling clk edge inside the given frame cycle, so that the core sees the reset from the
  // second cycle after it.
  task automatic core_reset_at(input int cycle, input int length);
    if (frame > cycle) bench_fail($sformatf("core reset set for frame cycle %0d, already at %0d", cycle, frame));
    while (frame != cycle) @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Clear the running sums and read every one back as zero
  task automatic clear_sums_checked(input string what);
    logic [31:0] rdata;
    logic slverr;
    int reads;

    reg_write(COMMAND, CMD_CLEAR_SUMS, 1'b0);
    for (reads = 1; ; reads++) begin
      reg_access(1'b0, STATUS, 32'h0, rdata, slverr);
      if (slverr) bench_fail($sformatf("STATUS read refused during CLEAR_SUMS %s", what));
      if (!rdata[0]) break;
      if (rdata[11:8] !== 4'd8)
        bench_fail($sformatf("STATUS %08h during CLEAR_SUMS %s, expected PHASE 8", rdata, what));
      if (reads >= 32) bench_fail($sformatf("CLEAR_SUMS %s still BUSY after %0d STATUS reads", what, reads));
    end
    for (int n = 0; n < K * (K + 1); n++) begin
      reg_expect(SUM + 8 * n, 32'h0, 32'hFFFF_FFFF, 1'b0);
      reg_expect(SUM + 8 * n + 4, 32'h0, 32'hFFFF_FFFF, 1'b0);
    end
    $display("resets: CLEAR_SUMS %s done after %0d STATUS reads, every running sum reads 0", what, reads);
  endtask

  // Cut the first correlation pass with a core reset that reaches the core exactly cut cycles after pass_start.
  // At loop delay 0 the capture starts at the boundary B after START, and pass_start comes in cycle B + 1,025.
  task automatic reset_in_pass(input int cut);
    int boundary;

    // Seed a sum outside the pass row
    reg_write(SUM + 8 * 89, 32'h1357_9BDF, 1'b0);
    reg_write(SUM + 8 * 89 + 4, 32'h5A, 1'b0);
    reg_write(DELAY, 32'h0, 1'b0);
    reg_write(CONFIG, 32'h200, 1'b0);

    // Start and cut the pass
    wait_frame_window();
    boundary = (frame / FRAME + 1) * FRAME;
    reg_write(COMMAND, CMD_START, 1'b0);
    if (frame > boundary - 300) bench_fail($sformatf("START ended in frame cycle %0d, too close to a boundary", frame));
    $display("resets: frame cycle %0d, core reset set %0d cycles into the first pass", frame, cut);
    core_reset_at(boundary + 1023 + cut, RESET_CLK_MIN);

    // Check the state after the reset
    wait_core_ready("core reset in a pass");
    reg_expect(STATUS, 32'h0, 32'hFFFF_FFFF, 1'b0);
    reg_expect(SUM + 8 * 89, 32'h1357_9BDF, 32'hFFFF_FFFF, 1'b0);
    reg_expect(SUM + 8 * 89 + 4, 32'h5A, 32'hFFFF_FFFF, 1'b0);
    clear_sums_checked($sformatf("after a reset %0d cycles into a pass", cut));
  endtask

  // Directed resets run
  task automatic run_resets();
    logic [31:0] rdata;
    logic slverr;
    bit aborted;
    longint start;
    int read_cycles;
    int transfer_pclk;
    int accepted;
    logic [31:0] value;
    logic [31:0] previous;

    watchdog_limit = 400000;
    file_mode = 1'b0;

    // Reset both domains at minimum length from the start state
    $display("resets: rst_n low %0d clk cycles, presetn low %0d pclk cycles from the start state", RESET_CLK_MIN,
             RESET_PCLK_MIN);
    power_on_reset(RESET_CLK_MIN, RESET_PCLK_MIN);
    reg_access(1'b0, ID, 32'h0, rdata, slverr);
    if (!slverr && rdata !== ID_VALUE) bench_fail($sformatf("first read of ID returned %08h", rdata));
    $display("resets: first access after power-on reset: pslverr %0d", slverr);
    wait_core_ready("power-on reset");
    check_reset_values("power-on reset");

    // Reset the core alone in mid-traffic
    swap_random_set(1'b0);
    raise_error_irq();
    reg_write(CONFIG, 32'h3F7, 1'b0);
    reg_write(GAIN, 32'hABC, 1'b0);
    reg_write(DELAY, 32'h1FF, 1'b0);
    reg_write(SUM + 8 * 5, 32'hDEAD_BEEF, 1'b0);
    reg_write(SUM + 8 * 5 + 4, 32'hA5, 1'b0);
    reg_expect(SUM + 8 * 5, 32'hDEAD_BEEF, 32'hFFFF_FFFF, 1'b0);
    reg_expect(SUM + 8 * 5 + 4, 32'hFFFF_FFA5, 32'hFFFF_FFFF, 1'b0);
    $display("resets: frame cycle %0d, core reset alone in mid-traffic", frame);
    fork
      core_reset(120);
      begin
        repeat (10) @(posedge clk);
        reg_expect(GAIN, 32'h0, 32'h0, 1'b1);
        reg_write(GAIN, 32'h111, 1'b1);
        reg_write(SHADOW + 4, 32'h123, 1'b1);
      end
    join
    if (apb_irq !== 1'b0) bench_fail("apb_irq still high at the end of a core reset");
    reg_access(1'b0, GAIN, 32'h0, rdata, slverr);
    if (!slverr && rdata !== 32'h400) bench_fail($sformatf("first read of GAIN after core reset: %08h", rdata));
    $display("resets: first access after core reset: pslverr %0d", slverr);
    wait_core_ready("core reset");
    check_reset_values("core reset");
    reg_expect(SUM + 8 * 5, 32'hDEAD_BEEF, 32'hFFFF_FFFF, 1'b0);
    reg_expect(SUM + 8 * 5 + 4, 32'hFFFF_FFA5, 32'hFFFF_FFFF, 1'b0);
    $display("resets: running sums kept through core reset");

    // Reset the APB domain alone in mid-traffic
    swap_random_set(1'b1);
    raise_error_irq();
    reg_write(CONFIG, 32'h025, 1'b0);
    $display("resets: frame cycle %0d, presetn alone in mid-traffic", frame);
    apb_reset(RESET_PCLK_MIN);
    if (apb_irq !== 1'b0) bench_fail("apb_irq still high at the end of presetn");
    reg_expect(CONFIG, 32'h025, 32'hFFFF_FFFF, 1'b0);
    $display("resets: first access after presetn accepted");
    wait_irq(1'b1, "after presetn with ERROR pending");
    reg_expect(IRQ_STATUS, 32'h2, 32'h3, 1'b0);
    reg_write(IRQ_STATUS, 32'h2, 1'b0);
    reg_expect(IRQ_STATUS, 32'h0, 32'h3, 1'b0);
    wait_irq(1'b0, "after IRQ_STATUS cleared");
    for (int i = 0; i < K; i++) reg_expect(ACTIVE + 4 * i, sext14(model_active[14*i +: 14]), 32'hFFFF_FFFF, 1'b0);

    // Reset both at minimum length, core released first
    swap_random_set(1'b0);
    $display("resets: frame cycle %0d, both resets at minimum length in mid-traffic", frame);
    fork
      core_reset(RESET_CLK_MIN);
      begin
        repeat (3) @(posedge pclk);
        apb_reset(RESET_PCLK_MIN);
      end
    join
    reg_access(1'b0, ID, 32'h0, rdata, slverr);
    if (!slverr && rdata !== ID_VALUE) bench_fail($sformatf("first read of ID after both resets: %08h", rdata));
    $display("resets: first access after both resets: pslverr %0d", slverr);
    wait_core_ready("both resets");
    check_reset_values("both resets");

    // Reset the core at the start of a pass and just before its write-back
    reset_in_pass(0);
    reset_in_pass(2059);

    // Time an undisturbed read
    @(posedge pclk);
    start = core_cycles;
    apb_transfer(1'b0, ID, 32'h0, 1'b1, rdata, slverr, aborted);
    read_cycles = int'(core_cycles - start);
    apb_idle();
    $display("resets: a read takes %0d core cycles from the setup edge", read_cycles);

    // Cut a read with a core reset in each cycle
    value = 32'h2A5A;
    accepted = 0;
    for (int offset = 0; offset <= read_cycles + 2; offset++) begin
      reg_write(SHADOW + 16, value, 1'b0);
      @(posedge pclk);
      fork
        apb_transfer(1'b0, SHADOW + 16, 32'h0, 1'b0, rdata, slverr, aborted);
        begin
          repeat (offset) @(posedge clk);
          core_reset(RESET_CLK_MIN);
        end
      join
      if (!slverr && rdata !== sext14(value[13:0]))
        bench_fail($sformatf("read cut by core reset %0d cycles in returned %08h without pslverr", offset, rdata));
      if (!slverr) accepted += 1;
      reg_access(1'b0, SHADOW + 16, 32'h0, rdata, slverr);
      if (!slverr && rdata !== 32'h0)
        bench_fail($sformatf("first read after core reset %0d cycles into a read returned %08h", offset, rdata));
      wait_core_ready("core reset in a read");
      reg_expect(SHADOW + 16, 32'h0, 32'hFFFF_FFFF, 1'b0);
    end
    $display("resets: core reset in each of %0d cycles of a read, %0d completed before it", read_cycles + 3,
             accepted);

    // Cut a write with a core reset in each cycle
    accepted = 0;
    for (int offset = 0; offset <= read_cycles + 2; offset++) begin
      @(posedge pclk);
      fork
        apb_transfer(1'b1, SHADOW + 16, value, 1'b0, rdata, slverr, aborted);
        begin
          repeat (offset) @(posedge clk);
          core_reset(RESET_CLK_MIN);
        end
      join
      if (!slverr) accepted += 1;
      reg_access(1'b1, SHADOW + 12, 32'h0777, rdata, slverr);
      wait_core_ready("core reset in a write");
      reg_expect(SHADOW + 12, slverr ? 32'h0 : 32'h0777, 32'hFFFF_FFFF, 1'b0);
      reg_expect(SHADOW + 16, 32'h0, 32'hFFFF_FFFF, 1'b0);
      reg_write(SHADOW + 12, 32'h0, 1'b0);
    end
    $display("resets: core reset in each of %0d cycles of a write, %0d completed before it", read_cycles + 3,
             accepted);

    // Cut a write, then a read, with presetn in each pclk cycle
    transfer_pclk = $rtoi(read_cycles * period_ns / PCLK_PERIOD) + 2;
    previous = 32'h0;
    reg_write(SHADOW + 8, previous, 1'b0);
    for (int offset = 0; offset <= transfer_pclk; offset++) begin
      value = {18'h0, 14'h1000 + 14'(offset * 37)};
      @(posedge pclk);
      fork
        apb_transfer(1'b1, SHADOW + 8, value, 1'b0, rdata, slverr, aborted);
        apb_reset_after(offset);
      join
      reg_access(1'b0, SHADOW + 8, 32'h0, rdata, slverr);
      if (slverr) bench_fail($sformatf("first read after presetn %0d cycles into a write refused", offset));
      if (rdata !== sext14(previous[13:0]) && rdata !== sext14(value[13:0]))
        bench_fail($sformatf("write cut by presetn %0d cycles in left SHADOW[2] at %08h", offset, rdata));
      previous = rdata;
    end
    for (int offset = 0; offset <= transfer_pclk; offset++) begin
      @(posedge pclk);
      fork
        apb_transfer(1'b0, ID, 32'h0, 1'b0, rdata, slverr, aborted);
        apb_reset_after(offset);
      join
      reg_access(1'b0, SHADOW + 8, 32'h0, rdata, slverr);
      if (slverr || rdata !== previous)
        bench_fail($sformatf("first read after presetn %0d cycles into a read: pslverr %0d, %08h, expected %08h",
                             offset, slverr, rdata, previous));
    end
    $display("resets: presetn in each of %0d pclk cycles of a write and of a read", transfer_pclk + 1);

    // Settle and report
    wait_next_frame();
    if (worst_latency < 0) bench_fail("no impulse reached dac_out");
    $display("FIGURE forward_latency %0d", worst_latency);
    $display("resets: %0d core resets, %0d swaps checked", core_resets, model_swaps);
    report_refusals("resets");
  endtask

  // Reset sweep
  // A core reset, presetn, or both, asserted in each clk cycle of a SUM_LO then SUM_HI pair, a CLEAR_SUMS and a
  // running-sum read. The running sums and the SUM_LO staging word take no reset, so they show what an access
  // did. Cycle numbers count clk edges from the pclk edge that starts the setup phase.
  localparam int SUMS = K * (K + 1);
  localparam int SPARE_SUM = SUMS - 1;
  localparam int SWEEP_BEFORE = 4;
  localparam int SWEEP_AFTER = 4;
  localparam int SWEEP_TRIES = 4;
  localparam int WINDOW_RUNS = 3;
  localparam int RESET_NONE = 0;
  localparam int RESET_CORE = 1;
  localparam int RESET_APB = 2;
  localparam int RESET_BOTH = 3;
  localparam int OUT_OKAY = 0;
  localparam int OUT_REFUSED = 1;
  localparam int OUT_CUT = 2;
  localparam int KIND_PAIR = 0;
  localparam int KIND_CLEAR = 1;
  localparam int KIND_READ = 2;

  logic [39:0] sum_model [0:SUMS-1];
  logic [31:0] staging_model = '0;
  logic [31:0] sweep_state = 32'h6C8E_9CF5;
  longint      sweep_start = 0;
  longint      sweep_end = 0;
  longint      sweep_fall = 0;
  longint      sweep_rise = 0;
  longint      sweep_setup = 0;
  int          sweep_window = 0;
  int          first_tally [0:2];
  int          second_tally [0:2];
  int          cleared_least = 0;
  int          cleared_most = 0;
  int          cut_effects = 0;

  function automatic string reset_name(input int reset_kind);
    case (reset_kind)
      RESET_CORE: return "rst_n";
      RESET_APB: return "presetn";
      RESET_BOTH: return "rst_n and presetn";
      default: return "no reset";
    endcase
  endfunction

  function automatic string outcome_name(input int outcome);
    case (outcome)
      OUT_OKAY: return "OKAY";
      OUT_REFUSED: return "pslverr";
      default: return "no completion";
    endcase
  endfunction

  function automatic logic [31:0] sweep_random();
    sweep_state = xorshift(sweep_state);
    return sweep_state;
  endfunction

  // Keep the low word nonzero so that a cleared sum always shows
  function automatic logic [39:0] random_sum();
    logic [31:0] low;
    logic [31:0] high;
    low = sweep_random();
    high = sweep_random();
    if (low == 32'h0) low = 32'h1;
    return {high[7:0], low};
  endfunction

  function automatic bit outcome_allows(input int outcome, input bit effect);
    if (outcome == OUT_OKAY) return effect;
    if (outcome == OUT_REFUSED) return !effect;
    return 1'b1;
  endfunction

  // Count clk rising edges in the next pclk period, which puts the swept reset on its target cycle
  function automatic int clk_edges_ahead();
    real clk_period;
    clk_period = clk_low_ns + clk_high_ns;
    return $rtoi($floor((PCLK_PERIOD + $realtime - clk_rise) / clk_period));
  endfunction

  task automatic sum_write(input int n, input logic [39:0] value);
    reg_write(SUM + 8 * n, value[31:0], 1'b0);
    reg_write(SUM + 8 * n + 4, {24'h0, value[39:32]}, 1'b0);
    sum_model[n] = value;
    staging_model = value[31:0];
  endtask

  task automatic sum_read_word(input int n, input bit high, output logic [31:0] value);
    logic slverr;
    reg_access(1'b0, SUM + 8 * n + 4 * high, 32'h0, value, slverr);
    if (slverr) bench_fail($sformatf("reset_sweep: read of SUM_%s[%0d] refused after the reset", high ? "HI" : "LO", n));
    if (high && value !== {{24{value[7]}}, value[7:0]})
      bench_fail($sformatf("reset_sweep: SUM_HI[%0d] reads %08h, not sign-extended", n, value));
  endtask

  task automatic sum_read(input int n, output logic [39:0] value);
    logic [31:0] low;
    logic [31:0] high;
    sum_read_word(n, 1'b0, low);
    sum_read_word(n, 1'b1, high);
    value = {high[7:0], low};
  endtask

  // Read the staging word through a SUM_HI write to the spare sum
  task automatic staging_read(output logic [31:0] value);
    logic [31:0] high;
    high = sweep_random();
    reg_write(SUM + 8 * SPARE_SUM + 4, {24'h0, high[7:0]}, 1'b0);
    sum_read_word(SPARE_SUM, 1'b0, value);
    sum_model[SPARE_SUM] = {high[7:0], value};
  endtask

  // Give every listed sum a nonzero value, with one staging write for all of them
  task automatic refill_sums(input bit wanted [0:SUMS-1]);
    logic [39:0] value;
    bit staged;
    staged = 1'b0;
    value = random_sum();
    for (int n = 0; n < SUMS; n++) begin
      if (!wanted[n] || sum_model[n][31:0] != 32'h0) continue;
      if (!staged) reg_write(SUM + 8 * n, value[31:0], 1'b0);
      staged = 1'b1;
      value[39:32] = 8'(sweep_random());
      reg_write(SUM + 8 * n + 4, {24'h0, value[39:32]}, 1'b0);
      sum_model[n] = value;
      staging_model = value[31:0];
    end
  endtask

  // Assert the chosen reset at the falling clk edge after offset rising edges, each at its minimum length
  task automatic swept_reset(input int reset_kind, input int offset);
    realtime fall;
    sweep_rise = 64'h7FFF_FFFF_FFFF_FFFF;
    repeat (offset) @(posedge clk);
    @(negedge clk);
    sweep_fall = core_cycles;
    fall = $realtime;
    if (reset_kind != RESET_APB) rst_n = 1'b0;
    if (reset_kind != RESET_CORE) presetn = 1'b0;
    fork
      if (reset_kind != RESET_APB) begin
        repeat (RESET_CLK_MIN) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        sweep_rise = core_cycles;
      end
      if (reset_kind != RESET_CORE) begin
        repeat (RESET_PCLK_MIN) @(posedge pclk);
        if ($realtime - fall < RESET_PCLK_MIN * PCLK_PERIOD) @(posedge pclk);
        #1.0 presetn = 1'b1;
      end
    join
  endtask

  // Start an access at a pclk edge, holding it back while presetn is low as a master would. One that starts 10
  // clk cycles or more after rst_n is sampled low and ends before rst_n rises meets neither edge, so it must be
  // refused.
  task automatic swept_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                                input int reset_kind, output int outcome, output logic [31:0] rdata);
    logic slverr;
    bit aborted;
    bit in_reset;
    while (presetn !== 1'b1) @(posedge pclk);
    sweep_setup = core_cycles;
    in_reset = (rst_n === 1'b0) && (core_cycles >= sweep_fall + 11);
    apb_transfer(write, addr, wdata, 1'b0, rdata, slverr, aborted);
    if (aborted) outcome = OUT_CUT;
    else outcome = slverr ? OUT_REFUSED : OUT_OKAY;
    if (outcome == OUT_REFUSED && (reset_kind == RESET_NONE || reset_kind == RESET_APB))
      bench_fail($sformatf("reset_sweep: access to %03h refused with %s", addr, reset_name(reset_kind)));
    if (outcome == OUT_OKAY && in_reset && rst_n === 1'b0)
      bench_fail($sformatf("reset_sweep: access to %03h from clk cycle %0d to %0d of a core reset ended OKAY", addr,
                           sweep_setup - sweep_fall, core_cycles - sweep_fall));
  endtask

  // Wait out the reset. After presetn alone the next access must complete normally, which every read below
  // checks, and after a core reset accesses are refused until its status has crossed.
  task automatic sweep_settle(input int reset_kind, input string what);
    while (presetn !== 1'b1 || rst_n !== 1'b1) @(posedge pclk);
    if (reset_kind == RESET_CORE || reset_kind == RESET_BOTH) wait_core_ready(what);
  endtask

  // SUM_LO[n] then SUM_HI[n], each ending OKAY with its effect, with pslverr with none, or cut by presetn with
  // either
  task automatic pair_run(input int reset_kind, input int target, output int rel);
    int n;
    int offset;
    int low_outcome;
    int high_outcome;
    bit matched;
    logic [39:0] old_sum;
    logic [31:0] old_staging;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] rdata;
    logic [39:0] read_sum;
    logic [31:0] read_staging;
    logic [31:0] expect_staging;
    logic [39:0] expect_sum;
    bit wanted [0:SUMS-1];

    // Pick a sum and a new staging word
    n = int'(sweep_random() % (SUMS - 1));
    for (int i = 0; i < SUMS; i++) wanted[i] = (i == n);
    refill_sums(wanted);
    old_sum = sum_model[n];
    old_staging = sweep_random();
    reg_write(SUM + 8 * n, old_staging, 1'b0);
    staging_model = old_staging;
    low = sweep_random();
    high = sweep_random();
    if (low == old_staging) low = ~low;
    if (high[7:0] == old_sum[39:32]) high[7:0] = ~high[7:0];

    // Run the pair against the reset
    @(posedge pclk);
    offset = target + clk_edges_ahead();
    fork
      begin
        @(posedge pclk);
        sweep_start = core_cycles;
        swept_transfer(1'b1, SUM + 8 * n, low, reset_kind, low_outcome, rdata);
        @(posedge pclk);
        swept_transfer(1'b1, SUM + 8 * n + 4, {24'h0, high[7:0]}, reset_kind, high_outcome, rdata);
        sweep_end = core_cycles;
      end
      if (reset_kind != RESET_NONE) swept_reset(reset_kind, offset);
    join
    rel = int'(sweep_fall - sweep_start);
    sweep_settle(reset_kind, "a reset in a SUM_LO and SUM_HI pair");

    // Read back the sum and the staging word
    sum_read(n, read_sum);
    staging_read(read_staging);
    matched = 1'b0;
    for (int low_effect = 0; low_effect < 2; low_effect++) begin
      for (int high_effect = 0; high_effect < 2; high_effect++) begin
        if (!outcome_allows(low_outcome, low_effect[0]) || !outcome_allows(high_outcome, high_effect[0])) continue;
        expect_staging = low_effect[0] ? low : old_staging;
        expect_sum = high_effect[0] ? {high[7:0], expect_staging} : old_sum;
        if (read_sum === expect_sum && read_staging === expect_staging) matched = 1'b1;
      end
    end
    if (!matched)
      bench_fail($sformatf("%s at clk cycle %0d of a pair: SUM_LO[%0d] %s, SUM_HI[%0d] %s, then the sum reads %010h and the staging word %08h (before %010h and %08h, written %02h and %08h)",
                           reset_name(reset_kind), rel, n, outcome_name(low_outcome), n, outcome_name(high_outcome),
                           read_sum, read_staging, old_sum, old_staging, high[7:0], low));
    sum_model[n] = read_sum;
    staging_model = read_staging;
    first_tally[low_outcome] += 1;
    second_tally[high_outcome] += 1;
  endtask

  // CLEAR_SUMS clears a prefix of the sums, one a cycle from sum 0. A core reset stops it, so it clears at most
  // 4 more sums than there are clk edges from the start of the access to the fall of rst_n: two synchronizer
  // edges, the edge at which the reset acts, and its write. Every sum up to a little past that bound is read,
  // with sum 89 and one sum in between.
  task automatic clear_run(input int reset_kind, input int target, output int rel);
    int offset;
    int outcome;
    int last;
    int tail;
    int bound;
    int cleared;
    bit full;
    bit seen_kept;
    bit allowed;
    logic slverr;
    logic [31:0] rdata;
    logic [31:0] word;
    bit wanted [0:SUMS-1];
    bit zero [0:SUMS-1];

    // Fill every sum that will be read
    last = target + 7;
    if (last < 3) last = 3;
    if (last > SUMS - 2) last = SUMS - 2;
    tail = (last + 1 < SPARE_SUM) ? last + 1 + int'(sweep_random() % (SPARE_SUM - last - 1)) : SPARE_SUM;
    for (int i = 0; i < SUMS; i++) wanted[i] = (i <= last || i == tail || i == SPARE_SUM);
    refill_sums(wanted);

    // Run the command against the reset
    @(posedge pclk);
    offset = target + clk_edges_ahead();
    fork
      begin
        @(posedge pclk);
        sweep_start = core_cycles;
        swept_transfer(1'b1, COMMAND, CMD_CLEAR_SUMS, reset_kind, outcome, rdata);
        sweep_end = core_cycles;
      end
      if (reset_kind != RESET_NONE) swept_reset(reset_kind, offset);
    join
    rel = int'(sweep_fall - sweep_start);
    sweep_settle(reset_kind, "a reset in a CLEAR_SUMS");

    // Wait for the clear to end
    for (int reads = 0; ; reads++) begin
      if (reads >= 16) bench_fail($sformatf("reset_sweep: still BUSY after %0d STATUS reads", reads));
      reg_access(1'b0, STATUS, 32'h0, rdata, slverr);
      if (slverr) bench_fail($sformatf("reset_sweep: STATUS read refused after %s", reset_name(reset_kind)));
      if (!rdata[0]) break;
    end

    // Sort the read sums into cleared and kept
    full = 1'b1;
    for (int i = 0; i < SUMS; i++) begin
      zero[i] = 1'b0;
      if (!wanted[i]) continue;
      sum_read_word(i, 1'b0, word);
      if (word !== 32'h0 && word !== sum_model[i][31:0])
        bench_fail($sformatf("%s at clk cycle %0d of a CLEAR_SUMS (%s): SUM_LO[%0d] reads %08h, neither 0 nor %08h",
                             reset_name(reset_kind), rel, outcome_name(outcome), i, word, sum_model[i][31:0]));
      zero[i] = (word === 32'h0);
      if (!zero[i]) full = 1'b0;
    end
    cleared = 0;
    while (cleared <= last && zero[cleared]) cleared++;
    if (full) cleared = SUMS;
    seen_kept = 1'b0;
    for (int i = 0; i < SUMS; i++) begin
      if (!wanted[i]) continue;
      if (zero[i] && seen_kept)
        bench_fail($sformatf("%s at clk cycle %0d of a CLEAR_SUMS (%s): sum %0d cleared after kept sum %0d, not a prefix",
                             reset_name(reset_kind), rel, outcome_name(outcome), i, cleared));
      if (!zero[i]) seen_kept = 1'b1;
    end

    // Check the high bytes at sum 0 and on both sides of the cut
    for (int i = 0; i < SUMS; i++) begin
      if (!wanted[i]) continue;
      if (i != 0 && i != cleared - 1 && i != cleared && !(full && i == SPARE_SUM)) continue;
      sum_read_word(i, 1'b1, word);
      if (word[7:0] !== (zero[i] ? 8'h0 : sum_model[i][39:32]))
        bench_fail($sformatf("%s at clk cycle %0d of a CLEAR_SUMS (%s): SUM_HI[%0d] reads %08h with SUM_LO %s",
                             reset_name(reset_kind), rel, outcome_name(outcome), i, word,
                             zero[i] ? "cleared" : "kept"));
    end

    // Hold the count to what the outcome allows. Without a core reset the clear runs to its end. With one, the
    // core can take the request after the reset, and run the whole clear, only if rst_n rose before an
    // undisturbed access would have ended. Otherwise the bridge raised the request before that, and the core
    // either refused it or took it before the reset and was stopped.
    bound = int'(sweep_fall - sweep_setup) + 4;
    if (outcome == OUT_REFUSED) allowed = (cleared == 0);
    else if (reset_kind == RESET_NONE || reset_kind == RESET_APB)
      allowed = (cleared == SUMS) || (outcome == OUT_CUT && cleared == 0);
    else if (outcome == OUT_OKAY && sweep_rise < sweep_setup + sweep_window)
      allowed = (cleared >= 1 && cleared <= bound) || cleared == SUMS;
    else allowed = (cleared <= bound) && (cleared >= 1 || outcome == OUT_CUT);
    if (!allowed)
      bench_fail($sformatf("%s at clk cycle %0d of a CLEAR_SUMS (%s): %0d sums cleared%s",
                           reset_name(reset_kind), rel, outcome_name(outcome), cleared,
                           (reset_kind == RESET_CORE || reset_kind == RESET_BOTH) ?
                           $sformatf(", at most %0d possible", bound) : ""));
    for (int i = 0; i < SUMS; i++) if (full || (i < cleared)) sum_model[i] = 40'h0;
    first_tally[outcome] += 1;
    if (outcome == OUT_OKAY || (outcome == OUT_CUT && cleared > 0)) begin
      if (cleared < cleared_least) cleared_least = cleared;
      if (cleared > cleared_most) cleared_most = cleared;
    end
    if (outcome == OUT_CUT && cleared > 0) cut_effects += 1;
  endtask

  // A read of SUM_LO or SUM_HI returns the sum when it ends OKAY, and no read changes it
  task automatic read_run(input int reset_kind, input int target, output int rel);
    int n;
    bit high;
    int offset;
    int outcome;
    logic [31:0] rdata;
    logic [31:0] expected;
    logic [39:0] read_sum;
    bit wanted [0:SUMS-1];

    // Pick a sum and its word
    n = int'(sweep_random() % (SUMS - 1));
    high = sweep_state[31];
    for (int i = 0; i < SUMS; i++) wanted[i] = (i == n);
    refill_sums(wanted);
    expected = high ? {{24{sum_model[n][39]}}, sum_model[n][39:32]} : sum_model[n][31:0];

    // Run the read against the reset
    @(posedge pclk);
    offset = target + clk_edges_ahead();
    fork
      begin
        @(posedge pclk);
        sweep_start = core_cycles;
        swept_transfer(1'b0, SUM + 8 * n + 4 * high, 32'h0, reset_kind, outcome, rdata);
        sweep_end = core_cycles;
      end
      if (reset_kind != RESET_NONE) swept_reset(reset_kind, offset);
    join
    rel = int'(sweep_fall - sweep_start);
    sweep_settle(reset_kind, "a reset in a running-sum read");

    // Check the data and the sum
    if (outcome == OUT_OKAY && rdata !== expected)
      bench_fail($sformatf("%s at clk cycle %0d of a read of SUM_%s[%0d]: OKAY with %08h, expected %08h",
                           reset_name(reset_kind), rel, high ? "HI" : "LO", n, rdata, expected));
    sum_read(n, read_sum);
    if (read_sum !== sum_model[n])
      bench_fail($sformatf("%s at clk cycle %0d of a read of SUM_%s[%0d] (%s): the sum reads %010h, expected %010h",
                           reset_name(reset_kind), rel, high ? "HI" : "LO", n, outcome_name(outcome), read_sum,
                           sum_model[n]));
    first_tally[outcome] += 1;
  endtask

  task automatic sweep_once(input int access_kind, input int reset_kind, input int target, output int rel);
    case (access_kind)
      KIND_PAIR: pair_run(reset_kind, target, rel);
      KIND_CLEAR: clear_run(reset_kind, target, rel);
      default: read_run(reset_kind, target, rel);
    endcase
  endtask

  // Time the access undisturbed in clk cycles from the setup edge to the completion edge. Then step the reset
  // by one clk cycle from before the setup phase to after the completion, retrying any cycle that the clock
  // phases skipped.
  task automatic sweep_access(input int access_kind, input int reset_kind, input string what);
    bit hit [-SWEEP_BEFORE:255];
    int target;
    int last;
    int rel;
    int runs;
    int tries;

    last = sweep_window + SWEEP_AFTER;
    if (last > 255) bench_fail($sformatf("reset_sweep: window of %0d clk cycles is too long", sweep_window));
    for (int i = -SWEEP_BEFORE; i <= 255; i++) hit[i] = 1'b0;
    for (int i = 0; i < 3; i++) begin
      first_tally[i] = 0;
      second_tally[i] = 0;
    end
    cleared_least = SUMS;
    cleared_most = 0;
    cut_effects = 0;
    runs = 0;
    target = -SWEEP_BEFORE;
    tries = 0;
    while (reset_kind == RESET_NONE ? runs < WINDOW_RUNS : target <= last) begin
      sweep_once(access_kind, reset_kind, target, rel);
      runs += 1;
      tries += 1;
      if (reset_kind == RESET_NONE) begin
        if (sweep_end - sweep_start > sweep_window) sweep_window = int'(sweep_end - sweep_start);
        continue;
      end
      if (rel >= -SWEEP_BEFORE && rel <= 255) hit[rel] = 1'b1;
      while (target <= last && hit[target]) begin
        target += 1;
        tries = 0;
      end
      if (tries >= SWEEP_TRIES)
        bench_fail($sformatf("reset_sweep: %s never reached clk cycle %0d of %s in %0d runs", reset_name(reset_kind),
                             target, what, tries));
    end

    // Report the outcomes
    if (reset_kind == RESET_NONE)
      $display("reset_sweep: %s takes %0d clk cycles from the setup edge to the completion edge", what, sweep_window);
    else if (access_kind == KIND_PAIR)
      $display("reset_sweep: %s, %s: %0d runs at clk cycles %0d to %0d, SUM_LO %0d OKAY %0d refused %0d cut, SUM_HI %0d OKAY %0d refused %0d cut",
               reset_name(reset_kind), what, runs, -SWEEP_BEFORE, last, first_tally[OUT_OKAY],
               first_tally[OUT_REFUSED], first_tally[OUT_CUT], second_tally[OUT_OKAY], second_tally[OUT_REFUSED],
               second_tally[OUT_CUT]);
    else if (access_kind == KIND_CLEAR)
      $display("reset_sweep: %s, %s: %0d runs at clk cycles %0d to %0d, %0d OKAY %0d refused %0d cut (%0d of them took effect), %0d to %0d sums cleared",
               reset_name(reset_kind), what, runs, -SWEEP_BEFORE, last, first_tally[OUT_OKAY],
               first_tally[OUT_REFUSED], first_tally[OUT_CUT], cut_effects, cleared_least, cleared_most);
    else
      $display("reset_sweep: %s, %s: %0d runs at clk cycles %0d to %0d, %0d OKAY %0d refused %0d cut",
               reset_name(reset_kind), what, runs, -SWEEP_BEFORE, last, first_tally[OUT_OKAY],
               first_tally[OUT_REFUSED], first_tally[OUT_CUT]);
  endtask

  task automatic run_reset_sweep();
    string names [0:2];
    int seed;

    if (!$value$plusargs("sweep_seed=%d", seed)) seed = 1;
    sweep_state = xorshift(32'h6C8E_9CF5 ^ 32'(seed));
    if (sweep_state == 32'h0) sweep_state = 32'h6C8E_9CF5;
    watchdog_limit = 4000000;
    file_mode = 1'b0;
    names[KIND_PAIR] = "SUM_LO then SUM_HI";
    names[KIND_CLEAR] = "CLEAR_SUMS";
    names[KIND_READ] = "running-sum read";

    // Reset both domains and fill every sum and the staging word
    power_on_reset(RESET_CLK_MIN, RESET_PCLK_MIN);
    wait_core_ready("power-on reset");
    for (int n = 0; n < SUMS; n++) sum_write(n, random_sum());
    $display("reset_sweep: seed %0d, %0d running sums filled at random", seed, SUMS);

    // Time each access, then sweep each reset over it
    for (int kind = 0; kind < 3; kind++) begin
      sweep_window = 0;
      for (int reset_kind = RESET_NONE; reset_kind <= RESET_BOTH; reset_kind++)
        sweep_access(kind, reset_kind, names[kind]);
    end
    $display("reset_sweep: %0d core resets", core_resets);
    report_refusals("reset_sweep");
  endtask

  // Vector files
  task automatic open_check(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) bench_fail($sformatf("cannot open %s", path));
    $fclose(fd);
  endtask

  task automatic load_case(input string dir);
    open_check({dir, "meta.hex"});
    open_check({dir, "stim.hex"});
    open_check({dir, "expect.hex"});
    open_check({dir, "apb.hex"});

    // Read the run lengths, and the stored length of streams that repeat
    for (int i = 0; i < 5; i++) meta_mem[i] = 33'h1_0000_0000;
    $readmemh({dir, "meta.hex"}, meta_mem);
    for (int i = 0; i < 4; i++) if (meta_mem[i][32]) bench_fail($sformatf("%smeta.hex has fewer than 4 lines", dir));
    run_cycles = int'(meta_mem[0][31:0]);
    stored_cycles = meta_mem[4][32] ? run_cycles : int'(meta_mem[4][31:0]);
    script_ops = int'(meta_mem[1][31:0]);
    if (stored_cycles < 2 * LATENCY || stored_cycles >= MAX_CYCLES || stored_cycles > run_cycles)
      bench_fail($sformatf("%0d of %0d cycles stored in %s is out of range", stored_cycles, run_cycles, dir));
    if (script_ops >= MAX_OPS - 1) bench_fail($sformatf("%0d APB operations is out of range", script_ops));

    // Load with a sentinel bit so that short or long files are caught
    for (int i = 0; i <= stored_cycles; i++) begin
      stim_mem[i] = {1'b1, 44'h0};
      expect_mem[i] = {1'b1, 20'h0};
    end
    for (int i = 0; i <= script_ops + 1; i++) script_mem[i] = {1'b1, 116'h0};
    $readmemh({dir, "stim.hex"}, stim_mem);
    $readmemh({dir, "expect.hex"}, expect_mem);
    $readmemh({dir, "apb.hex"}, script_mem);
    if (stim_mem[stored_cycles - 1][44] || !stim_mem[stored_cycles][44])
      bench_fail($sformatf("%sstim.hex does not hold %0d lines", dir, stored_cycles));
    if (expect_mem[stored_cycles - 1][20] || !expect_mem[stored_cycles][20])
      bench_fail($sformatf("%sexpect.hex does not hold %0d lines", dir, stored_cycles));
    if (script_ops > 0 && script_mem[script_ops - 1][116])
      bench_fail($sformatf("%sapb.hex has fewer than %0d lines", dir, script_ops));
    if (!script_mem[script_ops + 1][116] || (!script_mem[script_ops][116] && script_mem[script_ops][83:80] != 4'd0))
      bench_fail($sformatf("%sapb.hex has more than %0d operations", dir, script_ops));
    $display("bench: %0d cycles, %0d APB operations, loop delay %0d, %0d swaps expected", run_cycles, script_ops,
             meta_mem[2][31:0], meta_mem[3][31:0]);
    if (stored_cycles < run_cycles) $display("bench: streams repeat every %0d cycles", stored_cycles);
  endtask

  // Script player
  bit     script_done = 1'b0;
  int     script_index = 0;
  int     start_delays [0:63];
  int     start_count = 0;
  int     current_delay = 0;
  int     worst_adapt = -1;

  // Restart runs
  // sweep.hex lists each run of the restart case by its first APB operation, with its case and step, the setup
  // cycle of its second START less the aborted capture's end, and that end.
  localparam int MAX_RUNS = 64;
  localparam int T_PASS = 2072;
  localparam real SETUP_PHASE = 0.25;

  logic [76:0] sweep_mem [0:MAX_RUNS];
  int sweep_runs = 0;
  int sweep_next = 0;
  int poll_limit = POLL_LIMIT;

  task automatic load_sweep(input string dir);
    open_check({dir, "sweep.hex"});
    for (int i = 0; i <= MAX_RUNS; i++) sweep_mem[i] = {1'b1, 76'h0};
    $readmemh({dir, "sweep.hex"}, sweep_mem);
    while (sweep_runs < MAX_RUNS && !sweep_mem[sweep_runs][76]) sweep_runs += 1;
    if (sweep_runs == 0 || !sweep_mem[MAX_RUNS][76])
      bench_fail($sformatf("%ssweep.hex lists no runs or more than %0d", dir, MAX_RUNS));

    // A restart waits at most for the aborted capture, a boundary and its own capture before K passes
    poll_limit = 3 * FRAME + 512 + K * T_PASS + 2000;
    $display("bench: %0d restart runs, polls give up after %0d core cycles", sweep_runs, poll_limit);
  endtask

  // Name the run that starts at this operation
  task automatic note_sweep_run(input int index);
    logic [75:0] entry;
    int steps;
    if (sweep_next >= sweep_runs) return;
    entry = sweep_mem[sweep_next][75:0];
    if (int'(entry[75:60]) != index) return;
    steps = 0;
    for (int i = 0; i < sweep_runs; i++) if (sweep_mem[i][59:56] == entry[59:56]) steps += 1;
    run_label = $sformatf("restart case %0d step %0d of %0d (loop delay %0d, START set up %0d cycles before the aborted capture ends in cycle %0d)",
                          entry[59:56], entry[55:48], steps - 1, current_delay, -int'($signed(entry[47:32])),
                          entry[31:0]);
    $display("bench: frame cycle %0d, %s", frame, run_label);
    sweep_next += 1;
  endtask

  // Place the next pclk edge SETUP_PHASE into the given clk cycle by lengthening one idle low phase of pclk, so
  // that every exact access crosses in the same number of clk cycles. The clocks are read at a clk falling
  // edge, where frame and clk_rise cannot be in the middle of an update.
  task automatic place_setup_edge(input int cycle, input int index);
    real clk_period;
    realtime next_rise;
    realtime target;
    clk_period = clk_low_ns + clk_high_ns;
    forever begin
      @(negedge pclk);
      next_rise = $realtime + PCLK_PERIOD / 2.0;
      @(negedge clk);
      if (apb_psel !== 1'b0)
        bench_fail($sformatf("APB operation %0d set for cycle %0d with the bus busy", index, cycle));
      target = clk_rise + (real'(cycle - frame) + SETUP_PHASE) * clk_period;
      if (target < next_rise)
        bench_fail($sformatf("APB operation %0d set for cycle %0d cannot start there from cycle %0d", index, cycle,
                             frame));
      if (target < next_rise + PCLK_PERIOD) break;
    end
    pclk_stretch = target - next_rise;
    @(posedge pclk);
    if (frame != cycle)
      bench_fail($sformatf("APB operation %0d set for cycle %0d starts in cycle %0d", index, cycle, frame));
  endtask

  task automatic note_adapt_cycles(input logic [31:0] rdata);
    int cycles;
    bit aligned;
    cycles = int'(rdata[15:0]);
    if (cycles == 0 || cycles == 65535 || start_count > 64) return;
    aligned = 1'b0;
    for (int i = 0; i < start_count; i++) if ((cycles + start_delays[i]) % FRAME == 0) aligned = 1'b1;
    if (!aligned)
      bench_fail($sformatf("ADAPT_CYCLES %0d does not end on a frame boundary for the loop delay of any START",
                           cycles));
    if (cycles > worst_adapt) worst_adapt = cycles;
  endtask

  task automatic note_write(input logic [11:0] addr, input logic [31:0] wdata);
    if (addr == DELAY) current_delay = int'(wdata[8:0]);
    if (addr != COMMAND) return;
    case (wdata)
      CMD_START: begin
        if (start_count < 64) start_delays[start_count] = current_delay;
        start_count += 1;
        $display("bench: frame cycle %0d, START with loop delay %0d", frame, current_delay);
      end
      CMD_ABORT: $display("bench: frame cycle %0d, ABORT", frame);
      CMD_SWAP: $display("bench: frame cycle %0d, SWAP", frame);
      CMD_CLEAR_SUMS: $display("bench: frame cycle %0d, CLEAR_SUMS", frame);
      default: ;
    endcase
  endtask

  function automatic bit next_follows(input int index);
    logic [115:0] entry;
    entry = script_mem[index][115:0];
    if (index >= script_ops) return 1'b0;
    if (entry[83:80] == 4'd0 || entry[83:80] > 4'd3 || entry[78]) return 1'b0;
    return frame >= int'(entry[115:84]);
  endfunction

  task automatic play_script();
    logic [115:0] entry;
    int cycle;
    int op;
    logic expect_err;
    bit timed;
    bit exact;
    logic [11:0] addr;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] rdata;
    logic slverr;
    bit aborted;
    int start;
    int reads;

    @(posedge pclk);
    for (script_index = 0; script_index < script_ops; script_index++) begin
      entry = script_mem[script_index][115:0];
      cycle = int'(entry[115:84]);
      op = int'(entry[83:80]);
      expect_err = entry[76];
      timed = entry[77];
      exact = entry[78];
      addr = entry[75:64];
      data = entry[63:32];
      mask = entry[31:0];
      if (op == 0) break;
      if (cycle >= run_cycles) bench_fail($sformatf("APB operation %0d is set for cycle %0d, after the run", script_index,
                                                    cycle));

      // Start at the first pclk edge in or after the given cycle, or exactly in it
      note_sweep_run(script_index);
      if (exact) place_setup_edge(cycle, script_index);
      else while (frame < cycle) @(posedge pclk);
      start = frame;
      if (timed && start > cycle + TIMED_SLACK)
        bench_fail($sformatf("timed APB operation %0d set for cycle %0d started in cycle %0d", script_index, cycle,
                             start));

      case (op)
        1: begin
          apb_transfer(1'b1, addr, data, 1'b1, rdata, slverr, aborted);
          if (slverr !== expect_err)
            bench_fail($sformatf("APB operation %0d, write of %08h to %03h in cycle %0d: pslverr %0d, expected %0d",
                                 script_index, data, addr, start, slverr, expect_err));
          if (!slverr) note_write(addr, data);
        end
        2: begin
          apb_transfer(1'b0, addr, 32'h0, 1'b1, rdata, slverr, aborted);
          if (slverr !== expect_err)
            bench_fail($sformatf("APB operation %0d, read of %03h in cycle %0d: pslverr %0d, expected %0d",
                                 script_index, addr, start, slverr, expect_err));
          if ((rdata & mask) !== (data & mask))
            bench_fail($sformatf("APB operation %0d, read of %03h in cycle %0d: expected %08h mask %08h, got %08h",
                                 script_index, addr, start, data, mask, rdata));
          if (addr == ADAPT_CYCLES && !slverr) note_adapt_cycles(rdata);
        end
        3: begin
          reads = 0;
          forever begin
            apb_transfer(1'b0, addr, 32'h0, 1'b1, rdata, slverr, aborted);
            reads += 1;
            if (slverr !== expect_err)
              bench_fail($sformatf("APB operation %0d, poll of %03h in cycle %0d: pslverr %0d, expected %0d",
                                   script_index, addr, frame, slverr, expect_err));
            if ((rdata & mask) === (data & mask)) break;
            if (frame - start > poll_limit)
              bench_fail($sformatf("APB operation %0d, poll of %03h from cycle %0d: still %08h, expected %08h mask %08h",
                                   script_index, addr, start, rdata, data, mask));
          end
          $display("bench: frame cycle %0d, poll of %03h done after %0d reads", frame, addr, reads);
          if (addr == ADAPT_CYCLES && !slverr) note_adapt_cycles(rdata);
        end
        4: ;
        default: bench_fail($sformatf("APB operation %0d has unknown code %0d", script_index, op));
      endcase

      // Leave the bus in the access phase only for an access that follows at once
      if (op != 4 && !next_follows(script_index + 1)) apb_idle();
    end
    script_done = 1'b1;
  endtask

  // ACTIVE reads across a swap
  localparam int SWAP_BURST = 8;
  localparam int SWAP_PHASES = 8;
  localparam int SWAP_FRAMES = 32;

  realtime clk_rise = 0.0;
  always @(posedge clk) clk_rise = $realtime;

  int swap_reads = 0;
  int swap_old_reads = 0;
  int swap_new_reads = 0;
  int swap_straddles = 0;
  int swap_spans = 0;

  task automatic load_shadow(input logic [14*K-1:0] set);
    for (int i = 0; i < K; i++) reg_write(SHADOW + 4 * i, {18'h0, set[14*i +: 14]}, 1'b0);
  endtask

  // Time back-to-back ACTIVE reads in pclk cycles, taking the longest
  task automatic time_active_reads(output int read_pclk);
    logic [31:0] rdata;
    logic slverr;
    bit aborted;
    realtime start;
    int length;
    read_pclk = 0;
    @(posedge pclk);
    for (int n = 0; n < 2 * K; n++) begin
      start = $realtime;
      apb_transfer(1'b0, ACTIVE + 4 * (n % K), 32'h0, 1'b1, rdata, slverr, aborted);
      length = $rtoi((($realtime - start) / PCLK_PERIOD) + 0.5);
      if (length > read_pclk) read_pclk = length;
    end
    apb_idle();
  endtask

  // Request a swap from old_set to new_set and read ACTIVE back to back across its boundary. The burst starts
  // offset pclk edges after frame cycle boundary - lead, so that successive calls move the boundary through
  // the reads. A read that starts at or after the boundary must return the new set, and one that ends before
  // it the old set.
  task automatic swap_burst(input logic [14*K-1:0] old_set, input logic [14*K-1:0] new_set, input int lead,
                            input int offset, input int first_index, output real position, output int start_bin,
                            output int straddle_bin);
    logic [31:0] rdata;
    logic slverr;
    bit aborted;
    logic [31:0] old_word;
    logic [31:0] new_word;
    int boundary;
    int index;
    int start_frame;
    real start_phase;
    bit seen_old;
    bit seen_new;

    // Commit the new set
    load_shadow(new_set);
    wait_frame_window();
    boundary = (frame / FRAME + 1) * FRAME;
    reg_write(COMMAND, CMD_SWAP, 1'b0);
    reg_expect(STATUS, 32'h2, 32'h3, 1'b0);
    if (frame >= boundary - lead)
      bench_fail($sformatf("SWAP for the boundary at frame cycle %0d done at frame cycle %0d, too late", boundary,
                           frame));

    // Read across the boundary
    while (frame < boundary - lead) @(posedge pclk);
    repeat (offset) @(posedge pclk);
    seen_old = 1'b0;
    seen_new = 1'b0;
    position = 0.0;
    start_bin = $rtoi(($realtime - clk_rise) / period_ns * SWAP_PHASES);
    straddle_bin = 0;
    for (int n = 0; n < SWAP_BURST; n++) begin
      index = (first_index + n) % K;
      old_word = sext14(old_set[14*index +: 14]);
      new_word = sext14(new_set[14*index +: 14]);
      start_frame = frame;
      start_phase = ($realtime - clk_rise) / period_ns;
      apb_transfer(1'b0, ACTIVE + 4 * index, 32'h0, 1'b1, rdata, slverr, aborted);
      swap_reads += 1;
      if (start_frame < boundary && frame >= boundary) swap_spans += 1;
      if (slverr)
        bench_fail($sformatf("ACTIVE[%0d] read at %0.3f ns, frame cycles %0d to %0d, refused", index, $realtime,
                             start_frame, frame));
      if (rdata !== old_word && rdata !== new_word)
        bench_fail($sformatf("ACTIVE[%0d] read at %0.3f ns, frame cycles %0d to %0d, swap at %0d: got %08h, old %08h, new %08h",
                             index, $realtime, start_frame, frame, boundary, rdata, old_word, new_word));
      if (rdata === old_word) begin
        swap_old_reads += 1;
        if (seen_new)
          bench_fail($sformatf("ACTIVE[%0d] read at %0.3f ns, frame cycles %0d to %0d, swap at %0d: old %08h after a new value",
                               index, $realtime, start_frame, frame, boundary, rdata));
        if (start_frame >= boundary)
          bench_fail($sformatf("ACTIVE[%0d] read at %0.3f ns, frame cycles %0d to %0d, swap at %0d: old %08h, new %08h expected",
                               index, $realtime, start_frame, frame, boundary, rdata, new_word));
        seen_old = 1'b1;
      end else begin
        swap_new_reads += 1;
        if (frame < boundary)
          bench_fail($sformatf("ACTIVE[%0d] read at %0.3f ns, frame cycles %0d to %0d, swap at %0d: new %08h, old %08h expected",
                               index, $realtime, start_frame, frame, boundary, rdata, old_word));

        // Note where the boundary fell in the first new read
        if (!seen_new) begin
          position = real'(boundary - start_frame) - start_phase;
          straddle_bin = $rtoi(start_phase * SWAP_PHASES);
        end
        seen_new = 1'b1;
      end
    end
    apb_idle();

    // Fail a burst that missed the boundary
    if (!seen_old || !seen_new)
      bench_fail($sformatf("ACTIVE reads from frame cycle %0d to %0d did not straddle the swap at %0d (old %0d, new %0d)",
                           start_frame, frame, boundary, seen_old, seen_new));
    swap_straddles += 1;
    reg_expect(STATUS, 32'h0, 32'h3, 1'b0);
  endtask

  // Sweep the start of the burst over one read period in pclk edges. With the bench clocks a frame is 182 pclk
  // cycles plus 0.336 ns, so SWAP_FRAMES swaps at one offset also move the start through a whole pclk period
  // in clk phase. Back-to-back reads settle to a few clk phases after the first, so only the burst start is
  // required to reach every phase bin.
  task automatic check_active_swap();
    logic [14*K-1:0] set;
    int read_pclk;
    int read_cycles;
    int lead;
    int sweeps;
    real position;
    real earliest;
    real latest;
    int start_bin;
    int straddle_bin;
    int start_hits [0:SWAP_PHASES-1];
    int straddle_hits [0:SWAP_PHASES-1];
    int straddle_bins;
    int cycle_hits [-64:63];
    int run_length;
    int longest_run;

    // Measure the read period
    reg_expect(STATUS, 32'h0, 32'h3, 1'b0);
    time_active_reads(read_pclk);
    read_cycles = $rtoi(read_pclk * PCLK_PERIOD / period_ns) + 1;
    lead = (SWAP_BURST / 2) * read_cycles + read_cycles / 2;
    sweeps = read_pclk * SWAP_FRAMES;
    watchdog_limit = core_cycles + (2 * sweeps + 4) * FRAME + 20000;
    $display("active_swap: ACTIVE read every %0d pclk cycles (%0d core cycles), %0d swaps with %0d reads each",
             read_pclk, read_cycles, sweeps, SWAP_BURST);

    // Swap in a random set, the complement of each pattern being the next set
    for (int i = 0; i < K; i++) begin
      seq_seed = xorshift(seq_seed);
      set[14*i +: 14] = seq_seed[13:0];
    end
    load_shadow(set);
    wait_frame_window();
    reg_write(COMMAND, CMD_SWAP, 1'b0);
    wait_next_frame();
    for (int i = 0; i < K; i++) reg_expect(ACTIVE + 4 * i, sext14(set[14*i +: 14]), 32'hFFFF_FFFF, 1'b0);

    // Swap to the complement and back across the sweep
    for (int b = 0; b < SWAP_PHASES; b++) begin
      start_hits[b] = 0;
      straddle_hits[b] = 0;
    end
    for (int c = -64; c < 64; c++) cycle_hits[c] = 0;
    earliest = 1.0e9;
    latest = -1.0e9;
    for (int s = 0; s < sweeps; s++) begin
      swap_burst(set, ~set, lead, (s / SWAP_FRAMES) % read_pclk, s % K, position, start_bin, straddle_bin);
      set = ~set;
      start_hits[start_bin % SWAP_PHASES] += 1;
      straddle_hits[straddle_bin % SWAP_PHASES] += 1;
      if (position < earliest) earliest = position;
      if (position > latest) latest = position;
      if (position >= -64.0 && position < 64.0) cycle_hits[$floor(position)] += 1;
      if (s % SWAP_FRAMES == SWAP_FRAMES - 1)
        $display("active_swap: frame cycle %0d, %0d swaps done, %0d reads, %0d old, %0d new", frame, s + 1, swap_reads,
                 swap_old_reads, swap_new_reads);
    end
    for (int i = 0; i < K; i++) reg_expect(ACTIVE + 4 * i, sext14(set[14*i +: 14]), 32'hFFFF_FFFF, 1'b0);

    // Require the boundary in every core cycle of one read, and bursts started in every clk phase bin
    // The ends of the range are met only when the read period jitters, so the longest unbroken run of cycles
    // is what must span the read.
    run_length = 0;
    longest_run = 0;
    for (int c = -64; c < 64; c++) begin
      run_length = (cycle_hits[c] > 0) ? run_length + 1 : 0;
      if (run_length > longest_run) longest_run = run_length;
    end
    if (longest_run < read_cycles - 2)
      bench_fail($sformatf("swaps fell in only %0d successive core cycles of a %0d-cycle read", longest_run,
                           read_cycles));
    straddle_bins = 0;
    for (int b = 0; b < SWAP_PHASES; b++) begin
      if (start_hits[b] == 0)
        bench_fail($sformatf("no ACTIVE read burst started in clk phase bin %0d of %0d", b, SWAP_PHASES));
      if (straddle_hits[b] > 0) straddle_bins += 1;
    end
    $display("active_swap: %0d swaps straddled by %0d reads, %0d old and %0d new, never torn", swap_straddles,
             swap_reads, swap_old_reads, swap_new_reads);
    $display("active_swap: %0d reads were in progress at their boundary", swap_spans);
    $display("active_swap: boundary %0.2f to %0.2f core cycles after the start of the first new read, %0d successive cycles hit",
             earliest, latest, longest_run);
    $display("active_swap: bursts started in %0d clk phase bins of %0d, first new reads in %0d", SWAP_PHASES,
             SWAP_PHASES, straddle_bins);
  endtask

  // File-driven run
  task automatic run_case(input string name);
    string dir;
    logic [31:0] rdata;
    logic slverr;
    bit aborted;
    real samples_per_cycle;

    if (!$value$plusargs("cases=%s", dir)) dir = "tests/cases";
    dir = {dir, "/", name, "/"};
    load_case(dir);
    if (name == "restart") load_sweep(dir);
    watchdog_limit = run_cycles + POLL_LIMIT + 20000;
    file_mode = 1'b1;

    // Reset both domains
    power_on_reset(48, 8);
    $display("bench: reset released, streaming %0d cycles", run_cycles);
    fork
      play_script();
    join_none

    // Stream to the end
    while (frame < run_cycles) begin
      @(posedge clk);
      if (frame > 0 && frame % 16384 == 0) $display("bench: frame cycle %0d, %0d samples checked", frame,
                                                    checked_samples);
    end
    $display("bench: stream of %0d cycles checked, %0d samples", run_cycles, checked_samples);
    for (int cycles = 0; cycles < SCRIPT_TAIL && !script_done; cycles++) @(posedge clk);
    if (!script_done)
      bench_fail($sformatf("APB script unfinished at the end of the run, operation %0d of %0d", script_index,
                           script_ops));
    $display("bench: APB script of %0d operations complete", script_index);
    if (sweep_runs > 0) begin
      if (sweep_next != sweep_runs) bench_fail($sformatf("%0d of %0d restart runs played", sweep_next, sweep_runs));
      run_label = "";
      $display("bench: %0d restart runs, each to DONE with every running sum as in the model", sweep_runs);
    end

    // Read ADAPT_CYCLES once more after any START
    if (start_count > 0) begin
      @(posedge pclk);
      apb_transfer(1'b0, ADAPT_CYCLES, 32'h0, 1'b0, rdata, slverr, aborted);
      if (!slverr) note_adapt_cycles(rdata);
    end

    // Read ACTIVE across coefficient swaps
    if (name == "apb") check_active_swap();

    // Print the figures
    if (checked_cycles > 0) begin
      samples_per_cycle = real'(checked_samples) / real'(checked_cycles);
      $display("FIGURE samples_per_cycle %0.3f", samples_per_cycle);
    end
    if (first_input >= 0 && first_output >= 0) $display("FIGURE forward_latency %0d", first_output - first_input - 1);
    if (worst_adapt >= 0) $display("FIGURE adapt_cycles %0d", worst_adapt);
    if (name == "workload" && (checked_cycles == 0 || first_input < 0 || first_output < 0 || worst_adapt < 0))
      bench_fail("workload run measured fewer than three figures");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) bench_fail("no +test=NAME given");
    $display("bench: test %s, clk period %0.4f ns, pclk period %0.1f ns", test_name, period_ns, PCLK_PERIOD);
    if (test_name == "resets") run_resets();
    else if (test_name == "reset_sweep") run_reset_sweep();
    else run_case(test_name);
    $display("BENCH PASS");
    $finish;
  end

endmodule
