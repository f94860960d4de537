// SRAM wrapper testbench

`timescale 1ns/1ps

module tb_sram;

    reg         clk = 1'b0;
    reg         ce = 1'b0;
    reg         we = 1'b0;
    reg  [7:0]  addr = 8'd0;
    reg  [63:0] wdata = 64'd0;
    wire [63:0] rdata;
    integer     errors = 0;

    always #0.5 clk = ~clk;

    dpd_sram_256x64 u_dut (
        .clk   (clk),
        .ce    (ce),
        .we    (we),
        .addr  (addr),
        .wdata (wdata),
        .rdata (rdata)
    );

    // Drive one access in the next cycle
    task access(input write, input [7:0] address, input [63:0] data);
        begin
            @(negedge clk);
            ce = 1'b1;
            we = write;
            addr = address;
            wdata = data;
            @(negedge clk);
            ce = 1'b0;
            we = 1'b0;
        end
    endtask

    task expect_data(input [63:0] expected, input [8*40-1:0] label);
        begin
            if (rdata === expected) begin
                $display("PASS %0s", label);
            end else begin
                $display("FAIL %0s: read %h, expected %h", label, rdata, expected);
                errors = errors + 1;
            end
        end
    endtask

    initial begin
        // Fill two words, the second written twice
        access(1'b1, 8'd3, 64'hffff_0000_ffff_0000);
        access(1'b1, 8'd4, 64'h1111_1111_1111_1111);
        access(1'b1, 8'd4, 64'h0000_0000_2222_2222);

        // Read with latency two and hold
        @(negedge clk);
        ce = 1'b1;
        addr = 8'd3;
        @(negedge clk);
        ce = 1'b0;
        addr = 8'd4;
        if (rdata === 64'hffff_0000_ffff_0000) begin
            $display("FAIL latency: data one cycle after the read");
            errors = errors + 1;
        end
        @(negedge clk);
        expect_data(64'hffff_0000_ffff_0000, "read latency 2");
        @(negedge clk);
        @(negedge clk);
        expect_data(64'hffff_0000_ffff_0000, "read data held");

        // Check write replaces the word
        access(1'b0, 8'd4, 64'd0);
        @(negedge clk);
        expect_data(64'h0000_0000_2222_2222, "write replaces word");

        // Check read before write
        access(1'b1, 8'd4, 64'h3333_3333_3333_3333);
        @(negedge clk);
        expect_data(64'h0000_0000_2222_2222, "read before write");
        access(1'b0, 8'd4, 64'd0);
        @(negedge clk);
        expect_data(64'h3333_3333_3333_3333, "new word after write");

        if (errors == 0) begin
            $display("PASS tb_sram");
        end else begin
            $display("FAIL tb_sram: %0d errors", errors);
        end
        $finish;
    end

endmodule
