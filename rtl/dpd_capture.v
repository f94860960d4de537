// Capture unit

module dpd_capture (
    input         clk,
    input         rst_n,
    input         scan_en,
    input  [19:0] sample_q,
    input  [23:0] obs_in,
    input  [9:0]  frame_count,
    input         start,
    input  [8:0]  delay,
    output        busy,
    output        done,
    output [1:0]  input_ce,
    output [7:0]  input_addr,
    output [63:0] input_wdata,
    output [1:0]  obs_ce,
    output [7:0]  obs_addr,
    output [63:0] obs_wdata
);

    wire        gclk;
    wire [2:0]  fine = delay[2:0];
    wire [5:0]  coarse = delay[8:3];

    reg         busy_q;
    reg         armed_q;
    reg         running_q;
    reg  [10:0] cycle_q;
    reg         done_q;
    reg         tail_q;

    reg  [23:0] obs_q;

    reg  [39:0] input_word_q;
    reg         input_full_q;
    reg  [8:0]  input_slot_q;
    reg  [47:0] obs_word_q;
    reg         obs_half_q;
    reg         obs_full_q;
    reg  [8:0]  obs_slot_q;
    reg  [10:0] obs_word_index_q;

    reg  [1:0]  input_ce_q;
    reg  [7:0]  input_addr_q;
    reg  [39:0] input_wdata_q;
    reg  [1:0]  obs_ce_q;
    reg  [7:0]  obs_addr_q;
    reg  [47:0] obs_wdata_q;

    // Gate the unit clock
    dpd_clock_gate u_clock_gate (
        .clk     (clk),
        .enable  (start | busy_q | ~rst_n),
        .scan_en (scan_en),
        .gclk    (gclk)
    );

    // Find the frame boundary
    // The boundary is detected one cycle early, in frame cycle 1023, so that
    // capture cycle 0 already sees cycle_q at zero. A start in frame cycle
    // 1023 therefore captures from the very next cycle. A start is taken in
    // the tail cycle after done too, since the sequencer raises its next
    // start there when a START has waited for this capture.
    wire accept = start & (~busy_q | tail_q);
    wire boundary_next = (armed_q | accept) & (frame_count == 10'd1023);

    always @(posedge gclk) begin
        if (!rst_n) begin
            busy_q <= 1'b0;
            armed_q <= 1'b0;
            running_q <= 1'b0;
            cycle_q <= 11'd0;
        end else begin
            if (accept) begin
                busy_q <= 1'b1;
            end else if (tail_q) begin
                busy_q <= 1'b0;
            end

            if (boundary_next) begin
                armed_q <= 1'b0;
            end else if (accept) begin
                armed_q <= 1'b1;
            end

            if (boundary_next) begin
                running_q <= 1'b1;
            end else if (tail_q) begin
                running_q <= 1'b0;
            end

            if (boundary_next) begin
                cycle_q <= 11'd0;
            end else if (running_q) begin
                cycle_q <= cycle_q + 11'd1;
            end
        end
    end

    // Register observations
    always @(posedge gclk) begin
        obs_q <= obs_in;
    end

    // Pack input pairs
    wire input_take = running_q & ~cycle_q[10];

    always @(posedge gclk) begin
        if (input_take && !cycle_q[0]) begin
            input_word_q[19:0] <= sample_q;
        end
        if (input_take && cycle_q[0]) begin
            input_word_q[39:20] <= sample_q;
        end
        input_slot_q <= cycle_q[9:1];
    end

    always @(posedge gclk) begin
        if (!rst_n) begin
            input_full_q <= 1'b0;
        end else begin
            input_full_q <= input_take & cycle_q[0];
        end
    end

    // Pack observation pairs
    // FINE holds back the first pair, and the word index starts at
    // -4 x COARSE, so the words packed before index 0 are dropped.
    wire fine_reached = (cycle_q[10:3] != 8'd0) | (cycle_q[2:0] >= fine);
    wire obs_end = (obs_word_index_q == 11'd512);
    wire obs_take = running_q & fine_reached & ~obs_end;
    wire obs_second = obs_take & obs_half_q;

    always @(posedge gclk) begin
        if (obs_take && !obs_half_q) begin
            obs_word_q[23:0] <= obs_q;
        end
        if (obs_second) begin
            obs_word_q[47:24] <= obs_q;
        end
        obs_slot_q <= obs_word_index_q[8:0];
    end

    always @(posedge gclk) begin
        if (!rst_n) begin
            obs_half_q <= 1'b0;
            obs_full_q <= 1'b0;
            obs_word_index_q <= 11'd0;
            done_q <= 1'b0;
            tail_q <= 1'b0;
        end else begin
            if (boundary_next) begin
                obs_half_q <= 1'b0;
            end else if (obs_take) begin
                obs_half_q <= ~obs_half_q;
            end

            obs_full_q <= obs_second & ~obs_word_index_q[10];

            if (boundary_next) begin
                obs_word_index_q <= 11'd0 - {3'd0, coarse, 2'd0};
            end else if (obs_second) begin
                obs_word_index_q <= obs_word_index_q + 11'd1;
            end

            done_q <= obs_second & (obs_word_index_q == 11'd511);
            tail_q <= done_q;
        end
    end

    // Drive the write ports
    always @(posedge gclk) begin
        input_addr_q <= input_slot_q[7:0];
        input_wdata_q <= input_word_q;
        obs_addr_q <= obs_slot_q[7:0];
        obs_wdata_q <= obs_word_q;
    end

    always @(posedge gclk) begin
        if (!rst_n) begin
            input_ce_q <= 2'b00;
            obs_ce_q <= 2'b00;
        end else begin
            input_ce_q <= {input_full_q & input_slot_q[8], input_full_q & ~input_slot_q[8]};
            obs_ce_q <= {obs_full_q & obs_slot_q[8], obs_full_q & ~obs_slot_q[8]};
        end
    end

    assign busy = busy_q;
    assign done = done_q;
    assign input_ce = input_ce_q;
    assign input_addr = input_addr_q;
    assign input_wdata = {24'd0, input_wdata_q};
    assign obs_ce = obs_ce_q;
    assign obs_addr = obs_addr_q;
    assign obs_wdata = {16'd0, obs_wdata_q};

endmodule
