// Reset synchronizer

module dpd_reset_sync (
    input  clk,
    input  rst_n_in,
    output rst_n_out
);

    reg stage1;
    reg stage2;

    // Both edges of the pin reset are resampled, so assertion also takes two
    // clock edges. The pin drives only the first flop to keep the crossing
    // to one endpoint.
    always @(posedge clk) begin
        stage1 <= rst_n_in;
        stage2 <= stage1;
    end

    assign rst_n_out = stage2;

endmodule
