Release 1.1 testbench: adds the reset_sweep test, which sweeps rst_n, presetn and both through every clk cycle
of a SUM_LO and SUM_HI pair, a CLEAR_SUMS and a running-sum read, and checks the bridge's own refusal in a core reset.

diff -ruN a/tb/wight_dpd_tb.sv b/tb/wight_dpd_tb.sv
--- a/tb/wight_dpd_tb.sv
+++ b/tb/wight_dpd_tb.sv
@@ -15,6 +15,8 @@
   localparam int APB_WAIT_LIMIT = 2000;
   localparam int RESET_CLK_MIN = 32;
   localparam int RESET_PCLK_MIN = 4;
+  localparam int REFUSE_AFTER_CLK = 10;
+  localparam int SYNC_SETTLE_PCLK = 4;
   localparam int IMPULSE_CYCLE = 24;
   localparam real PCLK_PERIOD = 5.0;
 
@@ -126,6 +128,14 @@
 
   always @(negedge rst_n) core_resets <= core_resets + 1;
 
+  // Count the edges that have sampled each reset's present level
+  int core_reset_edges = 0;
+  int apb_live_edges = 0;
+  int bridge_refusals = 0;
+
+  always @(posedge clk) core_reset_edges <= rst_n ? 0 : core_reset_edges + 1;
+  always @(posedge pclk) apb_live_edges <= presetn ? apb_live_edges + 1 : 0;
+
   always @(posedge clk) begin
     if (core_cycles > watchdog_limit) begin
       $display("BENCH FAIL watchdog after %0d core cycles (frame cycle %0d)", core_cycles, frame);
@@ -321,6 +331,9 @@
   task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input bit hold,
                               output logic [31:0] rdata, output logic slverr, output bit aborted);
     int waits;
+    int reset_cycles;
+    int resets;
+    bit in_reset;
     aborted = 1'b0;
     rdata = '0;
     slverr = 1'b0;
@@ -329,6 +342,12 @@
       return;
     end
 
+    // Note an access that starts once the core reset has crossed. One that starts within a few pclk cycles
+    // of presetn is left out, because the bridge can hold it until its synchronizers show the core's state.
+    reset_cycles = core_reset_edges - 1;
+    resets = core_resets;
+    in_reset = reset_cycles >= REFUSE_AFTER_CLK && apb_live_edges >= SYNC_SETTLE_PCLK;
+
     // Drive the setup phase
     #(APB_DRIVE_NS);
     apb_psel = 1'b1;
@@ -350,6 +369,7 @@
         aborted = 1'b1;
         return;
       end
