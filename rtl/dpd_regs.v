// Register file

module dpd_regs #(
    parameter MEMORY_DEPTH = 3
) (
    input                             clk,
    input                             rst_n,
    input                             scan_en,
    input                             cross_request,
    input  [11:0]                     cross_addr,
    input                             cross_write,
    input  [31:0]                     cross_wdata,
    output                            cross_ack,
    output [31:0]                     cross_rdata,
    output                            cross_error,
    output                            core_ready,
    output                            irq,
    output [2:0]                      cfg_step_shift,
    output [3:0]                      cfg_batch,
    output                            cfg_keep,
    output                            cfg_accumulate_only,
    output [11:0]                     cfg_gain,
    output [8:0]                      cfg_delay,
    output                            cmd_start,
    output                            cmd_abort,
    output                            cmd_clear,
    output                            apb_swap,
    input                             busy,
    input  [3:0]                      phase,
    input                             flag_singular,
    input                             flag_aborted,
    input                             flag_saturated,
    input                             swap_pending,
    input  [15:0]                     adapt_cycles,
    input                             event_done,
    input                             event_error,
    output                            shadow_we,
    output [3:0]                      shadow_index,
    output [13:0]                     shadow_data,
    input  [14*3*MEMORY_DEPTH-1:0]    shadow_coef,
    input  [14*3*MEMORY_DEPTH-1:0]    active_coef,
    input                             swap_done,
    output                            copy_reload,
    output                            sum_ce,
    output                            sum_we,
    output [6:0]                      sum_addr,
    output [63:0]                     sum_wdata,
    input  [63:0]                     sum_rdata,
    input                             clear_write
);

    localparam integer K = 3 * MEMORY_DEPTH;
    localparam integer SUM_COUNT = K * (K + 1);
    localparam [31:0] ID_VALUE = 32'h5744_0100 | MEMORY_DEPTH;

    localparam STATE_IDLE     = 3'd0;
    localparam STATE_DECODE   = 3'd1;
    localparam STATE_EXECUTE  = 3'd2;
    localparam STATE_SUM_WAIT = 3'd3;
    localparam STATE_SUM_READ = 3'd4;
    localparam STATE_RESPOND  = 3'd5;
    localparam STATE_HOLD     = 3'd6;
    localparam STATE_CLEAR    = 3'd7;

    localparam [9:0] WORD_ID           = 10'd0;
    localparam [9:0] WORD_CONFIG       = 10'd1;
    localparam [9:0] WORD_GAIN         = 10'd2;
    localparam [9:0] WORD_DELAY        = 10'd3;
    localparam [9:0] WORD_COMMAND      = 10'd4;
    localparam [9:0] WORD_STATUS       = 10'd5;
    localparam [9:0] WORD_IRQ_STATUS   = 10'd6;
    localparam [9:0] WORD_IRQ_ENABLE   = 10'd7;
    localparam [9:0] WORD_ADAPT_CYCLES = 10'd8;

    reg  [2:0]  state;
    reg         ack;
    reg         ready;
    reg         irq_q;
    reg  [9:0]  word;
    reg         local_write;
    reg  [31:0] local_wdata;
    reg  [31:0] rdata_hold;
    reg         error_hold;
    reg         refused_q;
    reg         accepted_write;
    reg  [2:0]  step_shift_q;
    reg  [3:0]  batch_q;
    reg         keep_q;
    reg         accumulate_only_q;
    reg  [11:0] gain_q;
    reg  [8:0]  delay_q;
    reg  [1:0]  irq_enable_q;
    reg  [1:0]  irq_status_q;
    reg  [31:0] sum_staging;
    reg         start_q;
    reg         abort_q;
    reg         clear_q;
    reg         swap_q;
    reg         swap_armed;
    reg         shadow_we_q;
    reg  [3:0]  shadow_index_q;
    reg  [13:0] shadow_data_q;
    wire        request_sync;
    wire        gclk;
    wire        gate_enable;

    // Synchronize request
    // The request synchronizer and the acknowledge take no core reset, so an
    // access that has committed keeps its acknowledge through a core reset.
    // They return to zero from the bridge's request, which presetn clears.
    dpd_sync u_request_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (cross_request),
        .q     (request_sync)
    );

    // Gate register file clock
    assign gate_enable = request_sync || (state != STATE_IDLE) || !rst_n;

    dpd_clock_gate u_clock_gate (
        .clk     (clk),
        .enable  (gate_enable),
        .scan_en (scan_en),
        .gclk    (gclk)
    );

    // Decode address
    wire [6:0] sum_index = word[7:1];
    wire       sum_high = word[0];
    wire       is_shadow = (word[9:4] == 6'd1) && (word[3:0] < K[3:0]);
    wire       is_active = (word[9:4] == 6'd2) && (word[3:0] < K[3:0]);
    wire       is_sum = (word[9:8] == 2'b01) && (sum_index < SUM_COUNT[6:0]);
    wire       is_readonly = (word == WORD_ID) || (word == WORD_STATUS) || (word == WORD_ADAPT_CYCLES) || is_active;
    wire       is_mapped = (word <= WORD_ADAPT_CYCLES) || is_shadow || is_active || is_sum;

    // Check command word
    wire [3:0] command = local_wdata[3:0];
    wire       command_write = local_write && (word == WORD_COMMAND);
    wire       command_multiple = (command & (command - 4'd1)) != 4'd0;
    wire       command_blocked = busy && (command[0] || command[2] || command[3]);

    // Class of the access
    // A write to the staging word or the running-sum memory commits even in
    // a reset cycle, since a core reset clears neither. A shadow write and an
    // accepted command commit a cycle later, where the bank or the sequencer
    // takes them, and CLEAR_SUMS at its first running-sum write.
    wire memory_write = is_sum && local_write && !refused_q;
    wire late_commit = local_write && !refused_q && (is_shadow || word == WORD_COMMAND);
    wire clear_command = (word == WORD_COMMAND) && local_wdata[3];
    wire sum_read = is_sum && !local_write && !refused_q;

    // Apply access rules
    wire refused_now = !is_mapped
                || (local_write && is_readonly)
                || (local_write && is_shadow && (busy || swap_pending))
                || (command_write && (command_multiple || command_blocked))
                || (is_sum && busy);

    // Select coefficient fields
    wire [13:0] shadow_word = shadow_coef[14 * word[3:0] +: 14];
    wire [13:0] active_word = active_coef[14 * word[3:0] +: 14];

    // Form register read data
    reg [31:0] read_value;
    always @(*) begin
        read_value = 32'd0;
        case (word)
            WORD_ID:           read_value = ID_VALUE;
            WORD_CONFIG:       read_value = {22'd0, accumulate_only_q, keep_q, batch_q, 1'b0, step_shift_q};
            WORD_GAIN:         read_value = {20'd0, gain_q};
            WORD_DELAY:        read_value = {23'd0, delay_q};
            WORD_STATUS:       read_value = {20'd0, phase, 3'd0, flag_saturated, flag_aborted, flag_singular, swap_pending, busy};
            WORD_IRQ_STATUS:   read_value = {30'd0, irq_status_q};
            WORD_IRQ_ENABLE:   read_value = {30'd0, irq_enable_q};
            WORD_ADAPT_CYCLES: read_value = {16'd0, adapt_cycles};
            default: begin
                if (is_shadow) begin
                    read_value = {{18{shadow_word[13]}}, shadow_word};
                end else if (is_active) begin
                    read_value = {{18{active_word[13]}}, active_word};
                end
            end
        endcase
    end

    // Find the commit point
    // The acknowledge rises at the edge at which the access takes effect, and
    // not before. Outside the memory writes, a core reset in that cycle wins
    // and the access is refused.
    wire commit_memory = (state == STATE_EXECUTE && memory_write)
                || (state == STATE_CLEAR && clear_write);
    wire commit_other = rst_n && ((state == STATE_EXECUTE && !memory_write && !late_commit && !sum_read)
                || (state == STATE_RESPOND && !clear_command)
                || (state == STATE_SUM_READ));
    wire commit = commit_memory || commit_other;
    wire refuse_reset = !rst_n && !commit_memory;

    // Sequence the access
    // A request that already has its acknowledge is not taken again, so an
    // access cut by a core reset is answered once and never run twice.
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            accepted_write <= 1'b0;
        end else begin
            accepted_write <= (state == STATE_DECODE) && local_write && !refused_now;
            case (state)
                STATE_IDLE: begin
                    if (request_sync && !ack) begin
                        state <= STATE_DECODE;
                    end
                end
                STATE_DECODE: begin
                    state <= STATE_EXECUTE;
                end
                STATE_EXECUTE: begin
                    if (sum_read) begin
                        state <= STATE_SUM_WAIT;
                    end else if (late_commit) begin
                        state <= STATE_RESPOND;
                    end else begin
                        state <= STATE_IDLE;
                    end
                end
                STATE_SUM_WAIT: begin
                    state <= STATE_SUM_READ;
                end
                STATE_SUM_READ: begin
                    state <= STATE_IDLE;
                end
                STATE_RESPOND: begin
                    if (clear_command) begin
                        state <= STATE_CLEAR;
                    end else begin
                        state <= STATE_IDLE;
                    end
                end
                STATE_CLEAR: begin
                    if (clear_write) begin
                        state <= STATE_IDLE;
                    end
                end
                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    // Answer the request
    // One acknowledge for each request: at the commit point, or at once with
    // an error when a core reset cuts the access before it. It returns to
    // zero when the request does. A commit after the request has gone (an
    // access left by presetn) raises nothing.
    always @(posedge clk) begin
        if (!request_sync) begin
            ack <= 1'b0;
        end else if (commit || refuse_reset) begin
            ack <= 1'b1;
        end
    end

    // Copy held request into the core domain
    always @(posedge gclk) begin
        if (state == STATE_IDLE && request_sync) begin
            word <= cross_addr[11:2];
            local_write <= cross_write;
            local_wdata <= cross_wdata;
        end
    end

    // Register access decision
    always @(posedge gclk) begin
        if (state == STATE_DECODE) begin
            refused_q <= refused_now;
        end
    end

    // Load held response
    // No reset here, so a core reset after the acknowledge leaves the value
    // that the bridge is about to take. It loads no later than the edge that
    // raises the acknowledge and never while the acknowledge is high.
    always @(posedge gclk) begin
        if (refuse_reset && request_sync && !ack) begin
            error_hold <= 1'b1;
            rdata_hold <= 32'd0;
        end else if (state == STATE_EXECUTE) begin
            error_hold <= refused_q;
            if (refused_q || local_write) begin
                rdata_hold <= 32'd0;
            end else if (!is_sum) begin
                rdata_hold <= read_value;
            end
        end else if (state == STATE_SUM_READ) begin
            if (sum_high) begin
                rdata_hold <= {{24{sum_rdata[39]}}, sum_rdata[39:32]};
            end else begin
                rdata_hold <= sum_rdata[31:0];
            end
        end
    end

    // Write settings
    always @(posedge gclk) begin
        if (!rst_n) begin
            step_shift_q <= 3'd0;
            batch_q <= 4'd0;
            keep_q <= 1'b0;
            accumulate_only_q <= 1'b0;
            gain_q <= 12'h400;
            delay_q <= 9'd0;
            irq_enable_q <= 2'b00;
        end else if (accepted_write) begin
            if (word == WORD_CONFIG) begin
                step_shift_q <= local_wdata[2:0];
                batch_q <= local_wdata[7:4];
                keep_q <= local_wdata[8];
                accumulate_only_q <= local_wdata[9];
            end
            if (word == WORD_GAIN) begin
                gain_q <= local_wdata[11:0];
            end
            if (word == WORD_DELAY) begin
                delay_q <= local_wdata[8:0];
            end
            if (word == WORD_IRQ_ENABLE) begin
                irq_enable_q <= local_wdata[1:0];
            end
        end
    end

    // Stage low word of a running sum
    always @(posedge gclk) begin
        if (accepted_write && is_sum && !sum_high) begin
            sum_staging <= local_wdata;
        end
    end

    // Stage shadow coefficient
    always @(posedge gclk) begin
        if (accepted_write && is_shadow) begin
            shadow_index_q <= word[3:0];
            shadow_data_q <= local_wdata[13:0];
        end
    end

    // Issue pulses
    // SWAP while a swap is already pending sends no second request, so the
    // pending swap is the only one even if it lands in this cycle.
    always @(posedge clk) begin
        if (!rst_n) begin
            start_q <= 1'b0;
            abort_q <= 1'b0;
            clear_q <= 1'b0;
            swap_q <= 1'b0;
            shadow_we_q <= 1'b0;
        end else begin
            start_q <= accepted_write && command_write && command[0];
            abort_q <= accepted_write && command_write && command[1];
            swap_q <= accepted_write && command_write && command[2] && !swap_pending;
            clear_q <= accepted_write && command_write && command[3];
            shadow_we_q <= accepted_write && is_shadow;
        end
    end

    // Track APB swap for the copy reload
    always @(posedge clk) begin
        if (!rst_n) begin
            swap_armed <= 1'b0;
        end else if (swap_q) begin
            swap_armed <= 1'b1;
        end else if (swap_done) begin
            swap_armed <= 1'b0;
        end
    end

    // Update interrupt status
    // A set from the core wins over a clear written in the same cycle.
    wire [1:0] irq_clear = (accepted_write && word == WORD_IRQ_STATUS) ? local_wdata[1:0] : 2'b00;

    always @(posedge clk) begin
        if (!rst_n) begin
            irq_status_q <= 2'b00;
            irq_q <= 1'b0;
            ready <= 1'b0;
        end else begin
            irq_status_q[0] <= event_done || (irq_status_q[0] && !irq_clear[0]);
            irq_status_q[1] <= event_error || (irq_status_q[1] && !irq_clear[1]);
            irq_q <= |(irq_status_q & irq_enable_q);
            ready <= 1'b1;
        end
    end

    // Drive running-sum port
    assign sum_ce = (state == STATE_EXECUTE) && is_sum && !refused_q && (sum_high || !local_write);
    assign sum_we = local_write;
    assign sum_addr = sum_index;
    assign sum_wdata = {{24{local_wdata[7]}}, local_wdata[7:0], sum_staging};

    assign cross_ack = ack;
    assign cross_rdata = rdata_hold;
    assign cross_error = error_hold;
    assign core_ready = ready;
    assign irq = irq_q;
    assign cfg_step_shift = step_shift_q;
    assign cfg_batch = batch_q;
    assign cfg_keep = keep_q;
    assign cfg_accumulate_only = accumulate_only_q;
    assign cfg_gain = gain_q;
    assign cfg_delay = delay_q;
    assign cmd_start = start_q;
    assign cmd_abort = abort_q;
    assign cmd_clear = clear_q;
    assign apb_swap = swap_q;
    assign shadow_we = shadow_we_q;
    assign shadow_index = shadow_index_q;
    assign shadow_data = shadow_data_q;
    assign copy_reload = swap_done && swap_armed;

endmodule
