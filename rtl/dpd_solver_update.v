// Solver coefficient update

module dpd_solver_update #(
    parameter MEMORY_DEPTH = 3
) (
    input                          clk,
    input                          rst_n,
    input                          scan_en,
    input                          reload,
    input  [14*3*MEMORY_DEPTH-1:0] active_coef,
    input                          restart,
    input                          finish,
    input                          step,
    input  [19:0]                  step_value,
    input  [2:0]                   step_shift,
    input                          copy,
    input  [20:0]                  copy_value,
    output [20:0]                  updated,
    output                         shadow_we,
    output [3:0]                   shadow_index,
    output [13:0]                  shadow_data
);

    localparam K = 3 * MEMORY_DEPTH;

    reg         from_active;
    reg  [3:0]  index;
    reg  [21:0] scaled;
    reg  [20:0] newest;
    reg         written;
    reg         shadow_we_q;
    reg  [3:0]  shadow_index_q;
    reg  [13:0] shadow_data_q;

    // Add with a Han-Carlson prefix tree, carry out on top
    // It is written as a function rather than a module, so that synthesis maps
    // it together with the registers around it and keeps its depth.
    function [26:0] prefix_add;
        input [25:0] left;
        input [25:0] right;
        input        carry_in;
        reg   [25:0] half;
        reg   [25:0] spans;
        reg   [25:0] carries;
        begin
            half = left ^ right;
            spans = half;
            carries = (left & right) | {25'd0, half[0] & carry_in};
            carries = carries | (spans & (carries << 1) & 26'h2aaaaaa);
            spans = spans & ((spans << 1) | 26'h1555555);
            carries = carries | (spans & (carries << 2) & 26'h2aaaaaa);
            spans = spans & ((spans << 2) | 26'h1555555);
            carries = carries | (spans & (carries << 4) & 26'h2aaaaaa);
            spans = spans & ((spans << 4) | 26'h1555555);
            carries = carries | (spans & (carries << 8) & 26'h2aaaaaa);
            spans = spans & ((spans << 8) | 26'h1555555);
            carries = carries | (spans & (carries << 16) & 26'h2aaaaaa);
            carries = carries | (spans & (carries << 1) & 26'h1555554);
            prefix_add = {carries[25], half ^ {carries[24:0], carry_in}};
        end
    endfunction
    // Take the copy from the active set after reset and after an APB swap
    always @(posedge clk) begin
        if (!rst_n || reload) begin
            from_active <= 1'b1;
        end else if (finish) begin
            from_active <= 1'b0;
        end
    end

    // Pick the active coefficient of this index
    reg  [13:0] active_value;
    integer     q;

    always @(*) begin
        active_value = 14'd0;
        for (q = 0; q < K; q = q + 1) begin
            active_value = active_value | ({14{{28'd0, index} == q}} & active_coef[14*q +: 14]);
        end
    end

    // Add the scaled step to the old copy and saturate
    wire [20:0] old_copy = from_active ? {active_value, 7'd0} : copy_value;
    wire [26:0] total = prefix_add({{5{old_copy[20]}}, old_copy}, {{4{scaled[21]}}, scaled}, 1'b0);
    wire        total_high = (total[22:20] != 3'b000) && !total[22];
    wire        total_low = (total[22:20] != 3'b111) && total[22];
    wire [20:0] limited = total_high ? 21'h0fffff : (total_low ? 21'h100000 : total[20:0]);

    // Round the new copy to the shadow format
    wire [26:0] rounded = prefix_add({{12{newest[20]}}, newest[20:7]}, 26'd0, newest[6]);
    wire [13:0] shadow_value = (rounded[14:0] == 15'h2000) ? 14'h1fff : rounded[13:0];

    // Gate the step and copy registers
    wire step_clk;
    wire copy_clk;

    dpd_clock_gate u_gate_step (
        .clk     (clk),
        .enable  (step || !rst_n),
        .scan_en (scan_en),
        .gclk    (step_clk)
    );

    dpd_clock_gate u_gate_copy (
        .clk     (clk),
        .enable  (copy || !rst_n),
        .scan_en (scan_en),
        .gclk    (copy_clk)
    );

    always @(posedge step_clk) begin
        scaled <= $signed({step_value, 2'b00}) >>> step_shift;
    end

    always @(posedge copy_clk) begin
        newest <= limited;
    end

    // Write the shadow coefficients in order
    always @(posedge clk) begin
        if (!rst_n) begin
            index <= 4'd0;
            written <= 1'b0;
            shadow_we_q <= 1'b0;
            shadow_index_q <= 4'd0;
            shadow_data_q <= 14'd0;
        end else begin
            written <= copy;
            shadow_we_q <= written;
            if (restart) begin
                index <= 4'd0;
                shadow_index_q <= 4'd0;
            end else begin
                if (copy) begin
                    index <= index + 4'd1;
                end
                if (shadow_we_q) begin
                    shadow_index_q <= shadow_index_q + 4'd1;
                end
            end
            if (written) begin
                shadow_data_q <= shadow_value;
            end
        end
    end

    assign updated = newest;
    assign shadow_we = shadow_we_q;
    assign shadow_index = shadow_index_q;
    assign shadow_data = shadow_data_q;

endmodule