+      if (waits <= 1) in_reset = in_reset && rst_n === 1'b0 && core_resets == resets;
       if (apb_pready === 1'b1) break;
       if (apb_pready !== 1'b0) bench_fail($sformatf("apb_pready unknown in an access to %03h", addr));
       waits += 1;
@@ -361,11 +381,24 @@
     if ($isunknown(slverr)) bench_fail($sformatf("apb_pslverr unknown in an access to %03h", addr));
     if (!write && !slverr && $isunknown(rdata)) bench_fail($sformatf("apb_prdata unknown in a read of %03h", addr));
 
+    // Expect the bridge's own refusal while rst_n stays low through the second access cycle
+    if (in_reset) begin
+      if (waits != 1 || slverr !== 1'b1)
+        bench_fail($sformatf("%s of %03h from clk cycle %0d of a core reset: %0d wait states and pslverr %0d, expected a refusal after exactly one wait state",
+                             write ? "write" : "read", addr, reset_cycles, waits, slverr));
+      bridge_refusals += 1;
+    end
+
     // Wait for the completion edge
     @(posedge pclk);
     if (!hold) apb_idle();
   endtask
 
+  task automatic report_refusals(input string test);
+    if (bridge_refusals == 0) bench_fail($sformatf("%s: no access fell inside a core reset, so the bridge's refusal went unchecked", test));
+    $display("%s: %0d accesses inside a core reset refused by the bridge after one wait state", test, bridge_refusals);
+  endtask
+
   task automatic reg_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                             output logic [31:0] rdata, output logic slverr);
     bit aborted;
@@ -763,6 +796,514 @@
     if (worst_latency < 0) bench_fail("no impulse reached dac_out");
     $display("FIGURE forward_latency %0d", worst_latency);
     $display("resets: %0d core resets, %0d swaps checked", core_resets, model_swaps);
+    report_refusals("resets");
+  endtask
+
+  // Reset sweep
+  // A core reset, presetn, or both, asserted in each clk cycle of a SUM_LO then SUM_HI pair, a CLEAR_SUMS and a
+  // running-sum read. The running sums and the SUM_LO staging word take no reset, so they show what an access
+  // did. Cycle numbers count clk edges from the pclk edge that starts the setup phase.
+  localparam int SUMS = K * (K + 1);
+  localparam int SPARE_SUM = SUMS - 1;
+  localparam int SWEEP_BEFORE = 4;
+  localparam int SWEEP_AFTER = 4;
+  localparam int SWEEP_TRIES = 4;
+  localparam int WINDOW_RUNS = 3;
+  localparam int RESET_NONE = 0;
+  localparam int RESET_CORE = 1;
+  localparam int RESET_APB = 2;
+  localparam int RESET_BOTH = 3;
+  localparam int OUT_OKAY = 0;
+  localparam int OUT_REFUSED = 1;
+  localparam int OUT_CUT = 2;
+  localparam int KIND_PAIR = 0;
+  localparam int KIND_CLEAR = 1;
+  localparam int KIND_READ = 2;
+
+  logic [39:0] sum_model [0:SUMS-1];
+  logic [31:0] staging_model = '0;
+  logic [31:0] sweep_state = 32'h6C8E_9CF5;
+  longint      sweep_start = 0;
+  longint      sweep_end = 0;
+  longint      sweep_fall = 0;
+  longint      sweep_rise = 0;
+  longint      sweep_setup = 0;
+  int          sweep_window = 0;
+  int          first_tally [0:2];
+  int          second_tally [0:2];
+  int          cleared_least = 0;
+  int          cleared_most = 0;
+  int          cut_effects = 0;
+
+  function automatic string reset_name(input int reset_kind);
+    case (reset_kind)
+      RESET_CORE: return "rst_n";
+      RESET_APB: return "presetn";
+      RESET_BOTH: return "rst_n and presetn";
+      default: return "no reset";
+    endcase
+  endfunction
+
+  function automatic string outcome_name(input int outcome);
+    case (outcome)
+      OUT_OKAY: return "OKAY";
+      OUT_REFUSED: return "pslverr";
+      default: return "no completion";
+    endcase
+  endfunction
+
+  function automatic logic [31:0] sweep_random();
+    sweep_state = xorshift(sweep_state);
+    return sweep_state;
+  endfunction
+
+  // Keep the low word nonzero so that a cleared sum always shows
+  function automatic logic [39:0] random_sum();
+    logic [31:0] low;
+    logic [31:0] high;
+    low = sweep_random();
+    high = sweep_random();
+    if (low == 32'h0) low = 32'h1;
+    return {high[7:0], low};
+  endfunction
+
+  function automatic bit outcome_allows(input int outcome, input bit effect);
+    if (outcome == OUT_OKAY) return effect;
+    if (outcome == OUT_REFUSED) return !effect;
+    return 1'b1;
+  endfunction
+
+  // Count clk rising edges in the next pclk period, which puts the swept reset on its target cycle
+  function automatic int clk_edges_ahead();
+    real clk_period;
+    clk_period = clk_low_ns + clk_high_ns;
+    return $rtoi($floor((PCLK_PERIOD + $realtime - clk_rise) / clk_period));
+  endfunction
+
+  task automatic sum_write(input int n, input logic [39:0] value);
+    reg_write(SUM + 8 * n, value[31:0], 1'b0);
+    reg_write(SUM + 8 * n + 4, {24'h0, value[39:32]}, 1'b0);
+    sum_model[n] = value;
+    staging_model = value[31:0];
+  endtask
+
+  task automatic sum_read_word(input int n, input bit high, output logic [31:0] value);
+    logic slverr;
+    reg_access(1'b0, SUM + 8 * n + 4 * high, 32'h0, value, slverr);
+    if (slverr) bench_fail($sformatf("reset_sweep: read of SUM_%s[%0d] refused after the reset", high ? "HI" : "LO", n));
+    if (high && value !== {{24{value[7]}}, value[7:0]})
+      bench_fail($sformatf("reset_sweep: SUM_HI[%0d] reads %08h, not sign-extended", n, value));
+  endtask
+
+  task automatic sum_read(input int n, output logic [39:0] value);
+    logic [31:0] low;
+    logic [31:0] high;
+    sum_read_word(n, 1'b0, low);
+    sum_read_word(n, 1'b1, high);
+    value = {high[7:0], low};
+  endtask
+
+  // Read the staging word through a SUM_HI write to the spare sum
+  task automatic staging_read(output logic [31:0] value);
+    logic [31:0] high;
+    high = sweep_random();
+    reg_write(SUM + 8 * SPARE_SUM + 4, {24'h0, high[7:0]}, 1'b0);
+    sum_read_word(SPARE_SUM, 1'b0, value);
+    sum_model[SPARE_SUM] = {high[7:0], value};
+  endtask
+
+  // Give every listed sum a nonzero value, with one staging write for all of them
+  task automatic refill_sums(input bit wanted [0:SUMS-1]);
+    logic [39:0] value;
+    bit staged;
+    staged = 1'b0;
+    value = random_sum();
+    for (int n = 0; n < SUMS; n++) begin
+      if (!wanted[n] || sum_model[n][31:0] != 32'h0) continue;
+      if (!staged) reg_write(SUM + 8 * n, value[31:0], 1'b0);
+      staged = 1'b1;
+      value[39:32] = 8'(sweep_random());
+      reg_write(SUM + 8 * n + 4, {24'h0, value[39:32]}, 1'b0);
+      sum_model[n] = value;
+      staging_model = value[31:0];
+    end
+  endtask
+
+  // Assert the chosen reset at the falling clk edge after offset rising edges, each at its minimum length
+  task automatic swept_reset(input int reset_kind, input int offset);
+    realtime fall;
+    sweep_rise = 64'h7FFF_FFFF_FFFF_FFFF;
+    repeat (offset) @(posedge clk);
+    @(negedge clk);
+    sweep_fall = core_cycles;
+    fall = $realtime;
+    if (reset_kind != RESET_APB) rst_n = 1'b0;
+    if (reset_kind != RESET_CORE) presetn = 1'b0;
+    fork
+      if (reset_kind != RESET_APB) begin
+        repeat (RESET_CLK_MIN) @(posedge clk);
+        @(negedge clk);
+        rst_n = 1'b1;
+        sweep_rise = core_cycles;
+      end
+      if (reset_kind != RESET_CORE) begin
+        repeat (RESET_PCLK_MIN) @(posedge pclk);
+        if ($realtime - fall < RESET_PCLK_MIN * PCLK_PERIOD) @(posedge pclk);
+        #1.0 presetn = 1'b1;
+      end
+    join
+  endtask
+
+  // Start an access at a pclk edge, holding it back while presetn is low as a master would. One that starts 10
+  // clk cycles or more after rst_n is sampled low and ends before rst_n rises meets neither edge, so it must be
+  // refused.
+  task automatic swept_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
+                                input int reset_kind, output int outcome, output logic [31:0] rdata);
+    logic slverr;
+    bit aborted;
+    bit in_reset;
+    while (presetn !== 1'b1) @(posedge pclk);
+    sweep_setup = core_cycles;
+    in_reset = (rst_n === 1'b0) && (core_cycles >= sweep_fall + 11);
+    apb_transfer(write, addr, wdata, 1'b0, rdata, slverr, aborted);
+    if (aborted) outcome = OUT_CUT;
+    else outcome = slverr ? OUT_REFUSED : OUT_OKAY;
+    if (outcome == OUT_REFUSED && (reset_kind == RESET_NONE || reset_kind == RESET_APB))
+      bench_fail($sformatf("reset_sweep: access to %03h refused with %s", addr, reset_name(reset_kind)));
+    if (outcome == OUT_OKAY && in_reset && rst_n === 1'b0)
+      bench_fail($sformatf("reset_sweep: access to %03h from clk cycle %0d to %0d of a core reset ended OKAY", addr,
+                           sweep_setup - sweep_fall, core_cycles - sweep_fall));
+  endtask
+
+  // Wait out the reset. After presetn alone the next access must complete normally, which every read below
+  // checks, and after a core reset accesses are refused until its status has crossed.
+  task automatic sweep_settle(input int reset_kind, input string what);
+    while (presetn !== 1'b1 || rst_n !== 1'b1) @(posedge pclk);
+    if (reset_kind == RESET_CORE || reset_kind == RESET_BOTH) wait_core_ready(what);
+  endtask
+
+  // SUM_LO[n] then SUM_HI[n], each ending OKAY with its effect, with pslverr with none, or cut by presetn with
+  // either
+  task automatic pair_run(input int reset_kind, input int target, output int rel);
+    int n;
+    int offset;
+    int low_outcome;
+    int high_outcome;
+    bit matched;
+    logic [39:0] old_sum;
+    logic [31:0] old_staging;
+    logic [31:0] low;
+    logic [31:0] high;
+    logic [31:0] rdata;
+    logic [39:0] read_sum;
+    logic [31:0] read_staging;
+    logic [31:0] expect_staging;
+    logic [39:0] expect_sum;
+    bit wanted [0:SUMS-1];
+
+    // Pick a sum and a new staging word
+    n = int'(sweep_random() % (SUMS - 1));
+    for (int i = 0; i < SUMS; i++) wanted[i] = (i == n);
+    refill_sums(wanted);
+    old_sum = sum_model[n];
+    old_staging = sweep_random();
+    reg_write(SUM + 8 * n, old_staging, 1'b0);
+    staging_model = old_staging;
+    low = sweep_random();
+    high = sweep_random();
+    if (low == old_staging) low = ~low;
+    if (high[7:0] == old_sum[39:32]) high[7:0] = ~high[7:0];
+
+    // Run the pair against the reset
+    @(posedge pclk);
+    offset = target + clk_edges_ahead();
+    fork
+      begin
+        @(posedge pclk);
+        sweep_start = core_cycles;
+        swept_transfer(1'b1, SUM + 8 * n, low, reset_kind, low_outcome, rdata);
+        @(posedge pclk);
+        swept_transfer(1'b1, SUM + 8 * n + 4, {24'h0, high[7:0]}, reset_kind, high_outcome, rdata);
+        sweep_end = core_cycles;
+      end
+      if (reset_kind != RESET_NONE) swept_reset(reset_kind, offset);
+    join
+    rel = int'(sweep_fall - sweep_start);
+    sweep_settle(reset_kind, "a reset in a SUM_LO and SUM_HI pair");
+
+    // Read back the sum and the staging word
+    sum_read(n, read_sum);
+    staging_read(read_staging);
+    matched = 1'b0;
+    for (int low_effect = 0; low_effect < 2; low_effect++) begin
+      for (int high_effect = 0; high_effect < 2; high_effect++) begin
+        if (!outcome_allows(low_outcome, low_effect[0]) || !outcome_allows(high_outcome, high_effect[0])) continue;
+        expect_staging = low_effect[0] ? low : old_staging;
+        expect_sum = high_effect[0] ? {high[7:0], expect_staging} : old_sum;
+        if (read_sum === expect_sum && read_staging === expect_staging) matched = 1'b1;
+      end
+    end
+    if (!matched)
+      bench_fail($sformatf("%s at clk cycle %0d of a pair: SUM_LO[%0d] %s, SUM_HI[%0d] %s, then the sum reads %010h and the staging word %08h (before %010h and %08h, written %02h and %08h)",
+                           reset_name(reset_kind), rel, n, outcome_name(low_outcome), n, outcome_name(high_outcome),
+                           read_sum, read_staging, old_sum, old_staging, high[7:0], low));
+    sum_model[n] = read_sum;
+    staging_model = read_staging;
+    first_tally[low_outcome] += 1;
+    second_tally[high_outcome] += 1;
+  endtask
+
+  // CLEAR_SUMS clears a prefix of the sums, one a cycle from sum 0. A core reset stops it, so it clears at most
+  // 4 more sums than there are clk edges from the start of the access to the fall of rst_n: two synchronizer
+  // edges, the edge at which the reset acts, and its write. Every sum up to a little past that bound is read,
+  // with sum 89 and one sum in between.
+  task automatic clear_run(input int reset_kind, input int target, output int rel);
+    int offset;
+    int outcome;
+    int last;
+    int tail;
+    int bound;
+    int cleared;
+    bit full;
+    bit seen_kept;
+    bit allowed;
+    logic slverr;
+    logic [31:0] rdata;
+    logic [31:0] word;
+    bit wanted [0:SUMS-1];
+    bit zero [0:SUMS-1];
+
+    // Fill every sum that will be read
+    last = target + 7;
+    if (last < 3) last = 3;
+    if (last > SUMS - 2) last = SUMS - 2;
+    tail = (last + 1 < SPARE_SUM) ? last + 1 + int'(sweep_random() % (SPARE_SUM - last - 1)) : SPARE_SUM;
+    for (int i = 0; i < SUMS; i++) wanted[i] = (i <= last || i == tail || i == SPARE_SUM);
+    refill_sums(wanted);
+
+    // Run the command against the reset
+    @(posedge pclk);
+    offset = target + clk_edges_ahead();
+    fork
+      begin
+        @(posedge pclk);
+        sweep_start = core_cycles;
+        swept_transfer(1'b1, COMMAND, CMD_CLEAR_SUMS, reset_kind, outcome, rdata);
+        sweep_end = core_cycles;
+      end
+      if (reset_kind != RESET_NONE) swept_reset(reset_kind, offset);
+    join
+    rel = int'(sweep_fall - sweep_start);
+    sweep_settle(reset_kind, "a reset in a CLEAR_SUMS");
+
+    // Wait for the clear to end
+    for (int reads = 0; ; reads++) begin
+      if (reads >= 16) bench_fail($sformatf("reset_sweep: still BUSY after %0d STATUS reads", reads));
+      reg_access(1'b0, STATUS, 32'h0, rdata, slverr);
+      if (slverr) bench_fail($sformatf("reset_sweep: STATUS read refused after %s", reset_name(reset_kind)));
+      if (!rdata[0]) break;
+    end
+
+    // Sort the read sums into cleared and kept
+    full = 1'b1;
+    for (int i = 0; i < SUMS; i++) begin
+      zero[i] = 1'b0;
+      if (!wanted[i]) continue;
+      sum_read_word(i, 1'b0, word);
+      if (word !== 32'h0 && word !== sum_model[i][31:0])
+        bench_fail($sformatf("%s at clk cycle %0d of a CLEAR_SUMS (%s): SUM_LO[%0d] reads %08h, neither 0 nor %08h",
+                             reset_name(reset_kind), rel, outcome_name(outcome), i, word, sum_model[i][31:0]));
+      zero[i] = (word === 32'h0);
+      if (!zero[i]) full = 1'b0;
+    end
+    cleared = 0;
+    while (cleared <= last && zero[cleared]) cleared++;
+    if (full) cleared = SUMS;
+    seen_kept = 1'b0;
+    for (int i = 0; i < SUMS; i++) begin
+      if (!wanted[i]) continue;
+      if (zero[i] && seen_kept)
+        bench_fail($sformatf("%s at clk cycle %0d of a CLEAR_SUMS (%s): sum %0d cleared after kept sum %0d, not a prefix",
+                             reset_name(reset_kind), rel, outcome_name(outcome), i, cleared));
+      if (!zero[i]) seen_kept = 1'b1;
+    end
+
+    // Check the high bytes at sum 0 and on both sides of the cut
+    for (int i = 0; i < SUMS; i++) begin
+      if (!wanted[i]) continue;
+      if (i != 0 && i != cleared - 1 && i != cleared && !(full && i == SPARE_SUM)) continue;
+      sum_read_word(i, 1'b1, word);
+      if (word[7:0] !== (zero[i] ? 8'h0 : sum_model[i][39:32]))
+        bench_fail($sformatf("%s at clk cycle %0d of a CLEAR_SUMS (%s): SUM_HI[%0d] reads %08h with SUM_LO %s",
+                             reset_name(reset_kind), rel, outcome_name(outcome), i, word,
+                             zero[i] ? "cleared" : "kept"));
+    end
+
+    // Hold the count to what the outcome allows. Without a core reset the clear runs to its end. With one, the
+    // core can take the request after the reset, and run the whole clear, only if rst_n rose before an
+    // undisturbed access would have ended. Otherwise the bridge raised the request before that, and the core
+    // either refused it or took it before the reset and was stopped.
+    bound = int'(sweep_fall - sweep_setup) + 4;
+    if (outcome == OUT_REFUSED) allowed = (cleared == 0);
+    else if (reset_kind == RESET_NONE || reset_kind == RESET_APB)
+      allowed = (cleared == SUMS) || (outcome == OUT_CUT && cleared == 0);
+    else if (outcome == OUT_OKAY && sweep_rise < sweep_setup + sweep_window)
+      allowed = (cleared >= 1 && cleared <= bound) || cleared == SUMS;
+    else allowed = (cleared <= bound) && (cleared >= 1 || outcome == OUT_CUT);
+    if (!allowed)
+      bench_fail($sformatf("%s at clk cycle %0d of a CLEAR_SUMS (%s): %0d sums cleared%s",
+                           reset_name(reset_kind), rel, outcome_name(outcome), cleared,
+                           (reset_kind == RESET_CORE || reset_kind == RESET_BOTH) ?
+                           $sformatf(", at most %0d possible", bound) : ""));
+    for (int i = 0; i < SUMS; i++) if (full || (i < cleared)) sum_model[i] = 40'h0;
+    first_tally[outcome] += 1;
+    if (outcome == OUT_OKAY || (outcome == OUT_CUT && cleared > 0)) begin
+      if (cleared < cleared_least) cleared_least = cleared;
+      if (cleared > cleared_most) cleared_most = cleared;
+    end
+    if (outcome == OUT_CUT && cleared > 0) cut_effects += 1;
+  endtask
+
+  // A read of SUM_LO or SUM_HI returns the sum when it ends OKAY, and no read changes it
+  task automatic read_run(input int reset_kind, input int target, output int rel);
+    int n;
+    bit high;
+    int offset;
+    int outcome;
+    logic [31:0] rdata;
+    logic [31:0] expected;
+    logic [39:0] read_sum;
+    bit wanted [0:SUMS-1];
+
+    // Pick a sum and its word
+    n = int'(sweep_random() % (SUMS - 1));
+    high = sweep_state[31];
+    for (int i = 0; i < SUMS; i++) wanted[i] = (i == n);
+    refill_sums(wanted);
+    expected = high ? {{24{sum_model[n][39]}}, sum_model[n][39:32]} : sum_model[n][31:0];
+
+    // Run the read against the reset
+    @(posedge pclk);
+    offset = target + clk_edges_ahead();
+    fork
+      begin
+        @(posedge pclk);
+        sweep_start = core_cycles;
+        swept_transfer(1'b0, SUM + 8 * n + 4 * high, 32'h0, reset_kind, outcome, rdata);
+        sweep_end = core_cycles;
+      end
+      if (reset_kind != RESET_NONE) swept_reset(reset_kind, offset);
+    join
+    rel = int'(sweep_fall - sweep_start);
+    sweep_settle(reset_kind, "a reset in a running-sum read");
+
+    // Check the data and the sum
+    if (outcome == OUT_OKAY && rdata !== expected)
+      bench_fail($sformatf("%s at clk cycle %0d of a read of SUM_%s[%0d]: OKAY with %08h, expected %08h",
+                           reset_name(reset_kind), rel, high ? "HI" : "LO", n, rdata, expected));
+    sum_read(n, read_sum);
+    if (read_sum !== sum_model[n])
+      bench_fail($sformatf("%s at clk cycle %0d of a read of SUM_%s[%0d] (%s): the sum reads %010h, expected %010h",
+                           reset_name(reset_kind), rel, high ? "HI" : "LO", n, outcome_name(outcome), read_sum,
+                           sum_model[n]));
+    first_tally[outcome] += 1;
+  endtask
+
+  task automatic sweep_once(input int access_kind, input int reset_kind, input int target, output int rel);
+    case (access_kind)
+      KIND_PAIR: pair_run(reset_kind, target, rel);
+      KIND_CLEAR: clear_run(reset_kind, target, rel);
+      default: read_run(reset_kind, target, rel);
+    endcase
+  endtask
+
+  // Time the access undisturbed in clk cycles from the setup edge to the completion edge. Then step the reset
+  // by one clk cycle from before the setup phase to after the completion, retrying any cycle that the clock
+  // phases skipped.
+  task automatic sweep_access(input int access_kind, input int reset_kind, input string what);
+    bit hit [-SWEEP_BEFORE:255];
+    int target;
+    int last;
+    int rel;
+    int runs;
+    int tries;
+
+    last = sweep_window + SWEEP_AFTER;
+    if (last > 255) bench_fail($sformatf("reset_sweep: window of %0d clk cycles is too long", sweep_window));
+    for (int i = -SWEEP_BEFORE; i <= 255; i++) hit[i] = 1'b0;
+    for (int i = 0; i < 3; i++) begin
+      first_tally[i] = 0;
+      second_tally[i] = 0;
+    end
+    cleared_least = SUMS;
+    cleared_most = 0;
+    cut_effects = 0;
+    runs = 0;
+    target = -SWEEP_BEFORE;
+    tries = 0;
+    while (reset_kind == RESET_NONE ? runs < WINDOW_RUNS : target <= last) begin
+      sweep_once(access_kind, reset_kind, target, rel);
+      runs += 1;
+      tries += 1;
+      if (reset_kind == RESET_NONE) begin
+        if (sweep_end - sweep_start > sweep_window) sweep_window = int'(sweep_end - sweep_start);
+        continue;
+      end
+      if (rel >= -SWEEP_BEFORE && rel <= 255) hit[rel] = 1'b1;
+      while (target <= last && hit[target]) begin
+        target += 1;
+        tries = 0;
+      end
+      if (tries >= SWEEP_TRIES)
+        bench_fail($sformatf("reset_sweep: %s never reached clk cycle %0d of %s in %0d runs", reset_name(reset_kind),
+                             target, what, tries));
+    end
+
+    // Report the outcomes
+    if (reset_kind == RESET_NONE)
+      $display("reset_sweep: %s takes %0d clk cycles from the setup edge to the completion edge", what, sweep_window);
+    else if (access_kind == KIND_PAIR)
+      $display("reset_sweep: %s, %s: %0d runs at clk cycles %0d to %0d, SUM_LO %0d OKAY %0d refused %0d cut, SUM_HI %0d OKAY %0d refused %0d cut",
+               reset_name(reset_kind), what, runs, -SWEEP_BEFORE, last, first_tally[OUT_OKAY],
+               first_tally[OUT_REFUSED], first_tally[OUT_CUT], second_tally[OUT_OKAY], second_tally[OUT_REFUSED],
+               second_tally[OUT_CUT]);
+    else if (access_kind == KIND_CLEAR)
+      $display("reset_sweep: %s, %s: %0d runs at clk cycles %0d to %0d, %0d OKAY %0d refused %0d cut (%0d of them took effect), %0d to %0d sums cleared",
+               reset_name(reset_kind), what, runs, -SWEEP_BEFORE, last, first_tally[OUT_OKAY],
+               first_tally[OUT_REFUSED], first_tally[OUT_CUT], cut_effects, cleared_least, cleared_most);
+    else
+      $display("reset_sweep: %s, %s: %0d runs at clk cycles %0d to %0d, %0d OKAY %0d refused %0d cut",
+               reset_name(reset_kind), what, runs, -SWEEP_BEFORE, last, first_tally[OUT_OKAY],
+               first_tally[OUT_REFUSED], first_tally[OUT_CUT]);
+  endtask
+
+  task automatic run_reset_sweep();
+    string names [0:2];
+    int seed;
+
+    if (!$value$plusargs("sweep_seed=%d", seed)) seed = 1;
+    sweep_state = xorshift(32'h6C8E_9CF5 ^ 32'(seed));
+    if (sweep_state == 32'h0) sweep_state = 32'h6C8E_9CF5;
+    watchdog_limit = 4000000;
+    file_mode = 1'b0;
+    names[KIND_PAIR] = "SUM_LO then SUM_HI";
+    names[KIND_CLEAR] = "CLEAR_SUMS";
+    names[KIND_READ] = "running-sum read";
+
+    // Reset both domains and fill every sum and the staging word
+    power_on_reset(RESET_CLK_MIN, RESET_PCLK_MIN);
+    wait_core_ready("power-on reset");
+    for (int n = 0; n < SUMS; n++) sum_write(n, random_sum());
+    $display("reset_sweep: seed %0d, %0d running sums filled at random", seed, SUMS);
+
+    // Time each access, then sweep each reset over it
+    for (int kind = 0; kind < 3; kind++) begin
+      sweep_window = 0;
+      for (int reset_kind = RESET_NONE; reset_kind <= RESET_BOTH; reset_kind++)
+        sweep_access(kind, reset_kind, names[kind]);
+    end
+    $display("reset_sweep: %0d core resets", core_resets);
+    report_refusals("reset_sweep");
   endtask
 
   // Vector files
@@ -1207,6 +1748,7 @@
     if (!$value$plusargs("test=%s", test_name)) bench_fail("no +test=NAME given");
     $display("bench: test %s, clk period %0.4f ns, pclk period %0.1f ns", test_name, period_ns, PCLK_PERIOD);
     if (test_name == "resets") run_resets();
+    else if (test_name == "reset_sweep") run_reset_sweep();
     else run_case(test_name);
     $display("BENCH PASS");
     $finish;
