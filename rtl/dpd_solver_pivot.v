// Solver pivot row registers

module dpd_solver_pivot #(
    parameter MEMORY_DEPTH = 3
) (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         write,
    input  [3:0]  position,
    input  [19:0] data,
    input  [1:0]  select0,
    input  [1:0]  select1,
    input  [1:0]  select2,
    output [19:0] read0,
    output [19:0] read1,
    output [19:0] read2
);

    localparam K = 3 * MEMORY_DEPTH;
    localparam N = K + 1;

    wire [20*N-1:0] row;

    // Hold one entry per position, each behind its own gate
    genvar q;

    generate
        for (q = 0; q < N; q = q + 1) begin : g_entry
            wire entry_clk;
            reg  [19:0] entry;

            dpd_clock_gate u_gate (
                .clk     (clk),
                .enable  ((write && (position == q)) || !rst_n),
                .scan_en (scan_en),
                .gclk    (entry_clk)
            );

            // Store the complement, since the kit flops only have an inverted
            // output and the read multiplexers cannot absorb the inverter
            always @(posedge entry_clk) begin
                entry <= ~data;
            end

            assign row[20*q +: 20] = ~entry;
        end
    endgenerate

    // Give cell k the positions k, k + 3, k + 6 and k + 9
    wire [239:0] padded = {{(240 - 20 * N){1'b0}}, row};
    reg  [19:0]  picked0;
    reg  [19:0]  picked1;
    reg  [19:0]  picked2;

    always @(*) begin
        case (select0)
            2'd0: picked0 = padded[19:0];
            2'd1: picked0 = padded[79:60];
            2'd2: picked0 = padded[139:120];
            default: picked0 = padded[199:180];
        endcase
        case (select1)
            2'd0: picked1 = padded[39:20];
            2'd1: picked1 = padded[99:80];
            2'd2: picked1 = padded[159:140];
            default: picked1 = padded[219:200];
        endcase
        case (select2)
            2'd0: picked2 = padded[59:40];
            2'd1: picked2 = padded[119:100];
            2'd2: picked2 = padded[179:160];
            default: picked2 = padded[239:220];
        endcase
    end

    assign read0 = picked0;
    assign read1 = picked1;
    assign read2 = picked2;

endmodule
