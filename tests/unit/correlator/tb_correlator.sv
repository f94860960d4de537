// Correlation engine unit testbench

`timescale 1ns / 1ps

module tb_correlator;

    parameter MEMORY_DEPTH = 3;

    localparam K = 3 * MEMORY_DEPTH;
    localparam N = K + 1;
    localparam T_PASS = 2072;
    localparam longint LIMIT = (64'sd1 <<< 39) - 1;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    reg pass_start = 1'b0;
    reg [3:0] pass_row = 4'd0;
    reg pass_load = 1'b0;
    reg [11:0] gain = 12'd1024;
    reg clear_start = 1'b0;
    reg abort = 1'b0;

    wire pass_done;
    wire clear_done;
    wire saturated;
    wire [1:0] input_ce;
    wire [7:0] input_addr;
    wire [1:0] obs_ce;
    wire [7:0] obs_addr;
    wire sum_ce;
    wire sum_we;
    wire [6:0] sum_addr;
    wire [63:0] sum_wdata;

    reg [63:0] input_rdata0;
    reg [63:0] input_rdata1;
    reg [63:0] obs_rdata2;
    reg [63:0] obs_rdata3;
    reg [63:0] sum_rdata;

    always #0.5 clk = ~clk;

    dpd_correlator #(
        .MEMORY_DEPTH (MEMORY_DEPTH)
    ) dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .pass_start   (pass_start),
        .pass_row     (pass_row),
        .pass_load    (pass_load),
        .gain         (gain),
        .clear_start  (clear_start),
        .abort        (abort),
        .pass_done    (pass_done),
        .clear_done   (clear_done),
        .saturated    (saturated),
        .input_ce     (input_ce),
        .input_addr   (input_addr),
        .input_rdata0 (input_rdata0),
        .input_rdata1 (input_rdata1),
        .obs_ce       (obs_ce),
        .obs_addr     (obs_addr),
        .obs_rdata2   (obs_rdata2),
        .obs_rdata3   (obs_rdata3),
        .sum_ce       (sum_ce),
        .sum_we       (sum_we),
        .sum_addr     (sum_addr),
        .sum_wdata    (sum_wdata),
        .sum_rdata    (sum_rdata)
    );

    // Memory contents
    reg [63:0] capture_memory [0:3][0:255];
    reg [63:0] sum_memory [0:127];
    longint expected_sums [0:127];

    // Model the SRAM wrappers
    // Read data and stimulus change 0.1 ns after the edge. The unit runs on
    // a gated clock, and Verilator orders that clock after the NBAs of clk.
    reg [63:0] macro_out [0:4];
    reg macro_valid [0:4];

    always @(posedge clk) begin
        macro_valid[0] <= input_ce[0];
        macro_valid[1] <= input_ce[1];
        macro_valid[2] <= obs_ce[0];
        macro_valid[3] <= obs_ce[1];
        macro_valid[4] <= sum_ce;
        macro_out[0] <= capture_memory[0][input_addr];
        macro_out[1] <= capture_memory[1][input_addr];
        macro_out[2] <= capture_memory[2][obs_addr];
        macro_out[3] <= capture_memory[3][obs_addr];
        macro_out[4] <= sum_memory[sum_addr];
        if (macro_valid[0]) input_rdata0 <= #0.1 macro_out[0];
        if (macro_valid[1]) input_rdata1 <= #0.1 macro_out[1];
        if (macro_valid[2]) obs_rdata2 <= #0.1 macro_out[2];
        if (macro_valid[3]) obs_rdata3 <= #0.1 macro_out[3];
        if (macro_valid[4]) sum_rdata <= #0.1 macro_out[4];
        if (sum_ce && sum_we) sum_memory[sum_addr] <= sum_wdata;
    end

    // Count cycles and check port rules
    integer cycle = 0;
    integer port_errors = 0;
    integer reported_port_errors = 0;
    integer failed_tests = 0;
    integer last_read [0:3];
    integer window_open = 0;
    integer sum_writes = 0;
    integer sum_reads = 0;
    integer capture_reads = 0;

    initial begin
        last_read[0] = -100;
        last_read[1] = -100;
        last_read[2] = -100;
        last_read[3] = -100;
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Check at the falling edge, where every output of the cycle is settled
    always @(negedge clk) begin
        if (rst_n) begin
            if (input_ce !== obs_ce || input_addr !== obs_addr) begin
                $display("FAIL cycle %0d: input and observation reads differ", cycle);
                port_errors = port_errors + 1;
            end
            for (int m = 0; m < 2; m++) begin
                if (input_ce[m] === 1'b1) begin
                    capture_reads = capture_reads + 1;
                    if (cycle - last_read[m] < 4) begin
                        $display("FAIL cycle %0d: C%0d read twice within four cycles", cycle, m);
                        port_errors = port_errors + 1;
                    end
                    last_read[m] = cycle;
                end
            end
            if (input_ce === 2'b11) begin
                $display("FAIL cycle %0d: C0 and C1 read together", cycle);
                port_errors = port_errors + 1;
            end
            if ((input_ce !== 2'b00 || sum_ce !== 1'b0) && !window_open) begin
                $display("FAIL cycle %0d: memory access outside a pass or clear", cycle);
                port_errors = port_errors + 1;
            end
            if (sum_ce === 1'b1 && sum_we === 1'b1) begin
                sum_writes = sum_writes + 1;
            end
            if (sum_ce === 1'b1 && sum_we === 1'b0) begin
                sum_reads = sum_reads + 1;
            end
            if (sum_we === 1'b1 && sum_ce !== 1'b1) begin
                $display("FAIL cycle %0d: write enable without chip enable", cycle);
                port_errors = port_errors + 1;
            end
            if (^{input_ce, sum_ce, sum_we, pass_done, clear_done, saturated} === 1'bx) begin
                $display("FAIL cycle %0d: unknown control output", cycle);
                port_errors = port_errors + 1;
            end
        end
    end

    task automatic next_cycle;
        @(posedge clk);
        #0.1;
    endtask

    // Reference arithmetic
    longint phi [0:2047][0:K-1];
    longint error_term [0:2047];
    bit wrong_expect = 0;
    bit clamped_high = 0;
    bit clamped_low = 0;

    function automatic longint saturate(longint value, int bits);
        longint high;
        longint low;
        high = (64'sd1 <<< (bits - 1)) - 1;
        low = -(64'sd1 <<< (bits - 1));
        if (value > high) return high;
        if (value < low) return low;
        return value;
    endfunction

    function automatic longint lane_value(logic [63:0] word, int lane, int width);
        logic [63:0] field;
        longint value;
        field = (word >> (lane * width)) & ((64'd1 << width) - 1);
        value = field;
        if (field[width - 1]) value = value - (64'sd1 <<< width);
        return value;
    endfunction

    function automatic longint term(longint x, int f);
        longint magnitude;
        magnitude = (x < 0) ? -x : x;
        if (f == 0) return x * 4;
        if (f == 1) return (x * magnitude + 64) >>> 7;
        return (x * x * x + 32768) >>> 16;
    endfunction

    task automatic prepare_reference(input int gain_value);
        longint u;
        longint y;
        longint history;
        for (int n = 0; n < 2048; n++) begin
            u = lane_value(capture_memory[n / 1024][(n / 4) % 256], n % 4, 10);
            y = lane_value(capture_memory[2 + n / 1024][(n / 4) % 256], n % 4, 12);
            error_term[n] = saturate(((u <<< 12) - gain_value * y + 512) >>> 10, 14);
            for (int f = 0; f < 3; f++) begin
                for (int t = 0; t < MEMORY_DEPTH; t++) begin
                    if (n - t >= 0) begin
                        history = lane_value(capture_memory[(n - t) / 1024][((n - t) / 4) % 256], (n - t) % 4, 10);
                        phi[n][f * MEMORY_DEPTH + t] = term(history, f);
                    end else begin
                        phi[n][f * MEMORY_DEPTH + t] = 0;
                    end
                end
            end
        end
    endtask

    task automatic expect_pass(input int row, input bit load, output bit clamped);
        longint total;
        longint operand;
        longint next;
        clamped = 0;
        for (int j = 0; j <= K; j++) begin
            total = load ? expected_sums[row * N + j] : 0;
            for (int n = MEMORY_DEPTH - 1; n < 2048; n++) begin
                operand = (j < K) ? phi[n][j] : error_term[n];
                next = total + phi[n][row] * operand;
                if (next != saturate(next, 40)) clamped = 1;
                if (next > LIMIT) clamped_high = 1;
                if (next < -LIMIT - 1) clamped_low = 1;
                total = saturate(next, 40);
            end
            expected_sums[row * N + j] = total;
        end
    endtask

    function automatic longint stored(int address);
        logic [63:0] word;
        longint value;
        word = sum_memory[address];
        value = word[39:0];
        if (word[39]) value = value - (64'sd1 <<< 40);
        if (word[63:40] !== 24'd0) value = 64'sh7eadbeef00000000;
        return value;
    endfunction

    function automatic int compare_sums(string label);
        int mismatches;
        longint wanted;
        mismatches = 0;
        for (int a = 0; a < 128; a++) begin
            wanted = expected_sums[a];
            if (wrong_expect && a == 1) wanted = wanted + 1;
            if (stored(a) !== wanted) begin
                if (mismatches < 4) begin
                    $display("  %s: sum %0d is %0d, expected %0d", label, a, stored(a), wanted);
                end
                mismatches++;
            end
        end
        return mismatches;
    endfunction

    // Fill memories
    task automatic fill_capture(input int style);
        logic [9:0] u [0:3];
        logic [11:0] y [0:3];
        for (int a = 0; a < 512; a++) begin
            for (int s = 0; s < 4; s++) begin
                case (style)
                    0: begin
                        u[s] = $urandom;
                        y[s] = $urandom;
                    end
                    1: begin
                        u[s] = $urandom;
                        y[s] = $urandom;
                        if ($urandom % 3 == 0) u[s] = 10'h200;
                        else if ($urandom % 2) u[s] = 10'h1ff;
                        if ($urandom % 3 == 0) y[s] = 12'h800;
                        else if ($urandom % 2) y[s] = 12'h7ff;
                    end
                    default: begin
                        u[s] = 10'h1ff;
                        y[s] = 12'h800;
                    end
                endcase
            end
            capture_memory[a / 256][a % 256] = {24'd0, u[3], u[2], u[1], u[0]};
            capture_memory[2 + a / 256][a % 256] = {16'd0, y[3], y[2], y[1], y[0]};
        end
    endtask

    task automatic seed_sums(input int style);
        longint value;
        for (int a = 0; a < 128; a++) begin
            case (style)
                0: value = longint'({$urandom, $urandom}) >>> 30;
                default: value = (a % 2) ? (-LIMIT - 1 + ($urandom % 100000)) : (LIMIT - ($urandom % 100000));
            endcase
            sum_memory[a] = {24'd0, value[39:0]};
            expected_sums[a] = value;
        end
    endtask

    // Run one pass
    task automatic run_pass(input int row, input bit load, input bit check_flag, output int failures, output bit flag);
        integer started;
        integer writes_before;
        integer reads_before;
        integer sum_reads_before;
        bit clamped;
        failures = 0;
        next_cycle;
        pass_start <= 1'b1;
        pass_row <= row;
        pass_load <= load;
        started = cycle;
        window_open = 1;
        writes_before = sum_writes;
        reads_before = capture_reads;
        sum_reads_before = sum_reads;
        next_cycle;
        pass_start <= 1'b0;
        pass_row <= 4'hx;
        pass_load <= 1'bx;
        while (pass_done !== 1'b1) begin
            next_cycle;
            if (cycle - started > T_PASS + 10) begin
                $display("  pass %0d: no pass_done", row);
                failures++;
                break;
            end
            // Repeat the start while busy, which must be ignored
            if (cycle - started == 700) begin
                pass_start <= 1'b1;
            end else begin
                pass_start <= 1'b0;
            end
        end
        flag = saturated;
        if (cycle - started != T_PASS - 1) begin
            $display("  pass %0d: pass_done %0d cycles after pass_start", row, cycle - started);
            failures++;
        end
        expect_pass(row, load, clamped);
        if (check_flag && saturated !== clamped) begin
            $display("  pass %0d: saturated %b, expected %b", row, saturated, clamped);
            failures++;
        end
        next_cycle;
        window_open = 0;
        if (saturated !== 1'b0 || pass_done !== 1'b0) begin
            $display("  pass %0d: done or saturated held past one cycle", row);
            failures++;
        end
        if (sum_writes - writes_before != N) begin
            $display("  pass %0d: %0d sum writes, expected %0d", row, sum_writes - writes_before, N);
            failures++;
        end
        if (sum_reads - sum_reads_before != (load ? N : 0)) begin
            $display("  pass %0d: %0d sum reads, expected %0d", row, sum_reads - sum_reads_before, load ? N : 0);
            failures++;
        end
        if (capture_reads - reads_before != 512) begin
            $display("  pass %0d: %0d capture reads, expected 512", row, capture_reads - reads_before);
            failures++;
        end
    endtask

    task automatic run_matrix(input string label, input bit load, input int gain_value, input bit expect_clamp);
        int failures;
        int total_failures;
        bit any_flag;
        bit flag;
        total_failures = 0;
        any_flag = 0;
        clamped_high = 0;
        clamped_low = 0;
        gain <= gain_value;
        prepare_reference(gain_value);
        for (int row = 0; row < K; row++) begin
            run_pass(row, load, 1, failures, flag);
            total_failures += failures;
            any_flag |= flag;
        end
        total_failures += compare_sums(label);
        if (expect_clamp && !any_flag) begin
            $display("  %s: no pass clamped", label);
            total_failures++;
        end
        if (expect_clamp && !(clamped_high && clamped_low)) begin
            $display("  %s: the sums did not clamp at both limits", label);
            total_failures++;
        end
        report(label, total_failures);
    endtask

    task automatic report(input string label, input int failures);
        int new_port_errors;
        new_port_errors = port_errors - reported_port_errors;
        reported_port_errors = port_errors;
        if (failures == 0 && new_port_errors == 0) begin
            $display("PASS %s", label);
        end else begin
            $display("FAIL %s (%0d mismatches, %0d port errors)", label, failures, new_port_errors);
            failed_tests = failed_tests + 1;
        end
    endtask

    // Clear the running sums
    task automatic run_clear(input string label);
        integer started;
        integer writes_before;
        int failures;
        failures = 0;
        next_cycle;
        clear_start <= 1'b1;
        started = cycle;
        window_open = 1;
        writes_before = sum_writes;
        next_cycle;
        clear_start <= 1'b0;
        while (clear_done !== 1'b1) begin
            next_cycle;
            if (cycle - started > K * N + 10) begin
                failures++;
                break;
            end
        end
        if (cycle - started != K * N) begin
            $display("  clear_done %0d cycles after clear_start", cycle - started);
            failures++;
        end
        next_cycle;
        window_open = 0;
        for (int a = 0; a < K * N; a++) expected_sums[a] = 0;
        failures += compare_sums(label);
        if (sum_writes - writes_before != K * N) begin
            $display("  %0d clear writes, expected %0d", sum_writes - writes_before, K * N);
            failures++;
        end
        report(label, failures);
    endtask

    // Abort a pass at a given cycle
    task automatic run_abort(input string label, input int row, input int at);
        integer started;
        integer writes_before;
        int failures;
        bit clamped;
        longint previous [0:K];
        failures = 0;
        next_cycle;
        pass_start <= 1'b1;
        pass_row <= row;
        pass_load <= 1'b1;
        started = cycle;
        window_open = 1;
        writes_before = sum_writes;
        next_cycle;
        pass_start <= 1'b0;
        while (cycle - started < at) next_cycle;
        abort <= 1'b1;
        next_cycle;
        abort <= 1'b0;
        window_open = 0;
        // Writes presented up to the abort cycle complete, later ones never start
        if (at > 2060) begin
            for (int j = 0; j <= K; j++) previous[j] = expected_sums[row * N + j];
            expect_pass(row, 1'b1, clamped);
            for (int j = at - 2060; j <= K; j++) expected_sums[row * N + j] = previous[j];
        end
        repeat (T_PASS) begin
            next_cycle;
            if (pass_done === 1'b1) begin
                $display("  pass_done after abort");
                failures++;
            end
        end
        failures += compare_sums(label);
        report(label, failures);
    endtask

    int failures;
    bit short_flag;

    initial begin
        if ($test$plusargs("wrong_expect")) wrong_expect = 1;
        $display("Correlator unit test, MEMORY_DEPTH %0d", MEMORY_DEPTH);
        for (int a = 0; a < 128; a++) sum_memory[a] = 64'd0;
        for (int a = 0; a < 128; a++) expected_sums[a] = 0;
        repeat (8) next_cycle;
        rst_n <= 1'b1;
        repeat (4) next_cycle;

        $display("Clearing seeded sums");
        seed_sums(0);
        run_clear("clear");

        $display("Running passes from zero on random data");
        fill_capture(0);
        if ($test$plusargs("short")) begin
            // Run one pass only, for the four-state simulator
            gain <= 1500;
            prepare_reference(1500);
            run_pass(0, 1'b0, 1'b1, failures, short_flag);
            failures += compare_sums("one_pass");
            report("one_pass", failures);
        end else begin
            run_matrix("passes_from_zero", 1'b0, 1500, 1'b0);

            $display("Running passes from the stored sums");
            run_matrix("passes_from_stored", 1'b1, 1500, 1'b0);

            $display("Running passes on full-scale data");
            fill_capture(1);
            run_matrix("full_scale", 1'b0, 4095, 1'b0);

            $display("Running passes from sums near both limits");
            seed_sums(1);
            run_matrix("saturation", 1'b1, 4095, 1'b1);

            $display("Aborting in replay and in write-back");
            fill_capture(0);
            seed_sums(0);
            prepare_reference(1500);
            run_abort("abort_replay", 1, 600);
            run_abort("abort_write_back", 2, 2064);
            run_matrix("after_abort", 1'b1, 1500, 1'b0);

            $display("Resetting in mid-pass");
            next_cycle;
            pass_start <= 1'b1;
            pass_row <= 0;
            pass_load <= 1'b0;
            window_open = 1;
            next_cycle;
            pass_start <= 1'b0;
            repeat (1000) next_cycle;
            rst_n <= 1'b0;
            repeat (32) next_cycle;
            rst_n <= 1'b1;
            window_open = 0;
            next_cycle;
            seed_sums(0);
            run_matrix("after_reset", 1'b1, 1500, 1'b0);
        end

        if (failed_tests == 0 && port_errors == reported_port_errors) begin
            $display("PASS correlator MEMORY_DEPTH %0d", MEMORY_DEPTH);
        end else begin
            $display("FAIL correlator MEMORY_DEPTH %0d (%0d failed tests)", MEMORY_DEPTH, failed_tests);
        end
        $finish;
    end

endmodule
