// Wight-DPD top level

module wight_dpd #(
    parameter MEMORY_DEPTH = 3
) (
    input         clk,
    input         rst_n,
    input  [19:0] sample_in,
    output [19:0] dac_out,
    input  [23:0] obs_in,
    input         pclk,
    input         presetn,
    input         apb_psel,
    input         apb_penable,
    input         apb_pwrite,
    input  [11:0] apb_paddr,
    input  [31:0] apb_pwdata,
    output [31:0] apb_prdata,
    output        apb_pready,
    output        apb_pslverr,
    output        apb_irq,
    input         scan_en,
    input  [8:0]  scan_in,
    output [8:0]  scan_out
);

    localparam K = 3 * MEMORY_DEPTH;
    localparam COEF_BITS = 14 * K;

    // Synchronized resets
    wire core_rst_n;
    wire apb_rst_n;

    // Forward path
    wire [19:0]          sample_q;
    wire [9:0]           frame_count;
    wire                 forward_shadow_we;
    wire [3:0]           forward_shadow_index;
    wire [13:0]          forward_shadow_data;
    wire                 swap_request;
    wire                 swap_pending;
    wire                 swap_done;
    wire [COEF_BITS-1:0] shadow_coef;
    wire [COEF_BITS-1:0] active_coef;

    // Capture
    wire        capture_busy;
    wire        capture_done;
    wire [1:0]  capture_input_ce;
    wire [7:0]  capture_input_addr;
    wire [63:0] capture_input_wdata;
    wire [1:0]  capture_obs_ce;
    wire [7:0]  capture_obs_addr;
    wire [63:0] capture_obs_wdata;

    // Correlator
    wire        pass_done;
    wire        clear_done;
    wire        pass_saturated;
    wire [1:0]  corr_input_ce;
    wire [7:0]  corr_input_addr;
    wire [1:0]  corr_obs_ce;
    wire [7:0]  corr_obs_addr;
    wire        corr_sum_ce;
    wire        corr_sum_we;
    wire [6:0]  corr_sum_addr;
    wire [63:0] corr_sum_wdata;

    // Solver
    wire        solver_busy;
    wire        solver_done;
    wire        solver_singular;
    wire [1:0]  solver_phase;
    wire        solver_shadow_we;
    wire [3:0]  solver_shadow_index;
    wire [13:0] solver_shadow_data;
    wire        solver_swap_request;
    wire        solver_sum_ce;
    wire [6:0]  solver_sum_addr;
    wire        work_ce;
    wire        work_we;
    wire [7:0]  work_addr;
    wire [31:0] work_wdata;
    wire [31:0] work_rdata;

    // Sequencer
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

    // Register file
    wire        cross_request;
    wire [11:0] cross_addr;
    wire        cross_write;
    wire [31:0] cross_wdata;
    wire        cross_ack;
    wire [31:0] cross_rdata;
    wire        cross_error;
    wire        core_ready;
    wire        irq;
    wire [2:0]  cfg_step_shift;
    wire [3:0]  cfg_batch;
    wire        cfg_keep;
    wire        cfg_accumulate_only;
    wire [11:0] cfg_gain;
    wire [8:0]  cfg_delay;
    wire        cmd_start;
    wire        cmd_abort;
    wire        cmd_clear;
    wire        apb_swap;
    wire        regs_shadow_we;
    wire [3:0]  regs_shadow_index;
    wire [13:0] regs_shadow_data;
    wire        copy_reload;
    wire        regs_sum_ce;
    wire        regs_sum_we;
    wire [6:0]  regs_sum_addr;
    wire [63:0] regs_sum_wdata;

    // Memories
    wire [63:0] c0_rdata;
    wire [63:0] c1_rdata;
    wire [63:0] c2_rdata;
    wire [63:0] c3_rdata;
    wire [63:0] sum_rdata;
    wire        clear_write;
    reg         sum_ce;
    reg         sum_we;
    reg  [6:0]  sum_addr;
    reg  [63:0] sum_wdata;

    // Synchronize resets
    dpd_reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .rst_n_out (core_rst_n)
    );

    dpd_reset_sync u_apb_reset_sync (
        .clk       (pclk),
        .rst_n_in  (presetn),
        .rst_n_out (apb_rst_n)
    );

    // Select shadow bank writer
    assign forward_shadow_we = busy ? solver_shadow_we : regs_shadow_we;
    assign forward_shadow_index = busy ? solver_shadow_index : regs_shadow_index;
    assign forward_shadow_data = busy ? solver_shadow_data : regs_shadow_data;
    assign swap_request = apb_swap || solver_swap_request;

    dpd_forward #(
        .MEMORY_DEPTH (MEMORY_DEPTH)
    ) u_forward (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .sample_in    (sample_in),
        .dac_out      (dac_out),
        .sample_q     (sample_q),
        .frame_count  (frame_count),
        .shadow_we    (forward_shadow_we),
        .shadow_index (forward_shadow_index),
        .shadow_data  (forward_shadow_data),
        .swap_request (swap_request),
        .swap_pending (swap_pending),
        .swap_done    (swap_done),
        .shadow_coef  (shadow_coef),
        .active_coef  (active_coef)
    );

    dpd_capture u_capture (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .sample_q    (sample_q),
        .obs_in      (obs_in),
        .frame_count (frame_count),
        .start       (capture_start),
        .delay       (work_delay),
        .busy        (capture_busy),
        .done        (capture_done),
        .input_ce    (capture_input_ce),
        .input_addr  (capture_input_addr),
        .input_wdata (capture_input_wdata),
        .obs_ce      (capture_obs_ce),
        .obs_addr    (capture_obs_addr),
        .obs_wdata   (capture_obs_wdata)
    );

    dpd_correlator #(
        .MEMORY_DEPTH (MEMORY_DEPTH)
    ) u_correlator (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .pass_start   (pass_start),
        .pass_row     (pass_row),
        .pass_load    (pass_load),
        .gain         (work_gain),
        .clear_start  (clear_start),
        .abort        (corr_abort),
        .pass_done    (pass_done),
        .clear_done   (clear_done),
        .saturated    (pass_saturated),
        .input_ce     (corr_input_ce),
        .input_addr   (corr_input_addr),
        .input_rdata0 (c0_rdata),
        .input_rdata1 (c1_rdata),
        .obs_ce       (corr_obs_ce),
        .obs_addr     (corr_obs_addr),
        .obs_rdata2   (c2_rdata),
        .obs_rdata3   (c3_rdata),
        .sum_ce       (corr_sum_ce),
        .sum_we       (corr_sum_we),
        .sum_addr     (corr_sum_addr),
        .sum_wdata    (corr_sum_wdata),
        .sum_rdata    (sum_rdata)
    );

    dpd_solver #(
        .MEMORY_DEPTH (MEMORY_DEPTH)
    ) u_solver (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .start         (solver_start),
        .abort         (solver_abort),
        .step_shift    (work_step_shift),
        .active_coef   (active_coef),
        .reload        (copy_reload),
        .busy          (solver_busy),
        .done          (solver_done),
        .singular      (solver_singular),
        .phase         (solver_phase),
        .shadow_we     (solver_shadow_we),
        .shadow_index  (solver_shadow_index),
        .shadow_data   (solver_shadow_data),
        .swap_request  (solver_swap_request),
        .sum_ce        (solver_sum_ce),
        .sum_addr      (solver_sum_addr),
        .sum_rdata     (sum_rdata),
        .work_ce       (work_ce),
        .work_we       (work_we),
        .work_addr     (work_addr),
        .work_wdata    (work_wdata),
        .work_rdata    (work_rdata)
    );

    dpd_sequencer #(
        .MEMORY_DEPTH (MEMORY_DEPTH)
    ) u_sequencer (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .cmd_start           (cmd_start),
        .cmd_abort           (cmd_abort),
        .cmd_clear           (cmd_clear),
        .cfg_step_shift      (cfg_step_shift),
        .cfg_batch           (cfg_batch),
        .cfg_keep            (cfg_keep),
        .cfg_accumulate_only (cfg_accumulate_only),
        .cfg_gain            (cfg_gain),
        .cfg_delay           (cfg_delay),
        .work_step_shift     (work_step_shift),
        .work_gain           (work_gain),
        .work_delay          (work_delay),
        .capture_start       (capture_start),
        .capture_done        (capture_done),
        .pass_start          (pass_start),
        .pass_row            (pass_row),
        .pass_load           (pass_load),
        .pass_done           (pass_done),
        .pass_saturated      (pass_saturated),
        .clear_start         (clear_start),
        .clear_done          (clear_done),
        .corr_abort          (corr_abort),
        .solver_start        (solver_start),
        .solver_abort        (solver_abort),
        .solver_done         (solver_done),
        .solver_singular     (solver_singular),
        .solver_phase        (solver_phase),
        .swap_done           (swap_done),
        .busy                (busy),
        .phase               (phase),
        .flag_singular       (flag_singular),
        .flag_aborted        (flag_aborted),
        .flag_saturated      (flag_saturated),
        .event_done          (event_done),
        .event_error         (event_error),
        .adapt_cycles        (adapt_cycles),
        .sum_owner           (sum_owner)
    );

    dpd_regs #(
        .MEMORY_DEPTH (MEMORY_DEPTH)
    ) u_regs (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .cross_request       (cross_request),
        .cross_addr          (cross_addr),
        .cross_write         (cross_write),
        .cross_wdata         (cross_wdata),
        .cross_ack           (cross_ack),
        .cross_rdata         (cross_rdata),
        .cross_error         (cross_error),
        .core_ready          (core_ready),
        .irq                 (irq),
        .cfg_step_shift      (cfg_step_shift),
        .cfg_batch           (cfg_batch),
        .cfg_keep            (cfg_keep),
        .cfg_accumulate_only (cfg_accumulate_only),
        .cfg_gain            (cfg_gain),
        .cfg_delay           (cfg_delay),
        .cmd_start           (cmd_start),
        .cmd_abort           (cmd_abort),
        .cmd_clear           (cmd_clear),
        .apb_swap            (apb_swap),
        .busy                (busy),
        .phase               (phase),
        .flag_singular       (flag_singular),
        .flag_aborted        (flag_aborted),
        .flag_saturated      (flag_saturated),
        .swap_pending        (swap_pending),
        .adapt_cycles        (adapt_cycles),
        .event_done          (event_done),
        .event_error         (event_error),
        .shadow_we           (regs_shadow_we),
        .shadow_index        (regs_shadow_index),
        .shadow_data         (regs_shadow_data),
        .shadow_coef         (shadow_coef),
        .active_coef         (active_coef),
        .swap_done           (swap_done),
        .copy_reload         (copy_reload),
        .sum_ce              (regs_sum_ce),
        .sum_we              (regs_sum_we),
        .sum_addr            (regs_sum_addr),
        .sum_wdata           (regs_sum_wdata),
        .sum_rdata           (sum_rdata),
        .clear_write         (clear_write)
    );

    dpd_apb_bridge u_bridge (
        .pclk          (pclk),
        .presetn       (apb_rst_n),
        .apb_psel      (apb_psel),
        .apb_penable   (apb_penable),
        .apb_pwrite    (apb_pwrite),
        .apb_paddr     (apb_paddr),
        .apb_pwdata    (apb_pwdata),
        .apb_prdata    (apb_prdata),
        .apb_pready    (apb_pready),
        .apb_pslverr   (apb_pslverr),
        .cross_request (cross_request),
        .cross_addr    (cross_addr),
        .cross_write   (cross_write),
        .cross_wdata   (cross_wdata),
        .cross_ack     (cross_ack),
        .cross_rdata   (cross_rdata),
        .cross_error   (cross_error),
        .core_ready    (core_ready),
        .irq           (irq),
        .apb_irq       (apb_irq)
    );

    // Share capture memories
    // The capture unit writes while it is busy, and the correlator reads
    // otherwise. Capture write enable is its chip enable.
    dpd_sram_256x64 u_sram_c0 (
        .clk   (clk),
        .ce    (capture_busy ? capture_input_ce[0] : corr_input_ce[0]),
        .we    (capture_busy && capture_input_ce[0]),
        .addr  (capture_busy ? capture_input_addr : corr_input_addr),
        .wdata (capture_input_wdata),
        .rdata (c0_rdata)
    );

    dpd_sram_256x64 u_sram_c1 (
        .clk   (clk),
        .ce    (capture_busy ? capture_input_ce[1] : corr_input_ce[1]),
        .we    (capture_busy && capture_input_ce[1]),
        .addr  (capture_busy ? capture_input_addr : corr_input_addr),
        .wdata (capture_input_wdata),
        .rdata (c1_rdata)
    );

    dpd_sram_256x64 u_sram_c2 (
        .clk   (clk),
        .ce    (capture_busy ? capture_obs_ce[0] : corr_obs_ce[0]),
        .we    (capture_busy && capture_obs_ce[0]),
        .addr  (capture_busy ? capture_obs_addr : corr_obs_addr),
        .wdata (capture_obs_wdata),
        .rdata (c2_rdata)
    );

    dpd_sram_256x64 u_sram_c3 (
        .clk   (clk),
        .ce    (capture_busy ? capture_obs_ce[1] : corr_obs_ce[1]),
        .we    (capture_busy && capture_obs_ce[1]),
        .addr  (capture_busy ? capture_obs_addr : corr_obs_addr),
        .wdata (capture_obs_wdata),
        .rdata (c3_rdata)
    );

    // Mark the correlator's running-sum writes, the commit point of CLEAR_SUMS
    assign clear_write = (sum_owner == 2'd1) && corr_sum_ce && corr_sum_we;

    // Share running-sum memory
    always @(*) begin
        case (sum_owner)
            2'd1: begin
                sum_ce = corr_sum_ce;
                sum_we = corr_sum_we;
                sum_addr = corr_sum_addr;
                sum_wdata = corr_sum_wdata;
            end
            2'd2: begin
                sum_ce = solver_sum_ce;
                sum_we = 1'b0;
                sum_addr = solver_sum_addr;
                sum_wdata = 64'd0;
            end
            default: begin
                sum_ce = regs_sum_ce;
                sum_we = regs_sum_we;
                sum_addr = regs_sum_addr;
                sum_wdata = regs_sum_wdata;
            end
        endcase
    end

    dpd_sram_128x64 u_sram_s (
        .clk   (clk),
        .ce    (sum_ce),
        .we    (sum_we),
        .addr  (sum_addr),
        .wdata (sum_wdata),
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

    // Leave scan ports to the flow
    assign scan_out = 9'd0;

endmodule
