// Scan shift testbench

`timescale 1ns/10ps

module scan_shift_tb;

    localparam integer MAX_SHIFTS = 4096;
    localparam integer MARGIN = 64;
    localparam integer SNAPSHOTS = 16;
    localparam real CORE_PERIOD = 0.8889;
    localparam integer SCAN_EN_CYCLES = 11;

    reg        clk = 1'b0;
    reg        pclk = 1'b0;
    reg        scan_en = 1'b0;
    reg  [8:0] scan_in = 9'd0;
    wire [8:0] scan_out;
    wire [19:0] dac_out;
    wire [31:0] apb_prdata;
    wire        apb_pready;
    wire        apb_pslverr;
    wire        apb_irq;

    integer chain_length [0:8];
    integer shifts [0:8];
    integer output_errors [0:8];
    integer flop_errors [0:8];
    reg [31:0] pattern [0:8];
    reg history [0:8][0:MAX_SHIFTS-1];
    reg observed [0:8][0:MAX_SHIFTS-1];
    integer chain;
    integer longest;
    integer failures;
    integer snapshot;
    real scan_en_lead;
    real scan_en_changed = -1.0e9;
    integer scan_en_errors = 0;

    // Shift mode, functional inputs held at zero
    wight_dpd dut (
        .clk         (clk),
        .pclk        (pclk),
        .rst_n       (1'b1),
        .presetn     (1'b1),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out),
        .sample_in   (20'd0),
        .obs_in      (24'd0),
        .dac_out     (dac_out),
        .apb_psel    (1'b0),
        .apb_penable (1'b0),
        .apb_pwrite  (1'b0),
        .apb_paddr   (12'd0),
        .apb_pwdata  (32'd0),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .apb_irq     (apb_irq)
    );

    // Check the scan enable protocol
    // The implementation constraints give paths from scan_en 11 core periods,
    // so no clock edge may come sooner after scan_en changes.
    always @(scan_en) scan_en_changed = $realtime;
    always @(posedge clk or posedge pclk) begin
        if ($realtime - scan_en_changed < SCAN_EN_CYCLES * CORE_PERIOD) begin
            if (scan_en_errors < 5)
                $display("scan_shift_tb: clock edge at %0.3f ns, %0.3f ns after scan_en changed, under %0d core periods",
                         $realtime, $realtime - scan_en_changed, SCAN_EN_CYCLES);
            scan_en_errors = scan_en_errors + 1;
        end
    end

    // Compare one flop with the bit it must hold
    task check_flop(input integer index, input integer position, input value, input [8*200-1:0] name);
        integer age;
        reg expected;
        begin
            age = shifts[index] - 1 - position;
            expected = (age >= 0) ? history[index][age] ^ ((position + 1) & 1) : 1'bx;
            if (age < 0 || value !== expected) begin
                if (flop_errors[index] < 5)
                    $display("scan_shift_tb: chain %0d position %0d (%0s) holds %b, expected %b",
                             index, position, name, value, expected);
                flop_errors[index] = flop_errors[index] + 1;
            end
        end
    endtask

    `include "chains.vh"

    // Advance a chain's pseudo-random pattern by one bit
    function [31:0] next_pattern(input [31:0] value);
        begin
            next_pattern = {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
        end
    endfunction

    // Shift chains first to last for a number of cycles of one clock
    task shift(input integer first, input integer last, input integer cycles, input use_pclk);
        integer cycle;
        integer index;
        integer length;
        reg expected;
        begin
            for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
                for (index = first; index <= last; index = index + 1) begin
                    pattern[index] = next_pattern(pattern[index]);
                    scan_in[index] = pattern[index][0];
                    history[index][shifts[index]] = pattern[index][0];
                end
                #2.5;
                if (use_pclk) pclk = 1'b1; else clk = 1'b1;
                #5.0;
                if (use_pclk) pclk = 1'b0; else clk = 1'b0;
                #1.5;
                for (index = first; index <= last; index = index + 1) begin
                    shifts[index] = shifts[index] + 1;
                    observed[index][shifts[index]] = scan_out[index];
                    length = chain_length[index];
                    if (shifts[index] >= length) begin
                        expected = history[index][shifts[index] - length] ^ (length & 1);
                        if (scan_out[index] !== expected) begin
                            if (output_errors[index] < 5)
                                $display("scan_shift_tb: chain %0d shift %0d: scan_out %b, expected %b",
                                         index, shifts[index], scan_out[index], expected);
                            output_errors[index] = output_errors[index] + 1;
                        end
                    end
                end
                #1.0;
            end
        end
    endtask

    // Find the length and inversion that explain a chain's output
    task measure(input integer index);
        integer delay;
        integer inversion;
        integer sample;
        integer matched;
        integer found;
        begin
            found = 0;
            for (delay = 1; delay < shifts[index] - 32 && !found; delay = delay + 1) begin
                for (inversion = 0; inversion < 2 && !found; inversion = inversion + 1) begin
                    matched = 1;
                    for (sample = delay; sample <= shifts[index] && matched; sample = sample + 1)
                        if (observed[index][sample] !== (history[index][sample - delay] ^ inversion[0]))
                            matched = 0;
                    if (matched) begin
                        found = 1;
                        $display("scan_shift_tb: chain %0d behaves as %0d links, %0s, against %0d in the chain list",
                                 index, delay, inversion ? "inverting" : "not inverting", chain_length[index]);
                    end
                end
            end
            if (!found)
                $display("scan_shift_tb: chain %0d matches no length: broken or stuck", index);
        end
    endtask

    initial begin
        failures = 0;
        longest = 0;
        #0.1;
        for (chain = 0; chain < 9; chain = chain + 1) begin
            shifts[chain] = 0;
            output_errors[chain] = 0;
            flop_errors[chain] = 0;
            pattern[chain] = 32'h1357_9bdf + 32'h0101_0101 * chain;
            if (chain < 8 && chain_length[chain] > longest) longest = chain_length[chain];
        end
        if (longest + MARGIN >= MAX_SHIFTS || chain_length[8] + MARGIN >= MAX_SHIFTS) begin
            $display("scan_shift_tb: FAIL chains longer than %0d", MAX_SHIFTS - MARGIN);
            $finish;
        end

        // Enter shift mode with both clocks stopped
        if (!$value$plusargs("scan_en_lead_ns=%f", scan_en_lead)) scan_en_lead = 10.0;
        scan_en = 1'b1;
        #(scan_en_lead);

        // Shift chains 0 to 7 on clk, pclk stopped
        $display("scan_shift_tb: shifting chains 0 to 7 on clk for %0d cycles", longest + MARGIN);
        shift(0, 7, longest + MARGIN - SNAPSHOTS, 1'b0);

        // Check every flop after each of the last shifts
        // A single look misses two swapped neighbours whenever their bits
        // differ, because each link inverts.
        for (snapshot = 0; snapshot < SNAPSHOTS; snapshot = snapshot + 1) begin
            shift(0, 7, 1, 1'b0);
            check_flops(0, 7);
        end

        // Shift chain 8 on pclk, clk stopped
        $display("scan_shift_tb: shifting chain 8 on pclk for %0d cycles", chain_length[8] + MARGIN);
        shift(8, 8, chain_length[8] + MARGIN - SNAPSHOTS, 1'b1);
        for (snapshot = 0; snapshot < SNAPSHOTS; snapshot = snapshot + 1) begin
            shift(8, 8, 1, 1'b1);
            check_flops(8, 8);
        end

        // Check the clk chains again, so a clk flop moved by pclk shows
        check_flops(0, 7);

        // Leave shift mode and take one capture edge
        #(scan_en_lead);
        scan_en = 1'b0;
        #(scan_en_lead);
        clk = 1'b1;
        #5.0;
        clk = 1'b0;
        #1.0;
        if (scan_en_errors != 0) begin
            $display("scan_shift_tb: scan_en FAIL, %0d clock edges under %0d core periods after it changed",
                     scan_en_errors, SCAN_EN_CYCLES);
            failures = failures + 1;
        end else begin
            $display("scan_shift_tb: scan_en ok, every clock edge %0d core periods or more after it changed",
                     SCAN_EN_CYCLES);
        end

        // Report each chain
        for (chain = 0; chain < 9; chain = chain + 1) begin
            if (output_errors[chain] != 0 || flop_errors[chain] != 0) begin
                $display("scan_shift_tb: chain %0d FAIL, %0d links: %0d output mismatches, %0d flops out of place",
                         chain, chain_length[chain], output_errors[chain], flop_errors[chain]);
                if (output_errors[chain] != 0) measure(chain);
                failures = failures + 1;
            end else begin
                $display("scan_shift_tb: chain %0d ok, %0d links on %0s, %0s, %0d shifts",
                         chain, chain_length[chain], chain < 8 ? "clk" : "pclk",
                         chain_length[chain] % 2 ? "inverting" : "not inverting", shifts[chain]);
            end
        end
        if (failures == 0) $display("scan_shift_tb: PASS");
        else $display("scan_shift_tb: FAIL, %0d failures", failures);
        $finish;
    end

endmodule
