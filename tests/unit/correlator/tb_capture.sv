// Capture unit testbench

`timescale 1ns / 1ps

module tb_capture;

    localparam HISTORY = 40000;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    reg [19:0] sample_q = 20'd0;
    reg [23:0] obs_in = 24'd0;
    reg [9:0] frame_count = 10'd0;
    reg start = 1'b0;
    reg [8:0] delay = 9'd0;

    wire busy;
    wire done;
    wire [1:0] input_ce;
    wire [7:0] input_addr;
    wire [63:0] input_wdata;
    wire [1:0] obs_ce;
    wire [7:0] obs_addr;
    wire [63:0] obs_wdata;

    always #0.5 clk = ~clk;

    dpd_capture dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (1'b0),
        .sample_q    (sample_q),
        .obs_in      (obs_in),
        .frame_count (frame_count),
        .start       (start),
        .delay       (delay),
        .busy        (busy),
        .done        (done),
        .input_ce    (input_ce),
        .input_addr  (input_addr),
        .input_wdata (input_wdata),
        .obs_ce      (obs_ce),
        .obs_addr    (obs_addr),
        .obs_wdata   (obs_wdata)
    );

    // Stream inputs and keep their history
    // Stimulus changes 0.1 ns after the edge, because the unit runs on a
    // gated clock that Verilator orders after the NBAs of clk.
    integer cycle = 0;
    reg [19:0] sample_history [0:HISTORY-1];
    reg [23:0] obs_history [0:HISTORY-1];

    always @(posedge clk) begin
        cycle <= cycle + 1;
        sample_q <= #0.1 $urandom;
        obs_in <= #0.1 $urandom;
        if (!rst_n) begin
            frame_count <= #0.1 10'd0;
        end else begin
            frame_count <= #0.1 frame_count + 10'd1;
        end
    end

    always @(negedge clk) begin
        sample_history[cycle % HISTORY] = sample_q;
        obs_history[cycle % HISTORY] = obs_in;
    end

    // Record writes
    reg [63:0] input_memory [0:511];
    reg [63:0] obs_memory [0:511];
    integer input_writes [0:511];
    integer obs_writes [0:511];
    integer write_outside_busy = 0;
    integer last_write = 0;
    integer busy_first = -1;
    integer busy_last = -1;
    integer done_cycle = -1;
    integer done_count = 0;
    integer failed_tests = 0;
    bit wrong_expect = 0;

    always @(negedge clk) begin
        if (rst_n) begin
            for (int m = 0; m < 2; m++) begin
                if (input_ce[m] === 1'b1) begin
                    input_memory[256 * m + input_addr] = input_wdata;
                    input_writes[256 * m + input_addr]++;
                    last_write = cycle;
                    if (!busy) write_outside_busy++;
                end
                if (obs_ce[m] === 1'b1) begin
                    obs_memory[256 * m + obs_addr] = obs_wdata;
                    obs_writes[256 * m + obs_addr]++;
                    last_write = cycle;
                    if (!busy) write_outside_busy++;
                end
            end
            if (busy === 1'b1) begin
                if (busy_first < 0) busy_first = cycle;
                busy_last = cycle;
            end
            if (done === 1'b1) begin
                done_cycle = cycle;
                done_count++;
            end
            if (^{busy, done, input_ce, obs_ce} === 1'bx) begin
                $display("FAIL cycle %0d: unknown control output", cycle);
                failed_tests++;
            end
        end
    end

    task automatic next_cycle;
        @(posedge clk);
        #0.2;
    endtask

    // Capture once and compare every word
    task automatic run_capture(input string label, input int coarse, input int fine, input int phase);
        int d;
        int started;
        int boundary;
        int failures;
        logic [63:0] wanted;
        d = 8 * coarse + fine;
        failures = 0;
        delay <= {coarse[5:0], fine[2:0]};
        for (int a = 0; a < 512; a++) begin
            input_writes[a] = 0;
            obs_writes[a] = 0;
        end
        busy_first = -1;
        busy_last = -1;
        done_cycle = -1;
        done_count = 0;
        write_outside_busy = 0;

        // Start in the chosen frame cycle
        while (frame_count != phase) next_cycle;
        start <= 1'b1;
        started = cycle;
        next_cycle;
        start <= 1'b0;
        boundary = started + 1;
        while (((boundary - started) + phase) % 1024 != 0) boundary++;

        // Repeat the start while busy, which must be ignored
        repeat (300) next_cycle;
        start <= 1'b1;
        next_cycle;
        start <= 1'b0;

        while (done_cycle < 0 && cycle < started + 3000) next_cycle;
        repeat (8) next_cycle;

        if (done_cycle != boundary + d + 1024 || done_count != 1) begin
            $display("  done in capture cycle %0d (%0d pulses), expected %0d", done_cycle - boundary, done_count, d + 1024);
            failures++;
        end
        if (busy_first != started + 1 || busy_last != boundary + d + 1025) begin
            $display("  busy in cycles %0d to %0d after start, expected 1 to %0d", busy_first - started, busy_last - started, boundary + d + 1025 - started);
            failures++;
        end
        if (write_outside_busy != 0 || last_write > busy_last) begin
            $display("  %0d writes outside busy", write_outside_busy);
            failures++;
        end
        for (int a = 0; a < 512; a++) begin
            if (input_writes[a] != 1 || obs_writes[a] != 1) begin
                if (failures < 6) $display("  word %0d written %0d and %0d times", a, input_writes[a], obs_writes[a]);
                failures++;
            end
            wanted = {24'd0, sample_history[(boundary + 2 * a + 1) % HISTORY], sample_history[(boundary + 2 * a) % HISTORY]};
            if (wrong_expect && a == 100) wanted[0] = ~wanted[0];
            if (input_memory[a] !== wanted) begin
                if (failures < 6) $display("  input word %0d is %h, expected %h", a, input_memory[a], wanted);
                failures++;
            end
            wanted = {16'd0, obs_history[(boundary + 2 * a + d) % HISTORY], obs_history[(boundary + 2 * a + d - 1) % HISTORY]};
            if (obs_memory[a] !== wanted) begin
                if (failures < 6) $display("  observation word %0d is %h, expected %h", a, obs_memory[a], wanted);
                failures++;
            end
        end
        if (failures == 0) begin
            $display("PASS %s", label);
        end else begin
            $display("FAIL %s (%0d mismatches)", label, failures);
            failed_tests++;
        end
    endtask

    initial begin
        if ($test$plusargs("wrong_expect")) wrong_expect = 1;
        $display("Capture unit test");
        repeat (8) next_cycle;
        rst_n <= 1'b1;
        repeat (40) next_cycle;

        $display("Capturing at the delay limits");
        run_capture("delay_0", 0, 0, 100);
        run_capture("delay_511", 63, 7, 500);
        $display("Capturing with coarse and fine steps");
        run_capture("delay_45", 5, 5, 17);
        run_capture("delay_1", 0, 1, 900);
        run_capture("delay_8", 1, 0, 3);
        run_capture("delay_7", 0, 7, 1000);
        $display("Starting on and just before a frame boundary");
        run_capture("start_at_boundary", 12, 3, 0);
        run_capture("start_before_boundary", 30, 6, 1023);

        $display("Resetting in mid-capture");
        while (frame_count != 1020) next_cycle;
        start <= 1'b1;
        next_cycle;
        start <= 1'b0;
        repeat (600) next_cycle;
        rst_n <= 1'b0;
        repeat (32) next_cycle;
        if (busy !== 1'b0 || input_ce !== 2'b00 || obs_ce !== 2'b00) begin
            $display("FAIL reset: unit still active");
            failed_tests++;
        end
        rst_n <= 1'b1;
        next_cycle;
        run_capture("after_reset", 20, 2, 200);

        if (failed_tests == 0) begin
            $display("PASS capture");
        end else begin
            $display("FAIL capture (%0d failed tests)", failed_tests);
        end
        $finish;
    end

endmodule
