// SRAM wrapper, 128x64

module dpd_sram_128x64 (
    input         clk,
    input         ce,
    input         we,
    input  [6:0]  addr,
    input  [63:0] wdata,
    output [63:0] rdata
);

    wire [63:0] macro_rdata;
    reg         read_valid;
    reg  [63:0] rdata_q;

    // Instantiate macro
    fakeram7_128x64 u_macro (
        .rd_out  (macro_rdata),
        .addr_in (addr),
        .we_in   (we),
        .wd_in   (wdata),
        .clk     (clk),
        .ce_in   (ce)
    );

    // Track macro read
    always @(posedge clk) begin
        read_valid <= ce;
    end

    // Register macro output
    always @(posedge clk) begin
        if (read_valid) begin
            rdata_q <= macro_rdata;
        end
    end

    assign rdata = rdata_q;

endmodule
