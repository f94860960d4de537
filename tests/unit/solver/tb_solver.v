// Solver unit testbench

`timescale 1ns/10ps

module tb_solver;

    parameter MEMORY_DEPTH = 3;

    localparam K = 3 * MEMORY_DEPTH;
    localparam N = K + 1;
    localparam ENTRIES = K * N;

    // Cycle counts of the solver, as documented
    localparam T_LOAD = (MEMORY_DEPTH == 3) ? 185 : 89;
    localparam T_TRI = (MEMORY_DEPTH == 3) ? 2308 : 798;
    localparam T_BACK = (MEMORY_DEPTH == 3) ? 694 : 393;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    reg start = 1'b0;
    reg abort = 1'b0;
    reg reload = 1'b0;
    reg [2:0] step_shift = 3'd0;
    reg [14*K-1:0] active_coef = {14*K{1'b0}};

    wire busy;
    wire done;
    wire singular;
    wire [1:0] phase;
    wire shadow_we;
    wire [3:0] shadow_index;
    wire [13:0] shadow_data;
    wire swap_request;
    wire solver_sum_ce;
    wire [6:0] solver_sum_addr;
    wire [63:0] sum_rdata;
    wire work_ce;
    wire work_we;
    wire [7:0] work_addr;
    wire [31:0] work_wdata;
    wire [31:0] work_rdata;

    reg        bench_owns_sums = 1'b1;
    reg        bench_sum_ce = 1'b0;
    reg  [6:0] bench_sum_addr = 7'd0;
    reg [63:0] bench_sum_wdata = 64'd0;

    always #0.5 clk = !clk;

    dpd_sram_128x64 u_sram_s (
        .clk   (clk),
        .ce    (bench_owns_sums ? bench_sum_ce : solver_sum_ce),
        .we    (bench_owns_sums ? bench_sum_ce : 1'b0),
        .addr  (bench_owns_sums ? bench_sum_addr : solver_sum_addr),
        .wdata (bench_sum_wdata),
        .rdata (sum_rdata)
    );

    dpd_sram_256x32 u_sram_w (
        .clk   (clk),
        .ce    (work_ce),
        .we    (work_we),
        .addr  (work_addr),
        .wdata (work_wdata),
        .rdata (work_rdata)
    );

    dpd_solver #(
        .MEMORY_DEPTH (MEMORY_DEPTH)
    ) u_dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .start        (start),
        .abort        (abort),
        .step_shift   (step_shift),
        .active_coef  (active_coef),
        .reload       (reload),
        .busy         (busy),
        .done         (done),
        .singular     (singular),
        .phase        (phase),
        .shadow_we    (shadow_we),
        .shadow_index (shadow_index),
        .shadow_data  (shadow_data),
        .swap_request (swap_request),
        .sum_ce       (solver_sum_ce),
        .sum_addr     (solver_sum_addr),
        .sum_rdata    (sum_rdata),
        .work_ce      (work_ce),
        .work_we      (work_we),
        .work_addr    (work_addr),
        .work_wdata   (work_wdata),
        .work_rdata   (work_rdata)
    );

    // Expected values from the vector file
    reg [2:0]  case_shift;
    reg [39:0] case_sums [0:ENTRIES-1];
    reg [20:0] case_copy [0:K-1];
    reg        case_singular;
    reg [19:0] case_steps [0:K-1];
    reg [20:0] case_new_copy [0:K-1];
    reg [13:0] case_shadow [0:K-1];
    reg [19:0] case_pivots [0:K-1];
    reg [19:0] case_loaded [0:ENTRIES-1];
    reg [19:0] case_triangle [0:ENTRIES-1];

    reg [1023:0] vector_file;
    reg [1023:0] line;
    integer      handle;
    integer      status;
    integer      errors;
    integer      index;
    integer      row;
    integer      column;
    integer      abort_phase;
    integer      abort_delay;
    integer      reload_test;
    reg [63:0]   value;
    reg          loaded_checked = 1'b0;
    reg          copy_from_active = 1'b1;
    reg [19:0]   stored_step;
    reg          triangle_checked = 1'b0;

    task read_value;
        begin
            status = $fscanf(handle, "%h\n", value);
            if (status != 1) begin
                $display("FAIL vector file %0s is short", vector_file);
                $finish;
            end
        end
    endtask

    task check;
        input        condition;
        input [8*64-1:0] message;
        begin
            if (!condition) begin
                errors = errors + 1;
                if (errors < 20) begin
                    $display("FAIL %0s", message);
                end
            end
        end
    endtask

    // Count cycles and watch the outputs
    integer cycle = 0;
    integer start_cycle = -1;
    integer tri_cycle = -1;
    integer back_cycle = -1;
    integer update_cycle = -1;
    integer done_cycle = -1;
    integer swap_cycle = -1;
    integer done_count = 0;
    integer swap_count = 0;
    integer shadow_count = 0;
    integer last_shadow_cycle = -1;
    integer conflicts = 0;
    integer sum_outside = 0;
    reg [1:0] last_phase = 2'd0;
    reg       saw_singular = 1'b0;
    reg       shadow_order = 1'b1;
    reg       shadow_values = 1'b1;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (busy && (phase != last_phase)) begin
            if (phase == 2'd1 && tri_cycle < 0) tri_cycle <= cycle;
            if (phase == 2'd2 && back_cycle < 0) back_cycle <= cycle;
            if (phase == 2'd3 && update_cycle < 0) update_cycle <= cycle;
        end
        last_phase <= phase;
        if (done) begin
            done_count <= done_count + 1;
            done_cycle <= cycle;
            saw_singular <= singular;
        end
        if (swap_request) begin
            swap_count <= swap_count + 1;
            swap_cycle <= cycle;
        end
        if (shadow_we) begin
            shadow_count <= shadow_count + 1;
            last_shadow_cycle <= cycle;
            if (shadow_index != shadow_count) shadow_order <= 1'b0;
            if (shadow_count < K) begin
                if (shadow_data != case_shadow[shadow_count]) begin
                    shadow_values <= 1'b0;
                    $display("INFO shadow %0d is %h, expected %h", shadow_count, shadow_data, case_shadow[shadow_count]);
                end
            end
        end
        if (u_dut.read_request && u_dut.write_request) conflicts <= conflicts + 1;
        if (solver_sum_ce && (phase != 2'd0)) sum_outside <= sum_outside + 1;
    end

    // Compare the workspace with the model
    task compare_loaded;
        integer mismatches;
        begin
            mismatches = 0;
            for (row = 0; row < K; row = row + 1) begin
                for (column = 0; column < N; column = column + 1) begin
                    if (u_sram_w.u_macro.mem[16 * row + column][19:0] !== case_loaded[N * row + column]) begin
                        mismatches = mismatches + 1;
                        if (mismatches < 4) begin
                            $display("INFO loaded A[%0d][%0d] is %h, expected %h", row, column,
                                     u_sram_w.u_macro.mem[16 * row + column][19:0], case_loaded[N * row + column]);
                        end
                    end
                end
            end
            check(mismatches == 0, "workspace after load differs from the model");
        end
    endtask

    task compare_triangle;
        integer mismatches;
        begin
            mismatches = 0;
            for (row = 0; row < K; row = row + 1) begin
                for (column = row; column < N; column = column + 1) begin
                    if (u_sram_w.u_macro.mem[16 * row + column][19:0] !== case_triangle[N * row + column]) begin
                        mismatches = mismatches + 1;
                        if (mismatches < 4) begin
                            $display("INFO triangle A[%0d][%0d] is %h, expected %h", row, column,
                                     u_sram_w.u_macro.mem[16 * row + column][19:0], case_triangle[N * row + column]);
                        end
                    end
                end
                if (u_sram_w.u_macro.mem[17 * row][19:0] !== case_pivots[row]) begin
                    mismatches = mismatches + 1;
                end
            end
            check(mismatches == 0, "workspace after triangularization differs from the model");
        end
    endtask

    task compare_result;
        integer mismatches;
        begin
            mismatches = 0;
            for (row = 0; row < K; row = row + 1) begin
                stored_step = u_sram_w.u_macro.mem[16 * row + 15][20] ? -u_sram_w.u_macro.mem[16 * row + 15][19:0] : u_sram_w.u_macro.mem[16 * row + 15][19:0];
                if (stored_step !== case_steps[row]) begin
                    mismatches = mismatches + 1;
                    $display("INFO step d[%0d] is %h, expected %h", row, stored_step, case_steps[row]);
                end
            end
            check(mismatches == 0, "steps differ from the model");
            mismatches = 0;
            for (row = 0; row < K; row = row + 1) begin
                if (u_sram_w.u_macro.mem[16 * row + 14][20:0] !== case_new_copy[row]) begin
                    mismatches = mismatches + 1;
                    $display("INFO copy c[%0d] is %h, expected %h", row, u_sram_w.u_macro.mem[16 * row + 14][20:0], case_new_copy[row]);
                end
            end
            check(mismatches == 0, "Q2.18 copy differs from the model");
            check(u_dut.u_update.from_active === 1'b0, "copy still follows the active set after an update");
            check(shadow_count == K, "shadow write count is wrong");
            check(shadow_order, "shadow writes out of order");
            check(shadow_values, "shadow values differ from the model");
        end
    endtask

    initial begin
        errors = 0;
        abort_phase = -1;
        abort_delay = 0;
        reload_test = 0;
        if (!$value$plusargs("vectors=%s", vector_file)) begin
            $display("FAIL no +vectors file given");
            $finish;
        end
        if (!$value$plusargs("abort_phase=%d", abort_phase)) abort_phase = -1;
        if (!$value$plusargs("abort_delay=%d", abort_delay)) abort_delay = 0;
        if (!$value$plusargs("reload=%d", reload_test)) reload_test = 0;

        // Read the vectors
        handle = $fopen(vector_file, "r");
        if (handle == 0) begin
            $display("FAIL cannot open %0s", vector_file);
            $finish;
        end
        status = $fgets(line, handle);
        read_value;
        case_shift = value[2:0];
        for (index = 0; index < ENTRIES; index = index + 1) begin
            read_value;
            case_sums[index] = value[39:0];
        end
        for (index = 0; index < K; index = index + 1) begin
            read_value;
            case_copy[index] = value[20:0];
        end
        read_value;
        case_singular = value[0];
        for (index = 0; index < K; index = index + 1) begin
            read_value;
            case_steps[index] = value[19:0];
        end
        for (index = 0; index < K; index = index + 1) begin
            read_value;
            case_new_copy[index] = value[20:0];
        end
        for (index = 0; index < K; index = index + 1) begin
            read_value;
            case_shadow[index] = value[13:0];
        end
        for (index = 0; index < K; index = index + 1) begin
            read_value;
            case_pivots[index] = value[19:0];
        end
        for (index = 0; index < ENTRIES; index = index + 1) begin
            read_value;
            case_loaded[index] = value[19:0];
        end
        for (index = 0; index < ENTRIES; index = index + 1) begin
            read_value;
            case_triangle[index] = value[19:0];
        end
        $fclose(handle);
        $display("INFO case %0s, singular %0d, step shift %0d", vector_file, case_singular, case_shift);

        // Reset and check the reset copy
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);
        check(u_dut.u_update.from_active === 1'b1, "copy does not follow the active set after reset");
        check({busy, done, singular, swap_request, shadow_we, solver_sum_ce, work_ce, work_we, phase} === 10'd0, "outputs not idle or unknown after reset");

        // Take the copy from the active set when its low bits are zero, else seed the workspace
        copy_from_active = 1'b1;
        for (index = 0; index < K; index = index + 1) begin
            if (case_copy[index][6:0] != 7'd0) copy_from_active = 1'b0;
            active_coef[14 * index +: 14] = case_copy[index][20:7];
            u_sram_w.u_macro.mem[16 * index + 14] = copy_from_active ? $random : case_copy[index];
        end
        if (!copy_from_active) begin
            for (index = 0; index < K; index = index + 1) begin
                u_sram_w.u_macro.mem[16 * index + 14] = case_copy[index];
            end
            u_dut.u_update.from_active = 1'b0;
            $display("INFO copy seeded in the workspace");
        end else if (reload_test != 0) begin
            u_dut.u_update.from_active = 1'b0;
            reload = 1'b1;
            @(negedge clk);
            reload = 1'b0;
            check(u_dut.u_update.from_active === 1'b1, "reload did not select the active set");
            $display("INFO copy reloaded from the active set");
        end else begin
            $display("INFO copy taken from the active set after reset");
        end

        // Fill the running sums
        for (index = 0; index < ENTRIES; index = index + 1) begin
            bench_sum_ce = 1'b1;
            bench_sum_addr = index;
            bench_sum_wdata = {24'hdead00 ^ index, case_sums[index]};
            @(negedge clk);
        end
        bench_sum_ce = 1'b0;
        bench_owns_sums = 1'b0;

        step_shift = case_shift;
        repeat (3) @(negedge clk);

        // Start the solve
        start = 1'b1;
        start_cycle = cycle;
        @(negedge clk);
        start = 1'b0;

        if (abort_phase >= 0) begin
            while (phase != abort_phase) @(negedge clk);
            repeat (abort_delay) @(negedge clk);
            $display("INFO abort in phase %0d at cycle %0d", phase, cycle - start_cycle);
            abort = 1'b1;
            @(negedge clk);
            abort = 1'b0;
            if (abort_phase < 3) begin
                check(!busy, "busy still high the cycle after abort");
                repeat (T_LOAD + T_TRI + T_BACK) @(negedge clk);
                check(done_count == 0, "done after abort");
                check(swap_count == 0, "swap request after abort");
                check(shadow_count == 0, "shadow write after abort");
                check(!busy && (phase == 2'd0), "solver not idle after abort");
                if (errors == 0) $display("PASS abort in phase %0d", abort_phase);
                else $display("FAIL abort in phase %0d (%0d errors)", abort_phase, errors);
                $finish;
            end
        end

        // Wait for the end of the solve, checking the workspace at each phase change
        while (busy) begin
            @(negedge clk);
            if ((phase == 2'd1) && (cycle - tri_cycle == 1) && !loaded_checked) begin
                compare_loaded;
                loaded_checked = 1'b1;
            end
            if ((phase == 2'd2) && !triangle_checked) begin
                compare_triangle;
                triangle_checked = 1'b1;
            end
            if (cycle - start_cycle > 8000) begin
                $display("FAIL solve did not finish");
                $finish;
            end
        end
        @(negedge clk);

        // Check the outcome
        check(done_count == 1, "done did not pulse exactly once");
        check(saw_singular == case_singular, "singular flag differs from the model");
        check(conflicts == 0, "workspace read and write requested in one cycle");
        check(sum_outside == 0, "running-sum read outside the load phase");
        check(tri_cycle - start_cycle == T_LOAD + 1, "T_LOAD differs from the documented value");
        if (case_singular) begin
            if (!loaded_checked) compare_loaded;
            compare_triangle;
            check(done_cycle - start_cycle == T_LOAD + T_TRI, "singular done not at T_LOAD + T_TRI");
            check(swap_count == 0, "swap requested on a singular matrix");
            check(shadow_count == 0, "shadow written on a singular matrix");
            check(u_dut.u_update.from_active === copy_from_active, "copy source changed on a singular matrix");
            if (!copy_from_active) begin
                for (index = 0; index < K; index = index + 1) begin
                    check(u_sram_w.u_macro.mem[16 * index + 14][20:0] === case_copy[index], "copy changed on a singular matrix");
                end
            end
        end else begin
            compare_result;
            check(swap_count == 1, "swap request did not pulse exactly once");
            check(swap_cycle == done_cycle, "swap request and done in different cycles");
            check(swap_cycle == last_shadow_cycle + 1, "swap request not right after the last shadow write");
            check(back_cycle - start_cycle == T_LOAD + T_TRI + 1, "T_TRI differs from the documented value");
            check(swap_cycle - start_cycle == T_LOAD + T_TRI + T_BACK, "T_SOLVE differs from the documented value");
            $display("INFO T_LOAD %0d T_TRI %0d T_BACK %0d T_SOLVE %0d", tri_cycle - start_cycle - 1,
                     back_cycle - tri_cycle, swap_cycle - back_cycle + 1, swap_cycle - start_cycle);
        end
        if (case_singular) begin
            $display("INFO T_LOAD %0d T_TRI %0d (singular done at %0d)", tri_cycle - start_cycle - 1,
                     done_cycle - tri_cycle + 1, done_cycle - start_cycle);
        end
        if (errors == 0) $display("PASS %0s", vector_file);
        else $display("FAIL %0s (%0d errors)", vector_file, errors);
        $finish;
    end

endmodule
