// SRAM wrapper, 256x32

module dpd_sram_256x32 (
    input         clk,
    input         ce,
    input         we,
    input  [7:0]  addr,
    input  [31:0] wdata,
    output [31:0] rdata
);

    wire [31:0] macro_rdata;
    reg         read_valid;
    reg  [31:0] rdata_q;

    // Instantiate macro
    fakeram7_256x32 u_macro (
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
