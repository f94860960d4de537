// Correlation engine

module dpd_correlator #(
    parameter MEMORY_DEPTH = 3
) (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         pass_start,
    input  [3:0]  pass_row,
    input         pass_load,
    input  [11:0] gain,
    input         clear_start,
    input         abort,
    output        pass_done,
    output        clear_done,
    output        saturated,
    output [1:0]  input_ce,
    output [7:0]  input_addr,
    input  [63:0] input_rdata0,
    input  [63:0] input_rdata1,
    output [1:0]  obs_ce,
    output [7:0]  obs_addr,
    input  [63:0] obs_rdata2,
    input  [63:0] obs_rdata3,
    output        sum_ce,
    output        sum_we,
    output [6:0]  sum_addr,
    output [63:0] sum_wdata,
    input  [63:0] sum_rdata
);

    localparam K = 3 * MEMORY_DEPTH;
    localparam N = K + 1;
    localparam SUM_COUNT = K * N;

    // Pass schedule in count_q, which is 0 in the cycle after pass_start
    localparam LOAD_FIRST = MEMORY_DEPTH + 8 - N;
    localparam ADD_FIRST = MEMORY_DEPTH + 10;
    localparam ADD_LAST = 2058;
    localparam WRITE_FIRST = 2060;
    localparam PASS_LAST = 2070;

    wire gclk;

    reg         pass_busy_q;
    reg         clear_busy_q;
    reg  [11:0] count_q;
    reg  [3:0]  row_index_q;
    reg         load_q;
    reg  [11:0] gain_q;

    reg  [1:0]  read_ce_q;
    reg  [7:0]  read_addr_q;
    reg         read_bank_1;
    reg         read_valid_1;
    reg         read_bank_2;

    reg         sum_ce_q;
    reg         sum_we_q;
    reg  [6:0]  sum_addr_q;
    reg  [39:0] sum_wdata_q;

    reg         shift_q;
    reg         multiply_q;
    reg  [2:0]  multiply_delay_q;
    reg         clamped_any_q;
    reg         pass_done_q;
    reg         clear_done_q;
    reg         saturated_q;

    reg  [9:0]  u_q;
    reg  [11:0] y_q;

    // Gate the unit clock
    dpd_clock_gate u_clock_gate (
        .clk     (clk),
        .enable  (pass_busy_q | clear_busy_q | pass_start | clear_start | ~rst_n),
        .scan_en (scan_en),
        .gclk    (gclk)
    );

    // Accept commands
    // Abort wins over a start in the same cycle, and a start while the
    // unit is busy is ignored.
    wire idle = ~pass_busy_q & ~clear_busy_q;
    wire begin_pass = idle & pass_start & ~abort;
    wire begin_clear = idle & clear_start & ~pass_start & ~abort;
    wire stop = abort | ~rst_n;
    wire pass_end = pass_busy_q & (count_q == PASS_LAST);
    wire clear_end = clear_busy_q & (sum_addr_q == SUM_COUNT - 1);
    wire [6:0] row_base = row_index_q * N;

    always @(posedge gclk) begin
        if (stop) begin
            pass_busy_q <= 1'b0;
            clear_busy_q <= 1'b0;
        end else begin
            if (begin_pass) begin
                pass_busy_q <= 1'b1;
            end else if (pass_end) begin
                pass_busy_q <= 1'b0;
            end

            if (begin_clear) begin
                clear_busy_q <= 1'b1;
            end else if (clear_end) begin
                clear_busy_q <= 1'b0;
            end
        end
    end

    always @(posedge gclk) begin
        if (begin_pass) begin
            count_q <= 12'd0;
            row_index_q <= pass_row;
            load_q <= pass_load;
            gain_q <= gain;
        end else if (pass_busy_q) begin
            count_q <= count_q + 12'd1;
        end
    end

    // Read one capture word every four cycles
    always @(posedge gclk) begin
        if (stop) begin
            read_ce_q <= 2'b00;
            read_addr_q <= 8'd0;
        end else begin
            read_ce_q[0] <= pass_busy_q & ~count_q[11] & ~count_q[10] & (count_q[1:0] == 2'd0);
            read_ce_q[1] <= pass_busy_q & ~count_q[11] & count_q[10] & (count_q[1:0] == 2'd0);
            read_addr_q <= count_q[9:2];
        end
    end

    // Follow the read data of the wrapper
    always @(posedge gclk) begin
        if (!rst_n) begin
            read_valid_1 <= 1'b0;
        end else begin
            read_valid_1 <= read_ce_q[0] | read_ce_q[1];
        end
        read_bank_1 <= read_ce_q[1];
        if (read_valid_1) begin
            read_bank_2 <= read_bank_1;
        end
    end

    // Select one sample a cycle
    wire [63:0] input_word = read_bank_2 ? input_rdata1 : input_rdata0;
    wire [63:0] obs_word = read_bank_2 ? obs_rdata3 : obs_rdata2;
    wire [1:0]  lane = count_q[1:0] + 2'd1;

    always @(posedge gclk) begin
        case (lane)
            2'd0: begin
                u_q <= input_word[9:0];
                y_q <= obs_word[11:0];
            end
            2'd1: begin
                u_q <= input_word[19:10];
                y_q <= obs_word[23:12];
            end
            2'd2: begin
                u_q <= input_word[29:20];
                y_q <= obs_word[35:24];
            end
            default: begin
                u_q <= input_word[39:30];
                y_q <= obs_word[47:36];
            end
        endcase
    end

    // Regenerate the basis terms
    wire [11:0] basis_0;
    wire [11:0] basis_1;
    wire [11:0] basis_2;

    dpd_basis u_basis (
        .clk (gclk),
        .x   (u_q),
        .b0  (basis_0),
        .b1  (basis_1),
        .b2  (basis_2)
    );

    wire [35:0] basis_terms = {basis_2, basis_1, basis_0};

    // Form the error term
    wire [13:0] error_term;

    dpd_corr_error u_error (
        .clk  (gclk),
        .u    (u_q),
        .y    (y_q),
        .gain (gain_q),
        .e    (error_term)
    );

    // Shift the tap line
    // Term f x MEMORY_DEPTH + t of the basis vector is in phi_q one cycle
    // after the basis output. The row term is taken from phi_next, one cycle
    // ahead, so that its Booth digits are registered in step with phi_q.
    reg  [12*K-1:0] phi_q;
    wire [12*K-1:0] phi_next;

    genvar f;
    genvar t;
    genvar j;

    generate
        for (f = 0; f < 3; f = f + 1) begin : g_function
            for (t = 0; t < MEMORY_DEPTH; t = t + 1) begin : g_tap
                if (t == 0) begin : g_head
                    assign phi_next[12 * (f * MEMORY_DEPTH) +: 12] = basis_terms[12 * f +: 12];
                end else begin : g_delay
                    assign phi_next[12 * (f * MEMORY_DEPTH + t) +: 12] = phi_q[12 * (f * MEMORY_DEPTH + t - 1) +: 12];
                end
            end
        end
    endgenerate

    always @(posedge gclk) begin
        phi_q <= phi_next;
    end

    // Encode the row term
    wire [11:0] row_term = phi_next[12 * row_index_q +: 12];
    wire [5:0]  row_negative;
    wire [5:0]  row_single;
    wire [5:0]  row_double;

    reg  [5:0]  row_negative_q;
    reg  [5:0]  row_single_q;
    reg  [5:0]  row_double_q;

    dpd_corr_booth_encoder u_row_encoder (
        .operand  (row_term),
        .negative (row_negative),
        .single   (row_single),
        .double   (row_double)
    );

    always @(posedge gclk) begin
        row_negative_q <= row_negative;
        row_single_q <= row_single;
        row_double_q <= row_double;
    end

    // Multiply and accumulate
    wire [40*N-1:0] totals;
    wire [N-1:0]    clamped;
    wire [39:0]     load_value = (load_q & ~count_q[11]) ? sum_rdata[39:0] : 40'd0;

    generate
        for (j = 0; j < N; j = j + 1) begin : g_column
            wire [39:0] addend;
            wire [39:0] next_total;

            if (j < K) begin : g_basis_product
                wire [23:0] product;

                dpd_corr_multiplier #(
                    .WIDTH (12)
                ) u_multiplier (
                    .clk          (gclk),
                    .negative     (row_negative_q),
                    .single       (row_single_q),
                    .double       (row_double_q),
                    .multiplicand (phi_q[12 * j +: 12]),
                    .valid        (multiply_q),
                    .product      (product)
                );

                assign addend = {{16{product[23]}}, product};
                assign next_total = totals[40 * (j + 1) +: 40];
            end else begin : g_error_product
                wire [25:0] product;

                dpd_corr_multiplier #(
                    .WIDTH (14)
                ) u_multiplier (
                    .clk          (gclk),
                    .negative     (row_negative_q),
                    .single       (row_single_q),
                    .double       (row_double_q),
                    .multiplicand (error_term),
                    .valid        (multiply_q),
                    .product      (product)
                );

                assign addend = {{14{product[25]}}, product};
                assign next_total = load_value;
            end

            dpd_accumulator u_accumulator (
                .clk      (gclk),
                .shift    (shift_q),
                .shift_in (next_total),
                .addend   (addend),
                .total    (totals[40 * j +: 40]),
                .clamped  (clamped[j])
            );
        end
    endgenerate

    // Sequence the accumulators
    // The sums move through the accumulators as one shift chain. The stored
    // sums enter at the top while the pipeline fills, and the results leave
    // from accumulator 0 to the write port after the last add.
    wire load_shift_begin = (count_q == ADD_FIRST - N - 1);
    wire load_shift_end = (count_q == ADD_FIRST - 1);
    wire write_shift_begin = (count_q == ADD_LAST);
    wire write_shift_end = (count_q == WRITE_FIRST + N - 2);

    always @(posedge gclk) begin
        if (stop) begin
            shift_q <= 1'b0;
            multiply_q <= 1'b0;
        end else if (pass_busy_q) begin
            if (load_shift_begin || write_shift_begin) begin
                shift_q <= 1'b1;
            end else if (load_shift_end || write_shift_end) begin
                shift_q <= 1'b0;
            end

            if (count_q == ADD_FIRST - 3) begin
                multiply_q <= 1'b1;
            end else if (count_q == ADD_LAST - 2) begin
                multiply_q <= 1'b0;
            end
        end
    end

    // Collect clamp flags of the pass
    // The flags are only counted while valid products reach the adders,
    // because an abort can leave stale products in the pipeline.
    always @(posedge gclk) begin
        if (stop) begin
            multiply_delay_q <= 3'd0;
        end else begin
            multiply_delay_q <= {multiply_delay_q[1:0], multiply_q};
        end

        if (begin_pass) begin
            clamped_any_q <= 1'b0;
        end else if (multiply_delay_q[2] && (clamped != {N{1'b0}})) begin
            clamped_any_q <= 1'b1;
        end
    end

    // Drive the running-sum port
    wire sum_read_begin = load_q & (count_q == LOAD_FIRST - 1);
    wire sum_read_end = (count_q == LOAD_FIRST + N - 1);
    wire sum_write_begin = (count_q == WRITE_FIRST - 1);
    wire sum_write_end = (count_q == WRITE_FIRST + N - 1);

    always @(posedge gclk) begin
        if (stop) begin
            sum_ce_q <= 1'b0;
            sum_we_q <= 1'b0;
        end else if (begin_clear) begin
            sum_ce_q <= 1'b1;
            sum_we_q <= 1'b1;
        end else if (clear_end) begin
            sum_ce_q <= 1'b0;
            sum_we_q <= 1'b0;
        end else if (pass_busy_q) begin
            if (sum_read_begin || sum_write_begin) begin
                sum_ce_q <= 1'b1;
            end else if (sum_read_end || sum_write_end) begin
                sum_ce_q <= 1'b0;
            end

            if (sum_write_begin) begin
                sum_we_q <= 1'b1;
            end else if (sum_write_end) begin
                sum_we_q <= 1'b0;
            end
        end
    end

    always @(posedge gclk) begin
        if (!rst_n || begin_clear) begin
            sum_addr_q <= 7'd0;
        end else if (pass_busy_q && (count_q == LOAD_FIRST - 1 || sum_write_begin)) begin
            sum_addr_q <= row_base;
        end else begin
            sum_addr_q <= sum_addr_q + 7'd1;
        end
    end

    always @(posedge gclk) begin
        if (!rst_n) begin
            sum_wdata_q <= 40'd0;
        end else if (shift_q && count_q[11]) begin
            sum_wdata_q <= totals[39:0];
        end else begin
            sum_wdata_q <= 40'd0;
        end
    end

    // Report completion
    always @(posedge gclk) begin
        if (stop) begin
            pass_done_q <= 1'b0;
            clear_done_q <= 1'b0;
            saturated_q <= 1'b0;
        end else begin
            pass_done_q <= pass_busy_q & (count_q == PASS_LAST - 1);
            clear_done_q <= clear_busy_q & (sum_addr_q == SUM_COUNT - 2);
            saturated_q <= pass_busy_q & (count_q == PASS_LAST - 1) & clamped_any_q;
        end
    end

    assign pass_done = pass_done_q;
    assign clear_done = clear_done_q;
    assign saturated = saturated_q;
    assign input_ce = read_ce_q;
    assign input_addr = read_addr_q;
    assign obs_ce = read_ce_q;
    assign obs_addr = read_addr_q;
    assign sum_ce = sum_ce_q;
    assign sum_we = sum_we_q;
    assign sum_addr = sum_addr_q;
    assign sum_wdata = {24'd0, sum_wdata_q};

endmodule
