// Solver coefficient update

module dpd_solver_update #(
    parameter MEMORY_DEPTH = 3
) (
    input                         clk,
    input                         rst_n,
    input                         scan_en,
    input                         reload,
    input  [14*3*MEMORY_DEPTH-1:0] active_coef,
    input                         restart,
    input                         step,
    input  [19:0]                 step_value,
    input  [2:0]                  step_shift,
    output                        shadow_we,
    output [3:0]                  shadow_index,
    output [13:0]                 shadow_data
);

    localparam K = 3 * MEMORY_DEPTH;
    localparam WIDTH = 21 * K;
    localparam [20:0] UNITY = 21'h040000;

    reg  [WIDTH-1:0] copy;
    reg              written;
    reg              shadow_we_q;
    reg  [3:0]       shadow_index_q;
    reg  [13:0]      shadow_data_q;

    // Add the scaled step to the oldest copy
    wire signed [21:0] scaled = $signed({step_value, 2'b00}) >>> step_shift;
    wire signed [22:0] total = $signed(copy[20:0]) + scaled;
    wire total_high = (total[22:20] != 3'b000) && !total[22];
    wire total_low = (total[22:20] != 3'b111) && total[22];
    wire [20:0] updated = total_high ? 21'h0fffff : (total_low ? 21'h100000 : total[20:0]);

    // Load the reset and reload values
    wire [WIDTH-1:0] loaded;
    genvar           q;

    generate
        for (q = 0; q < K; q = q + 1) begin : g_loaded
            if (q == 0) begin : g_first
                assign loaded[20:0] = rst_n ? {active_coef[13:0], 7'd0} : UNITY;
            end else begin : g_other
                assign loaded[21*q +: 21] = rst_n ? {active_coef[14*q +: 14], 7'd0} : 21'd0;
            end
        end
    endgenerate

    // Gate the copy
    wire copy_clk;

    dpd_clock_gate u_gate (
        .clk     (clk),
        .enable  (step || reload || !rst_n),
        .scan_en (scan_en),
        .gclk    (copy_clk)
    );

    // Rotate the copy, newest at the top
    always @(posedge copy_clk) begin
        if (!rst_n || reload) begin
            copy <= loaded;
        end else begin
            copy <= {updated, copy[WIDTH-1:21]};
        end
    end

    // Round the newest copy to the shadow format
    wire [20:0] newest = copy[WIDTH-1:WIDTH-21];
    wire signed [21:0] biased = $signed(newest) + 22'sd64;
    wire signed [14:0] rounded = biased[21:7];
    wire rounded_high = (rounded == 15'sd8192);
    wire [13:0] shadow_value = rounded_high ? 14'h1fff : rounded[13:0];

    always @(posedge clk) begin
        if (!rst_n) begin
            written <= 1'b0;
            shadow_we_q <= 1'b0;
            shadow_index_q <= 4'd0;
            shadow_data_q <= 14'd0;
        end else begin
            written <= step && !reload;
            shadow_we_q <= written;
            if (restart) begin
                shadow_index_q <= 4'd0;
            end else if (shadow_we_q) begin
                shadow_index_q <= shadow_index_q + 4'd1;
            end
            if (written) begin
                shadow_data_q <= shadow_value;
            end
        end
    end

    assign shadow_we = shadow_we_q;
    assign shadow_index = shadow_index_q;
    assign shadow_data = shadow_data_q;

endmodule
