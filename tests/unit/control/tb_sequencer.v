// Sequencer cycle-contract testbench

`timescale 1ns/1ps

module tb_sequencer;

    localparam MEMORY_DEPTH = 3;
    localparam K = 3 * MEMORY_DEPTH;
    localparam T_PASS = 2072;
    localparam T_LOAD = 300;
    localparam T_TRI = 2200;
    localparam T_BACK = 400;
    localparam T_UPDATE = 40;
    localparam T_SOLVE = T_LOAD + T_TRI + T_BACK + T_UPDATE;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    always #0.5 clk = ~clk;

    // Cycle number, counted from the first edge
    integer cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    // Commands and settings
    reg        cmd_start = 1'b0;
    reg        cmd_abort = 1'b0;
    reg        cmd_clear = 1'b0;
    reg [2:0]  cfg_step_shift = 3'd0;
    reg [3:0]  cfg_batch = 4'd0;
    reg        cfg_keep = 1'b0;
    reg        cfg_accumulate_only = 1'b0;
    reg [11:0] cfg_gain = 12'h400;
    reg [8:0]  cfg_delay = 9'd0;

    wire [2:0]  work_step_shift;
    wire [11:0] work_gain;
    wire [8:0]  work_delay;
    wire        capture_start;
    wire        pass_start;
    wire [3:0]  pass_row;
    wire        pass_load;
    wire        clear_start;
    wire        corr_abort;
    wire        solver_start;
    wire        solver_abort;
    wire        busy;
    wire [3:0]  phase;
    wire        flag_singular;
    wire        flag_aborted;
    wire        flag_saturated;
    wire        event_done;
    wire        event_error;
    wire [15:0] adapt_cycles;
    wire [1:0]  sum_owner;

    // Stub unit outputs
    reg        capture_busy;
    reg        capture_done;
    reg        pass_busy;
    reg        pass_done;
    reg        pass_saturated;
    reg        clear_busy;
    reg        clear_done;
    reg        solver_busy;
    reg        solver_done;
    reg        solver_singular;
    reg [1:0]  solver_phase;
    reg        solver_swap_request;
    reg [9:0]  frame_count;
    reg        swap_pending;
    reg        swap_done;

    dpd_sequencer #(.MEMORY_DEPTH(MEMORY_DEPTH)) u_dut (
        .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
        .cmd_start(cmd_start), .cmd_abort(cmd_abort), .cmd_clear(cmd_clear),
        .cfg_step_shift(cfg_step_shift), .cfg_batch(cfg_batch), .cfg_keep(cfg_keep),
        .cfg_accumulate_only(cfg_accumulate_only), .cfg_gain(cfg_gain), .cfg_delay(cfg_delay),
        .work_step_shift(work_step_shift), .work_gain(work_gain), .work_delay(work_delay),
        .capture_start(capture_start), .capture_done(capture_done),
        .pass_start(pass_start), .pass_row(pass_row), .pass_load(pass_load),
        .pass_done(pass_done), .pass_saturated(pass_saturated),
        .clear_start(clear_start), .clear_done(clear_done), .corr_abort(corr_abort),
        .solver_start(solver_start), .solver_abort(solver_abort), .solver_done(solver_done),
        .solver_singular(solver_singular), .solver_phase(solver_phase),
        .swap_done(swap_done),
        .busy(busy), .phase(phase),
        .flag_singular(flag_singular), .flag_aborted(flag_aborted), .flag_saturated(flag_saturated),
        .event_done(event_done), .event_error(event_error),
        .adapt_cycles(adapt_cycles), .sum_owner(sum_owner)
    );

    integer errors = 0;

    // Stub settings
    reg     solver_trips = 1'b0;
    integer singular_at = 500;
    reg     saturate_row = 1'b0;
    integer solve_length = T_SOLVE;

    // Frame counter and coefficient swap
    always @(posedge clk) begin
        if (!rst_n) begin
            frame_count <= 10'd0;
            swap_pending <= 1'b0;
            swap_done <= 1'b0;
        end else begin
            frame_count <= frame_count + 10'd1;
            swap_done <= 1'b0;
            if (frame_count == 10'd1023 && swap_pending) begin
                swap_pending <= 1'b0;
                swap_done <= 1'b1;
            end else if (solver_swap_request) begin
                swap_pending <= 1'b1;
            end
        end
    end

    // Capture unit: waits for the next boundary, ends in capture cycle D + 1024
    // Busy stays set through the tail cycle after done, and a start is taken
    // there as well, as in the real unit. A start anywhere else while busy is
    // an error.
    reg     capture_armed;
    reg     capture_tail;
    integer capture_cycle;
    reg [8:0] capture_delay;
    always @(posedge clk) begin
        if (!rst_n) begin
            capture_busy <= 1'b0;
            capture_armed <= 1'b0;
            capture_done <= 1'b0;
            capture_tail <= 1'b0;
            capture_cycle <= 0;
        end else begin
            capture_done <= 1'b0;
            capture_tail <= capture_done;
            if (capture_start) begin
                if (capture_busy && !capture_tail) begin
                    $display("FAIL capture_start while the capture unit is busy at %0d", cycle);
                    errors = errors + 1;
                end
                capture_busy <= 1'b1;
                capture_armed <= 1'b0;
                capture_delay <= work_delay;
            end else if (capture_tail) begin
                capture_busy <= 1'b0;
            end else if (capture_busy && !capture_armed && frame_count == 10'd1023) begin
                capture_armed <= 1'b1;
                capture_cycle <= 0;
            end else if (capture_armed) begin
                capture_cycle <= capture_cycle + 1;
                if (capture_cycle + 1 == capture_delay + 1024) begin
                    capture_done <= 1'b1;
                end
                if (capture_cycle == capture_delay + 1024) begin
                    capture_armed <= 1'b0;
                end
            end
        end
    end

    // Correlator: pass_done 2071 cycles after pass_start, clear takes K(K+1) cycles
    integer pass_cycle;
    integer clear_cycle;
    always @(posedge clk) begin
        if (!rst_n) begin
            pass_busy <= 1'b0;
            pass_done <= 1'b0;
            pass_saturated <= 1'b0;
            clear_busy <= 1'b0;
            clear_done <= 1'b0;
            pass_cycle <= 0;
            clear_cycle <= 0;
        end else begin
            pass_done <= 1'b0;
            pass_saturated <= 1'b0;
            clear_done <= 1'b0;
            if (corr_abort) begin
                pass_busy <= 1'b0;
            end else if (pass_start) begin
                // The first pass starts in the capture's tail cycle, where
                // capture busy is still set.
                if (pass_busy || (capture_busy && !capture_tail)) begin
                    $display("FAIL pass_start while a pass or capture runs at %0d", cycle);
                    errors = errors + 1;
                end
                pass_busy <= 1'b1;
                pass_cycle <= 1;
                if (T_PASS - 1 == 1) pass_done <= 1'b1;
            end else if (pass_busy) begin
                pass_cycle <= pass_cycle + 1;
                if (pass_cycle + 1 == T_PASS - 1) begin
                    pass_done <= 1'b1;
                    pass_saturated <= saturate_row && (pass_row == 4'd4);
                end
                if (pass_cycle + 1 == T_PASS) begin
                    pass_busy <= 1'b0;
                end
            end
            if (clear_start) begin
                clear_busy <= 1'b1;
                clear_cycle <= 1;
            end else if (clear_busy) begin
                clear_cycle <= clear_cycle + 1;
                if (clear_cycle + 1 == K * (K + 1)) clear_done <= 1'b1;
                if (clear_cycle == K * (K + 1)) clear_busy <= 1'b0;
            end
        end
    end

    // Solver: fixed phase lengths, abort honoured before the update
    integer solve_cycle;
    always @(posedge clk) begin
        if (!rst_n) begin
            solver_busy <= 1'b0;
            solver_done <= 1'b0;
            solver_singular <= 1'b0;
            solver_phase <= 2'd0;
            solver_swap_request <= 1'b0;
            solve_cycle <= 0;
        end else begin
            solver_done <= 1'b0;
            solver_singular <= 1'b0;
            solver_swap_request <= 1'b0;
            if (solver_abort && solver_busy && solver_phase != 2'd3) begin
                solver_busy <= 1'b0;
                solver_phase <= 2'd0;
            end else if (solver_start) begin
                solver_busy <= 1'b1;
                solve_cycle <= 1;
                solver_phase <= 2'd0;
            end else if (solver_busy) begin
                solve_cycle <= solve_cycle + 1;
                if (solve_cycle + 1 == T_LOAD) solver_phase <= 2'd1;
                if (solve_cycle + 1 == T_LOAD + T_TRI) solver_phase <= 2'd2;
                if (solve_cycle + 1 == solve_length - T_UPDATE) solver_phase <= 2'd3;
                if (solver_trips && solve_cycle + 1 == T_LOAD + singular_at) begin
                    solver_done <= 1'b1;
                    solver_singular <= 1'b1;
                end
                if (solver_trips && solve_cycle == T_LOAD + singular_at) begin
                    solver_busy <= 1'b0;
                    solver_phase <= 2'd0;
                end
                if (!solver_trips && solve_cycle + 1 == solve_length) begin
                    solver_swap_request <= 1'b1;
                    solver_done <= 1'b1;
                end
                if (!solver_trips && solve_cycle == solve_length) begin
                    solver_busy <= 1'b0;
                    solver_phase <= 2'd0;
                end
            end
        end
    end

    // Monitor phase and memory owner
    reg swap_window = 1'b0;
    always @(posedge clk) begin
        if (!rst_n || swap_done) swap_window <= 1'b0;
        else if (solver_done && !solver_singular) swap_window <= 1'b1;
    end

    reg [3:0] expected_phase;
    reg [1:0] expected_owner;
    always @(negedge clk) begin
        if (rst_n) begin
            expected_owner = 2'd0;
            if (!busy) begin
                expected_phase = 4'd0;
            end else if (solver_start || solver_busy) begin
                expected_phase = 4'd3 + solver_phase;
                expected_owner = 2'd2;
            end else if (swap_window || swap_done) begin
                expected_phase = 4'd7;
            end else if (pass_start || pass_busy) begin
                expected_phase = 4'd2;
                expected_owner = 2'd1;
            end else if (clear_start || clear_busy) begin
                expected_phase = 4'd8;
                expected_owner = 2'd1;
            end else begin
                expected_phase = 4'd1;
            end
            if (phase !== expected_phase || sum_owner !== expected_owner) begin
                if (errors < 20) begin
                    $display("FAIL cycle %0d: phase %0d owner %0d, expected %0d %0d", cycle, phase, sum_owner, expected_phase, expected_owner);
                end
                errors = errors + 1;
            end
        end
    end

    task check(input condition, input [8*72-1:0] label);
        begin
            if (condition) begin
                $display("PASS %0s", label);
            end else begin
                $display("FAIL %0s", label);
                errors = errors + 1;
            end
        end
    endtask

    // Wait for a signal, sampled in the middle of each cycle
    integer wait_limit;
    task wait_for(input integer which);
        begin
            wait_limit = 0;
            @(negedge clk);
            while (!signal_of(which) && wait_limit < 200000) begin
                @(negedge clk);
                wait_limit = wait_limit + 1;
            end
            if (wait_limit >= 200000) begin
                $display("FAIL timeout waiting for signal %0d", which);
                errors = errors + 1;
            end
        end
    endtask

    localparam SIG_CAPTURE_START = 0;
    localparam SIG_CAPTURE_DONE  = 1;
    localparam SIG_PASS_START    = 2;
    localparam SIG_PASS_DONE     = 3;
    localparam SIG_SOLVER_START  = 4;
    localparam SIG_SWAP_DONE     = 5;
    localparam SIG_EVENT_DONE    = 6;
    localparam SIG_EVENT_ERROR   = 7;
    localparam SIG_CLEAR_START   = 8;
    localparam SIG_CLEAR_DONE    = 9;
    localparam SIG_SOLVER_DONE   = 10;

    function signal_of(input integer which);
        begin
            case (which)
                SIG_CAPTURE_START: signal_of = capture_start;
                SIG_CAPTURE_DONE:  signal_of = capture_done;
                SIG_PASS_START:    signal_of = pass_start;
                SIG_PASS_DONE:     signal_of = pass_done;
                SIG_SOLVER_START:  signal_of = solver_start;
                SIG_SWAP_DONE:     signal_of = swap_done;
                SIG_EVENT_DONE:    signal_of = event_done;
                SIG_EVENT_ERROR:   signal_of = event_error;
                SIG_CLEAR_START:   signal_of = clear_start;
                SIG_CLEAR_DONE:    signal_of = clear_done;
                default:           signal_of = solver_done;
            endcase
        end
    endfunction

    // Pulse a command for one cycle and return its cycle
    integer command_cycle;
    task pulse(input integer which);
        begin
            @(posedge clk);
            #0.1;
            if (which == 0) cmd_start = 1'b1;
            if (which == 1) cmd_abort = 1'b1;
            if (which == 2) cmd_clear = 1'b1;
            command_cycle = cycle;
            @(posedge clk);
            #0.1;
            cmd_start = 1'b0;
            cmd_abort = 1'b0;
            cmd_clear = 1'b0;
        end
    endtask

    // Count unit starts over a whole run
    integer solver_starts = 0;
    integer capture_starts = 0;
    integer swap_requests = 0;
    always @(posedge clk) begin
        if (solver_start) solver_starts = solver_starts + 1;
        if (capture_start) capture_starts = capture_starts + 1;
        if (solver_swap_request) swap_requests = swap_requests + 1;
    end

    // Record error events and the last capture end
    integer error_count = 0;
    integer last_capture_done = 0;
    always @(posedge clk) begin
        if (event_error) error_count = error_count + 1;
        if (capture_done) last_capture_done = cycle;
    end

    // Run one adaptation and check every step of the cycle contract
    integer capture_end;
    integer last_pass_done;
    integer swap_cycle;
    integer c;
    integer p;
    integer solver_starts_before;
    integer expected_count;
    reg     drain = 1'b0;
    reg     ok;

    task adaptation(input [3:0] batch, input keep, input accumulate_only, input [8:0] delay, input [8*40-1:0] label);
        begin
            ok = 1'b1;
            cfg_batch = batch;
            cfg_keep = keep;
            cfg_accumulate_only = accumulate_only;
            cfg_delay = delay;
            cfg_step_shift = 3'd5;
            cfg_gain = 12'h3a5;
            solver_starts_before = solver_starts;
            pulse(0);

            // Change settings while running
            cfg_delay = ~delay;
            cfg_batch = ~batch;
            cfg_keep = ~keep;
            cfg_accumulate_only = ~accumulate_only;
            cfg_step_shift = 3'd2;
            cfg_gain = 12'h111;

            for (c = 0; c <= batch; c = c + 1) begin
                wait_for(SIG_CAPTURE_START);
                if (c == 0 && drain && cycle != last_capture_done + 1) begin
                    $display("FAIL %0s: capture_start at %0d, aborted capture ended at %0d", label, cycle, last_capture_done);
                    ok = 1'b0;
                end
                if (c == 0 && !drain && cycle != command_cycle + 1) begin
                    $display("FAIL %0s: capture_start at %0d for START at %0d", label, cycle, command_cycle);
                    ok = 1'b0;
                end
                if (c != 0 && cycle != last_pass_done + 1) begin
                    $display("FAIL %0s: capture %0d started at %0d, last pass_done %0d", label, c, cycle, last_pass_done);
                    ok = 1'b0;
                end
                if (work_delay !== delay || work_step_shift !== 3'd5 || work_gain !== 12'h3a5) begin
                    $display("FAIL %0s: working settings changed", label);
                    ok = 1'b0;
                end
                wait_for(SIG_CAPTURE_DONE);
                capture_end = cycle;
                for (p = 0; p < K; p = p + 1) begin
                    wait_for(SIG_PASS_START);
                    if (cycle != capture_end + 1 + p * T_PASS || pass_row !== p || pass_load !== (keep || c != 0)) begin
                        $display("FAIL %0s: pass %0d of capture %0d at %0d row %0d load %b", label, p, c, cycle - capture_end, pass_row, pass_load);
                        ok = 1'b0;
                    end
                    wait_for(SIG_PASS_DONE);
                    last_pass_done = cycle;
                end
            end

            if (accumulate_only) begin
                wait_for(SIG_EVENT_DONE);
                if (cycle != last_pass_done + 1 || solver_starts != solver_starts_before) begin
                    $display("FAIL %0s: accumulate-only done at %0d after pass_done %0d", label, cycle, last_pass_done);
                    ok = 1'b0;
                end
            end else begin
                wait_for(SIG_SOLVER_START);
                if (cycle != capture_end + K * T_PASS + 1) begin
                    $display("FAIL %0s: solver_start at %0d, capture end %0d", label, cycle, capture_end);
                    ok = 1'b0;
                end
                wait_for(SIG_SWAP_DONE);
                swap_cycle = cycle;
                wait_for(SIG_EVENT_DONE);
                expected_count = swap_cycle - capture_end;
                if (expected_count > 65535) expected_count = 65535;
                if (cycle != swap_cycle + 1 || adapt_cycles !== expected_count) begin
                    $display("FAIL %0s: done at %0d after swap %0d, ADAPT_CYCLES %0d expected %0d", label, cycle, swap_cycle, adapt_cycles, expected_count);
                    ok = 1'b0;
                end
                $display("INFO %0s: ADAPT_CYCLES %0d", label, adapt_cycles);
            end
            @(negedge clk);
            if (busy || event_error || flag_aborted || flag_singular) begin
                $display("FAIL %0s: busy or error after done", label);
                ok = 1'b0;
            end
            check(ok, label);
        end
    endtask

    // Run up to the given phase, abort there, and check the stop
    integer abort_cycle;
    task abort_in(input [3:0] target_phase, input integer extra, input [8*40-1:0] label);
        begin
            ok = 1'b1;
            cfg_batch = 4'd0;
            cfg_keep = 1'b0;
            cfg_accumulate_only = 1'b0;
            cfg_delay = 9'd3;
            pulse(0);
            @(negedge clk);
            while (phase != target_phase) @(negedge clk);
            repeat (extra) @(negedge clk);
            pulse(1);
            abort_cycle = command_cycle;
            repeat (8) @(negedge clk);
            if (busy || !flag_aborted || phase != 4'd0) begin
                $display("FAIL %0s: busy %b aborted %b phase %0d", label, busy, flag_aborted, phase);
                ok = 1'b0;
            end
            if (pass_busy || solver_busy) begin
                $display("FAIL %0s: a unit kept running", label);
                ok = 1'b0;
            end
            check(ok, label);
        end
    endtask

    // Abort a capture, then START a few cycles either side of its done
    localparam SWEEP_SPAN = 4;
    // The step limit covers a boundary wait, a capture at any D and K passes,
    // with more than a frame to spare.
    localparam SWEEP_LIMIT = 4 * 1024 + K * T_PASS;
    integer        done_cycle;
    integer        restart_cycle;
    integer        restart_captures;
    integer        restart_capture_cycle;
    integer        expected_capture_cycle;
    integer        step_cycles;
    reg [8*72-1:0] step_label;

    task start_across_capture_end(input before_boundary, input integer start_offset);
        begin
            ok = 1'b1;
            if (before_boundary) begin
                $sformat(step_label, "abort before the boundary, START at done %0s %0d",
                         start_offset < 0 ? "-" : "+", start_offset < 0 ? -start_offset : start_offset);
            end else begin
                $sformat(step_label, "abort during capture, START at done %0s %0d",
                         start_offset < 0 ? "-" : "+", start_offset < 0 ? -start_offset : start_offset);
            end
            cfg_batch = 4'd0;
            cfg_keep = 1'b0;
            cfg_accumulate_only = 1'b1;
            cfg_delay = 9'd3;

            // Start mid-frame and abort
            wait (!capture_busy);
            @(negedge clk);
            while (frame_count != 10'd100) @(negedge clk);
            pulse(0);
            if (before_boundary) begin
                repeat (5) @(negedge clk);
            end else begin
                while (!(capture_armed && capture_cycle == 400)) @(negedge clk);
            end
            if (capture_armed === before_boundary) begin
                $display("FAIL %0s: capture armed %b at the ABORT", step_label, capture_armed);
                ok = 1'b0;
            end
            pulse(1);
            @(negedge clk);
            if (busy || !flag_aborted || !capture_busy) begin
                $display("FAIL %0s: after ABORT busy %b aborted %b capture busy %b", step_label, busy, flag_aborted, capture_busy);
                ok = 1'b0;
            end

            // Find the aborted capture's done
            while (!capture_armed) @(negedge clk);
            done_cycle = cycle + capture_delay + 1024 - capture_cycle;

            // Place the START
            while (cycle < done_cycle + start_offset - 1) @(negedge clk);
            pulse(0);
            restart_cycle = command_cycle;
            if (restart_cycle != done_cycle + start_offset) begin
                $display("FAIL %0s: START in cycle %0d, done in %0d", step_label, restart_cycle, done_cycle);
                ok = 1'b0;
            end

            // Watch the restart up to DONE
            restart_captures = 0;
            restart_capture_cycle = 0;
            step_cycles = 0;
            while (!event_done && !event_error && step_cycles < SWEEP_LIMIT) begin
                @(negedge clk);
                step_cycles = step_cycles + 1;
                if (capture_start) begin
                    if (restart_captures == 0) restart_capture_cycle = cycle;
                    restart_captures = restart_captures + 1;
                end
            end

            // Check the outcome
            expected_capture_cycle = (restart_cycle > done_cycle ? restart_cycle : done_cycle) + 1;
            if (!event_done && !event_error) begin
                $display("FAIL %0s: no DONE within %0d cycles of START, phase %0d", step_label, SWEEP_LIMIT, phase);
                ok = 1'b0;

                // Abort the hung adaptation so the next step starts from idle
                pulse(1);
                repeat (4) @(negedge clk);
            end else if (event_error) begin
                $display("FAIL %0s: ERROR instead of DONE in cycle %0d", step_label, cycle);
                ok = 1'b0;
            end else begin
                if (restart_captures != 1 || restart_capture_cycle != expected_capture_cycle) begin
                    $display("FAIL %0s: %0d capture starts, first at %0d, expected one at %0d", step_label, restart_captures, restart_capture_cycle, expected_capture_cycle);
                    ok = 1'b0;
                end
                @(negedge clk);
                if (busy || event_error || flag_aborted) begin
                    $display("FAIL %0s: busy or error after done", step_label);
                    ok = 1'b0;
                end
            end
            check(ok, step_label);
        end
    endtask

    integer swaps_before;
    integer errors_before;
    integer n;
    integer offset;

    initial begin
        // Reset from an unknown state
        $display("INFO reset");
        repeat (32) @(posedge clk);
        #0.1;
        rst_n = 1'b1;
        @(negedge clk);
        check(!busy && phase == 4'd0 && !capture_start && !pass_start && !solver_start && !clear_start
              && !event_done && !event_error && !corr_abort && !solver_abort && sum_owner == 2'd0
              && adapt_cycles == 16'd0 && !flag_singular && !flag_aborted && !flag_saturated, "outputs known after reset");

        // Single adaptations
        adaptation(4'd0, 1'b0, 1'b0, 9'd0, "single capture, D 0");
        adaptation(4'd0, 1'b1, 1'b0, 9'd511, "single capture with KEEP, D 511");
        adaptation(4'd2, 1'b0, 1'b0, 9'd45, "batch of three captures");
        adaptation(4'd1, 1'b1, 1'b1, 9'd7, "accumulate only, batch of two");
        adaptation(4'd0, 1'b0, 1'b1, 9'd0, "accumulate only, single capture");

        // Flag saturation from one pass
        saturate_row = 1'b1;
        adaptation(4'd0, 1'b0, 1'b1, 9'd0, "saturating pass");
        check(flag_saturated, "SATURATED set by a clamped pass");
        saturate_row = 1'b0;
        adaptation(4'd0, 1'b0, 1'b1, 9'd0, "next adaptation");
        check(!flag_saturated, "SATURATED cleared by START");

        // Stop on a singular matrix
        $display("INFO singular matrix");
        solver_trips = 1'b1;
        swaps_before = swap_requests;
        cfg_accumulate_only = 1'b0;
        cfg_batch = 4'd0;
        pulse(0);
        wait_for(SIG_SOLVER_DONE);
        n = cycle;
        wait_for(SIG_EVENT_ERROR);
        check(cycle == n + 1 && !busy && flag_singular && !flag_aborted, "singular: error in the next cycle");
        repeat (2100) @(negedge clk);
        check(swap_requests == swaps_before && !swap_pending, "singular: no swap");
        solver_trips = 1'b0;

        // Abort in every phase before the update
        $display("INFO abort");
        abort_in(4'd1, 5, "abort while waiting for the boundary");
        wait (!capture_busy);
        abort_in(4'd1, 1400, "abort during capture");
        abort_in(4'd2, 30, "abort in the first pass");
        abort_in(4'd2, 2071, "abort at a pass boundary");
        abort_in(4'd3, 10, "abort in solver load");
        abort_in(4'd4, 100, "abort in triangularization");
        abort_in(4'd5, 390, "abort late in back-substitution");

        // Ignore abort in the update and in the swap wait
        swaps_before = swap_requests;
        errors_before = error_count;
        pulse(0);
        @(negedge clk);
        while (phase != 4'd6) @(negedge clk);
        pulse(1);
        wait_for(SIG_EVENT_DONE);
        check(!flag_aborted && swap_requests == swaps_before + 1 && error_count == errors_before, "abort during update ignored");
        pulse(0);
        @(negedge clk);
        while (phase != 4'd7) @(negedge clk);
        pulse(1);
        wait_for(SIG_EVENT_DONE);
        check(!flag_aborted && error_count == errors_before, "abort while waiting for the swap ignored");

        // Abort in the cycle the solver enters its update
        pulse(0);
        @(negedge clk);
        while (!(phase == 4'd5 && solver_busy && solve_cycle == solve_length - T_UPDATE - 1)) @(negedge clk);
        #0.4;
        cmd_abort = 1'b1;
        @(posedge clk);
        #0.1;
        cmd_abort = 1'b0;
        repeat (8) @(negedge clk);
        check(flag_aborted && !busy && !solver_busy, "abort in the last back-substitution cycle stops both");
        pulse(0);
        @(negedge clk);
        while (!(phase == 4'd6 && solve_cycle == solve_length - T_UPDATE)) @(negedge clk);
        #0.4;
        cmd_abort = 1'b1;
        @(posedge clk);
        #0.1;
        cmd_abort = 1'b0;
        wait_for(SIG_EVENT_DONE);
        check(!flag_aborted, "abort in the first update cycle ignored");

        // Wait for an aborted capture before the next one
        $display("INFO restart after an aborted capture");
        abort_in(4'd1, 200, "abort during capture, then START");
        drain = 1'b1;
        adaptation(4'd0, 1'b0, 1'b1, 9'd0, "START after an aborted capture");
        drain = 1'b0;

        // Sweep the START across the aborted capture's done
        $display("INFO START swept across the end of an aborted capture");
        for (offset = -SWEEP_SPAN; offset <= SWEEP_SPAN; offset = offset + 1) begin
            start_across_capture_end(1'b0, offset);
        end
        for (offset = -SWEEP_SPAN; offset <= SWEEP_SPAN; offset = offset + 1) begin
            start_across_capture_end(1'b1, offset);
        end

        // Clear the running sums
        $display("INFO clear");
        pulse(2);
        wait_for(SIG_CLEAR_START);
        check(cycle == command_cycle + 1 && phase == 4'd8 && busy, "clear_start and phase 8");
        wait_for(SIG_CLEAR_DONE);
        @(negedge clk);
        check(!busy && !event_done && !event_error, "clear ends without an event");
        pulse(2);
        repeat (10) @(negedge clk);
        pulse(1);
        wait_for(SIG_CLEAR_DONE);
        @(negedge clk);
        check(!flag_aborted && !busy, "abort during clear ignored");

        // Saturate ADAPT_CYCLES
        $display("INFO saturating count");
        solve_length = 70000;
        adaptation(4'd0, 1'b0, 1'b0, 9'd0, "long solve");
        check(adapt_cycles == 16'hffff, "ADAPT_CYCLES saturates at 65535");
        solve_length = T_SOLVE;

        // Check ABORT while idle has no effect
        errors_before = error_count;
        pulse(1);
        repeat (4) @(negedge clk);
        check(!busy && error_count == errors_before && !event_done, "abort while idle has no effect");

        if (errors == 0) begin
            $display("PASS tb_sequencer");
        end else begin
            $display("FAIL tb_sequencer: %0d errors", errors);
        end
        $finish;
    end

endmodule
