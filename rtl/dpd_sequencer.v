// Adaptation sequencer

module dpd_sequencer #(
    parameter MEMORY_DEPTH = 3
) (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         cmd_start,
    input         cmd_abort,
    input         cmd_clear,
    input  [2:0]  cfg_step_shift,
    input  [3:0]  cfg_batch,
    input         cfg_keep,
    input         cfg_accumulate_only,
    input  [11:0] cfg_gain,
    input  [8:0]  cfg_delay,
    output [2:0]  work_step_shift,
    output [11:0] work_gain,
    output [8:0]  work_delay,
    output        capture_start,
    input         capture_done,
    output        pass_start,
    output [3:0]  pass_row,
    output        pass_load,
    input         pass_done,
    input         pass_saturated,
    output        clear_start,
    input         clear_done,
    output        corr_abort,
    output        solver_start,
    output        solver_abort,
    input         solver_done,
    input         solver_singular,
    input  [1:0]  solver_phase,
    input         swap_done,
    output        busy,
    output [3:0]  phase,
    output        flag_singular,
    output        flag_aborted,
    output        flag_saturated,
    output        event_done,
    output        event_error,
    output [15:0] adapt_cycles,
    output [1:0]  sum_owner
);

    localparam integer K = 3 * MEMORY_DEPTH;
    localparam integer LAST_ROW = K - 1;

    localparam STATE_IDLE      = 3'd0;
    localparam STATE_DRAIN     = 3'd1;
    localparam STATE_CAPTURE   = 3'd2;
    localparam STATE_PASS      = 3'd3;
    localparam STATE_SOLVE     = 3'd4;
    localparam STATE_SWAP_WAIT = 3'd5;
    localparam STATE_CLEAR     = 3'd6;

    localparam [1:0] OWNER_REGS       = 2'd0;
    localparam [1:0] OWNER_CORRELATOR = 2'd1;
    localparam [1:0] OWNER_SOLVER     = 2'd2;

    localparam [1:0] SOLVER_UPDATE = 2'd3;

    reg  [2:0]  state;
    reg  [2:0]  next_state;
    reg  [1:0]  owner_q;
    reg  [2:0]  step_shift_q;
    reg  [3:0]  batch_q;
    reg         keep_q;
    reg         accumulate_only_q;
    reg  [11:0] gain_q;
    reg  [8:0]  delay_q;
    reg  [3:0]  capture_index;
    reg  [3:0]  row_q;
    reg         load_q;
    reg         capture_active;
    reg         capture_start_q;
    reg         pass_start_q;
    reg         clear_start_q;
    reg         solver_start_q;
    reg         done_q;
    reg         error_q;
    reg         singular_q;
    reg         aborted_q;
    reg         saturated_q;
    reg  [15:0] cycle_count;
    reg  [15:0] adapt_cycles_q;
    reg  [3:0]  phase_code;

    // Qualify abort
    // The solver abort is formed in the cycle of the command, from the solver
    // phase of that same cycle, so the sequencer and the solver agree on
    // whether the update had begun.
    wire in_solve = (state == STATE_SOLVE);
    wire abort_capture = cmd_abort && (state == STATE_DRAIN || state == STATE_CAPTURE);
    wire abort_pass = cmd_abort && (state == STATE_PASS);
    wire abort_solve = cmd_abort && in_solve && (solver_phase != SOLVER_UPDATE);
    wire abort_taken = abort_capture || abort_pass || abort_solve;

    // Classify completions
    wire last_row = (row_q == LAST_ROW[3:0]);
    wire last_capture = (capture_index == batch_q);
    wire singular_stop = in_solve && solver_done && solver_singular;
    wire swap_seen = (in_solve || state == STATE_SWAP_WAIT) && swap_done;

    // Choose next state
    always @(*) begin
        next_state = state;
        case (state)
            STATE_IDLE: begin
                if (cmd_start && capture_active && !capture_done) begin
                    next_state = STATE_DRAIN;
                end else if (cmd_start) begin
                    next_state = STATE_CAPTURE;
                end else if (cmd_clear) begin
                    next_state = STATE_CLEAR;
                end
            end
            STATE_DRAIN: begin
                if (capture_done) begin
                    next_state = STATE_CAPTURE;
                end
            end
            STATE_CAPTURE: begin
                if (capture_done) begin
                    next_state = STATE_PASS;
                end
            end
            STATE_PASS: begin
                if (pass_done && last_row && !last_capture) begin
                    next_state = STATE_CAPTURE;
                end else if (pass_done && last_row && accumulate_only_q) begin
                    next_state = STATE_IDLE;
                end else if (pass_done && last_row) begin
                    next_state = STATE_SOLVE;
                end
            end
            STATE_SOLVE: begin
                if (singular_stop || swap_seen) begin
                    next_state = STATE_IDLE;
                end else if (solver_done) begin
                    next_state = STATE_SWAP_WAIT;
                end
            end
            STATE_SWAP_WAIT: begin
                if (swap_seen) begin
                    next_state = STATE_IDLE;
                end
            end
            STATE_CLEAR: begin
                if (clear_done) begin
                    next_state = STATE_IDLE;
                end
            end
            default: begin
                next_state = STATE_IDLE;
            end
        endcase
        if (abort_taken) begin
            next_state = STATE_IDLE;
        end
    end

    // Advance state and memory owner
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            owner_q <= OWNER_REGS;
        end else begin
            state <= next_state;
            case (next_state)
                STATE_PASS:  owner_q <= OWNER_CORRELATOR;
                STATE_CLEAR: owner_q <= OWNER_CORRELATOR;
                STATE_SOLVE: owner_q <= OWNER_SOLVER;
                default:     owner_q <= OWNER_REGS;
            endcase
        end
    end

    // Copy settings at START
    always @(posedge clk) begin
        if (!rst_n) begin
            step_shift_q <= 3'd0;
            batch_q <= 4'd0;
            keep_q <= 1'b0;
            accumulate_only_q <= 1'b0;
            gain_q <= 12'h400;
            delay_q <= 9'd0;
        end else if (state == STATE_IDLE && cmd_start) begin
            step_shift_q <= cfg_step_shift;
            batch_q <= cfg_batch;
            keep_q <= cfg_keep;
            accumulate_only_q <= cfg_accumulate_only;
            gain_q <= cfg_gain;
            delay_q <= cfg_delay;
        end
    end

    // Track the capture unit
    // An aborted capture runs on to its done, so a new START waits in
    // STATE_DRAIN for it before starting the next capture. A START in the
    // cycle of that done goes straight to STATE_CAPTURE, since the done
    // pulse is over by the next cycle. Either way the new capture_start
    // falls in the capture unit's tail cycle, where it is taken.
    always @(posedge clk) begin
        if (!rst_n) begin
            capture_active <= 1'b0;
        end else if (capture_start_q) begin
            capture_active <= 1'b1;
        end else if (capture_done) begin
            capture_active <= 1'b0;
        end
    end

    // Count captures and rows
    always @(posedge clk) begin
        if (!rst_n) begin
            capture_index <= 4'd0;
            row_q <= 4'd0;
            load_q <= 1'b0;
        end else if (state == STATE_IDLE && cmd_start) begin
            capture_index <= 4'd0;
        end else if (state == STATE_CAPTURE && capture_done) begin
            row_q <= 4'd0;
            load_q <= keep_q || (capture_index != 4'd0);
        end else if (state == STATE_PASS && pass_done && !last_row) begin
            row_q <= row_q + 4'd1;
        end else if (state == STATE_PASS && pass_done && !last_capture) begin
            capture_index <= capture_index + 4'd1;
        end
    end

    // Issue unit starts
    always @(posedge clk) begin
        if (!rst_n) begin
            capture_start_q <= 1'b0;
            pass_start_q <= 1'b0;
            clear_start_q <= 1'b0;
            solver_start_q <= 1'b0;
        end else begin
            capture_start_q <= !abort_taken && (next_state == STATE_CAPTURE) && (state != STATE_CAPTURE);
            pass_start_q <= !abort_taken && ((state == STATE_CAPTURE && capture_done) || (state == STATE_PASS && pass_done && !last_row));
            clear_start_q <= (state == STATE_IDLE) && (next_state == STATE_CLEAR);
            solver_start_q <= !abort_taken && (state == STATE_PASS) && (next_state == STATE_SOLVE);
        end
    end

    // Raise flags and events
    always @(posedge clk) begin
        if (!rst_n) begin
            singular_q <= 1'b0;
            aborted_q <= 1'b0;
            saturated_q <= 1'b0;
            done_q <= 1'b0;
            error_q <= 1'b0;
        end else begin
            done_q <= !abort_taken && (next_state == STATE_IDLE) && (state == STATE_PASS || swap_seen);
            error_q <= abort_taken || singular_stop;
            if (state == STATE_IDLE && cmd_start) begin
                singular_q <= 1'b0;
                aborted_q <= 1'b0;
                saturated_q <= 1'b0;
            end else begin
                if (abort_taken) begin
                    aborted_q <= 1'b1;
                end
                if (singular_stop && !abort_taken) begin
                    singular_q <= 1'b1;
                end
                if (state == STATE_PASS && pass_done && pass_saturated) begin
                    saturated_q <= 1'b1;
                end
            end
        end
    end

    // Count capture end to swap
    always @(posedge clk) begin
        if (!rst_n) begin
            cycle_count <= 16'd0;
            adapt_cycles_q <= 16'd0;
        end else begin
            if (state == STATE_CAPTURE && capture_done) begin
                cycle_count <= 16'd1;
            end else if (busy && cycle_count != 16'hffff) begin
                cycle_count <= cycle_count + 16'd1;
            end
            if (swap_seen && !abort_taken) begin
                adapt_cycles_q <= cycle_count;
            end
        end
    end

    // Encode phase
    always @(*) begin
        case (state)
            STATE_DRAIN:     phase_code = 4'd1;
            STATE_CAPTURE:   phase_code = 4'd1;
            STATE_PASS:      phase_code = 4'd2;
            STATE_SOLVE:     phase_code = 4'd3 + {2'd0, solver_phase};
            STATE_SWAP_WAIT: phase_code = 4'd7;
            STATE_CLEAR:     phase_code = 4'd8;
            default:         phase_code = 4'd0;
        endcase
    end

    assign work_step_shift = step_shift_q;
    assign work_gain = gain_q;
    assign work_delay = delay_q;
    assign capture_start = capture_start_q;
    assign pass_start = pass_start_q;
    assign pass_row = row_q;
    assign pass_load = load_q;
    assign clear_start = clear_start_q;
    assign corr_abort = abort_pass;
    assign solver_start = solver_start_q;
    assign solver_abort = abort_solve;
    assign busy = (state != STATE_IDLE);
    assign phase = phase_code;
    assign flag_singular = singular_q;
    assign flag_aborted = aborted_q;
    assign flag_saturated = saturated_q;
    assign event_done = done_q;
    assign event_error = error_q;
    assign adapt_cycles = adapt_cycles_q;
    assign sum_owner = owner_q;

endmodule
