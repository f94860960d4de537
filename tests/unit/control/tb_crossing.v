// APB crossing testbench

`timescale 1ns/1ps

module tb_crossing;

    localparam MEMORY_DEPTH = 3;
    localparam K = 3 * MEMORY_DEPTH;

    // Clocks and pin resets
    reg clk = 1'b0;
    reg pclk = 1'b0;
    reg rst_n_pin = 1'b0;
    reg presetn_pin = 1'b0;

    always #0.4445 clk = ~clk;
    always #2.5 pclk = ~pclk;

    // APB master
    reg         psel = 1'b0;
    reg         penable = 1'b0;
    reg         pwrite = 1'b0;
    reg  [11:0] paddr = 12'd0;
    reg  [31:0] pwdata = 32'd0;
    wire [31:0] prdata;
    wire        pready;
    wire        pslverr;
    wire        apb_irq;

    // Core status
    reg         busy = 1'b0;
    reg         event_done = 1'b0;
    reg         event_error = 1'b0;

    wire core_rst_n;
    wire apb_rst_n;
    wire cross_request;
    wire [11:0] cross_addr;
    wire cross_write;
    wire [31:0] cross_wdata;
    wire cross_ack;
    wire [31:0] cross_rdata;
    wire cross_error;
    wire core_ready;
    wire irq;
    wire [2:0] cfg_step_shift;
    wire [3:0] cfg_batch;
    wire cfg_keep;
    wire cfg_accumulate_only;
    wire [11:0] cfg_gain;
    wire [8:0] cfg_delay;
    wire cmd_start;
    wire cmd_abort;
    wire cmd_clear;
    wire apb_swap;
    wire shadow_we;
    wire [3:0] shadow_index;
    wire [13:0] shadow_data;
    wire copy_reload;
    wire sum_ce;
    wire sum_we;
    wire [6:0] sum_addr;
    wire [63:0] sum_wdata;
    wire [63:0] sum_rdata;

    dpd_reset_sync u_core_reset_sync (.clk(clk), .rst_n_in(rst_n_pin), .rst_n_out(core_rst_n));
    dpd_reset_sync u_apb_reset_sync (.clk(pclk), .rst_n_in(presetn_pin), .rst_n_out(apb_rst_n));

    dpd_apb_bridge u_bridge (
        .pclk(pclk), .presetn(apb_rst_n),
        .apb_psel(psel), .apb_penable(penable), .apb_pwrite(pwrite), .apb_paddr(paddr), .apb_pwdata(pwdata),
        .apb_prdata(prdata), .apb_pready(pready), .apb_pslverr(pslverr),
        .cross_request(cross_request), .cross_addr(cross_addr), .cross_write(cross_write), .cross_wdata(cross_wdata),
        .cross_ack(cross_ack), .cross_rdata(cross_rdata), .cross_error(cross_error),
        .core_ready(core_ready), .irq(irq), .apb_irq(apb_irq)
    );

    // Model forward-path banks and swap
    reg  [13:0] shadow_bank [0:K-1];
    reg  [13:0] active_bank [0:K-1];
    reg  [9:0]  frame_count;
    reg         swap_pending;
    reg         swap_done;
    wire [14*K-1:0] shadow_coef;
    wire [14*K-1:0] active_coef;
    integer b;

    genvar g;
    generate
        for (g = 0; g < K; g = g + 1) begin : pack
            assign shadow_coef[14*g +: 14] = shadow_bank[g];
            assign active_coef[14*g +: 14] = active_bank[g];
        end
    endgenerate

    always @(posedge clk) begin
        if (!core_rst_n) begin
            for (b = 0; b < K; b = b + 1) begin
                shadow_bank[b] <= (b == 0) ? 14'd2048 : 14'd0;
                active_bank[b] <= (b == 0) ? 14'd2048 : 14'd0;
            end
            frame_count <= 10'd0;
            swap_pending <= 1'b0;
            swap_done <= 1'b0;
        end else begin
            frame_count <= frame_count + 10'd1;
            swap_done <= 1'b0;
            if (shadow_we) begin
                shadow_bank[shadow_index] <= shadow_data;
            end
            if (frame_count == 10'd1023 && swap_pending) begin
                for (b = 0; b < K; b = b + 1) begin
                    active_bank[b] <= shadow_bank[b];
                end
                swap_pending <= 1'b0;
                swap_done <= 1'b1;
            end else if (apb_swap) begin
                swap_pending <= 1'b1;
            end
        end
    end

    // Stand in for the correlator's first sum write after CLEAR_SUMS
    reg  [2:0] clear_delay;
    wire       clear_write = clear_delay[2];

    always @(posedge clk) begin
        if (!core_rst_n) begin
            clear_delay <= 3'd0;
        end else begin
            clear_delay <= {clear_delay[1:0], cmd_clear};
        end
    end

    dpd_regs #(.MEMORY_DEPTH(MEMORY_DEPTH)) u_regs (
        .clk(clk), .rst_n(core_rst_n), .scan_en(1'b0),
        .cross_request(cross_request), .cross_addr(cross_addr), .cross_write(cross_write), .cross_wdata(cross_wdata),
        .cross_ack(cross_ack), .cross_rdata(cross_rdata), .cross_error(cross_error),
        .core_ready(core_ready), .irq(irq),
        .cfg_step_shift(cfg_step_shift), .cfg_batch(cfg_batch), .cfg_keep(cfg_keep),
        .cfg_accumulate_only(cfg_accumulate_only), .cfg_gain(cfg_gain), .cfg_delay(cfg_delay),
        .cmd_start(cmd_start), .cmd_abort(cmd_abort), .cmd_clear(cmd_clear), .apb_swap(apb_swap),
        .busy(busy), .phase(busy ? 4'd2 : 4'd0), .flag_singular(1'b0), .flag_aborted(1'b0), .flag_saturated(1'b0),
        .swap_pending(swap_pending), .adapt_cycles(16'd1234), .event_done(event_done), .event_error(event_error),
        .shadow_we(shadow_we), .shadow_index(shadow_index), .shadow_data(shadow_data),
        .shadow_coef(shadow_coef), .active_coef(active_coef),
        .swap_done(swap_done), .copy_reload(copy_reload),
        .sum_ce(sum_ce), .sum_we(sum_we), .sum_addr(sum_addr), .sum_wdata(sum_wdata), .sum_rdata(sum_rdata),
        .clear_write(clear_write)
    );

    dpd_sram_128x64 u_sram_s (
        .clk(clk), .ce(sum_ce), .we(sum_we), .addr(sum_addr), .wdata(sum_wdata), .rdata(sum_rdata)
    );

    // Pulse counters
    integer start_count = 0;
    integer abort_count = 0;
    integer clear_count = 0;
    integer swap_count = 0;
    integer reload_count = 0;
    integer errors = 0;

    always @(posedge clk) begin
        if (cmd_start) start_count = start_count + 1;
        if (cmd_abort) abort_count = abort_count + 1;
        if (cmd_clear) clear_count = clear_count + 1;
        if (apb_swap) swap_count = swap_count + 1;
        if (copy_reload) reload_count = reload_count + 1;
        if (copy_reload && !swap_done) begin
            $display("FAIL copy_reload outside the swap_done cycle at %0t", $time);
            errors = errors + 1;
        end
    end

    // Count acknowledges seen by the bridge in the current access
    reg ack_seen = 1'b0;
    always @(posedge pclk) begin
        if (u_bridge.state == 2'd2 && u_bridge.ack_sync) ack_seen <= 1'b1;
        if (u_bridge.state == 2'd0) ack_seen <= 1'b0;
    end

    // Results of the last access
    reg [31:0] last_rdata;
    reg        last_error;
    integer    last_cycles;

    task check(input condition, input [8*64-1:0] label);
        begin
            if (condition) begin
                $display("PASS %0s", label);
            end else begin
                $display("FAIL %0s", label);
                errors = errors + 1;
            end
        end
    endtask

    // Run one APB access; the next access may follow with no idle cycle
    task apb_access(input write, input [11:0] address, input [31:0] data, input idle_after);
        begin
            #0.2;
            psel = 1'b1;
            penable = 1'b0;
            pwrite = write;
            paddr = address;
            pwdata = data;
            @(posedge pclk);
            #0.2;
            penable = 1'b1;
            last_cycles = 1;
            @(negedge pclk);
            while (!pready && last_cycles < 200) begin
                @(negedge pclk);
                last_cycles = last_cycles + 1;
            end
            last_rdata = prdata;
            last_error = pslverr;
            @(posedge pclk);
            if (last_cycles >= 200) begin
                $display("FAIL access to %h never completed", address);
                errors = errors + 1;
            end
            if (idle_after) begin
                #0.2;
                psel = 1'b0;
                penable = 1'b0;
            end
        end
    endtask

    task apb_write(input [11:0] address, input [31:0] data);
        begin
            apb_access(1'b1, address, data, 1'b1);
            @(posedge pclk);
        end
    endtask

    task apb_read(input [11:0] address);
        begin
            apb_access(1'b0, address, 32'd0, 1'b1);
            @(posedge pclk);
        end
    endtask

    task expect_read(input [11:0] address, input [31:0] expected, input [8*64-1:0] label);
        begin
            apb_read(address);
            if (!last_error && last_rdata === expected) begin
                $display("PASS %0s", label);
            end else begin
                $display("FAIL %0s: read %h error %b, expected %h", label, last_rdata, last_error, expected);
                errors = errors + 1;
            end
        end
    endtask

    task expect_refused_write(input [11:0] address, input [31:0] data, input [8*64-1:0] label);
        begin
            apb_write(address, data);
            check(last_error === 1'b1 && last_rdata === 32'd0, label);
        end
    endtask

    task expect_refused_read(input [11:0] address, input [8*64-1:0] label);
        begin
            apb_read(address);
            check(last_error === 1'b1 && last_rdata === 32'd0, label);
        end
    endtask

    task wait_clk(input integer cycles);
        begin
            repeat (cycles) @(posedge clk);
        end
    endtask

    // Hold the core reset pin low for a number of clk cycles
    task pulse_core_reset(input integer cycles);
        begin
            @(negedge clk);
            rst_n_pin = 1'b0;
            repeat (cycles) @(negedge clk);
            rst_n_pin = 1'b1;
        end
    endtask

    // Retry a read until the core answers, and return the attempts
    integer attempts;
    task read_until_ready(input [11:0] address);
        begin
            attempts = 0;
            last_error = 1'b1;
            while (last_error && attempts < 50) begin
                apb_access(1'b0, address, 32'd0, 1'b0);
                attempts = attempts + 1;
            end
            #0.2;
            psel = 1'b0;
            penable = 1'b0;
            @(posedge pclk);
        end
    endtask

    integer i;
    integer offset;
    integer pulses_before;
    integer refused_count;
    reg [31:0] expected_value;
    reg        all_ok;

    initial begin
        // Start both resets at minimum length from unknown state
        $display("INFO reset both domains");
        rst_n_pin = 1'b0;
        presetn_pin = 1'b0;
        repeat (32) @(negedge clk);
        rst_n_pin = 1'b1;
        repeat (4) @(negedge pclk);
        presetn_pin = 1'b1;
        check(u_bridge.state === 2'd0 && cross_request === 1'b0 && pready === 1'b0 && pslverr === 1'b0 && apb_irq === 1'b0, "bridge outputs known after reset");
        check(cross_ack === 1'b0 && core_ready === 1'b1 && irq === 1'b0 && cmd_start === 1'b0 && shadow_we === 1'b0 && sum_ce === 1'b0, "core outputs known after reset");

        // Read reset values
        $display("INFO register reset values");
        expect_read(12'h000, 32'h5744_0103, "ID");
        expect_read(12'h004, 32'h0000_0000, "CONFIG reset");
        expect_read(12'h008, 32'h0000_0400, "GAIN reset");
        expect_read(12'h00C, 32'h0000_0000, "DELAY reset");
        expect_read(12'h010, 32'h0000_0000, "COMMAND reads 0");
        expect_read(12'h014, 32'h0000_0000, "STATUS reset");
        expect_read(12'h020, 32'h0000_04d2, "ADAPT_CYCLES passes through");
        expect_read(12'h040, 32'h0000_0800, "SHADOW 0 identity");
        expect_read(12'h080, 32'h0000_0800, "ACTIVE 0 identity");
        expect_read(12'h0A0, 32'h0000_0000, "ACTIVE 8 identity");
        expect_read(12'h00B, 32'h0000_0400, "byte offset bits ignored");

        // Write settings and read back
        $display("INFO settings");
        apb_write(12'h004, 32'hffff_ffff);
        expect_read(12'h004, 32'h0000_03f7, "CONFIG reserved bits");
        check(cfg_step_shift == 3'd7 && cfg_batch == 4'd15 && cfg_keep && cfg_accumulate_only, "CONFIG fields out");
        apb_write(12'h008, 32'h0000_0abc);
        apb_write(12'h00C, 32'h0000_01ff);
        expect_read(12'h008, 32'h0000_0abc, "GAIN write");
        expect_read(12'h00C, 32'h0000_01ff, "DELAY write");
        check(cfg_gain == 12'habc && cfg_delay == 9'h1ff, "GAIN and DELAY out");

        // Write all shadow coefficients back to back
        $display("INFO back-to-back shadow writes");
        for (i = 0; i < K; i = i + 1) begin
            apb_access(1'b1, 12'h040 + 4 * i, 32'h0000_2000 + 32'h111 * i, 1'b0);
            if (last_error) begin
                $display("FAIL back-to-back write %0d refused", i);
                errors = errors + 1;
            end
        end
        #0.2;
        psel = 1'b0;
        penable = 1'b0;
        @(posedge pclk);
        all_ok = 1'b1;
        for (i = 0; i < K; i = i + 1) begin
            apb_access(1'b0, 12'h040 + 4 * i, 32'd0, 1'b0);
            expected_value = 32'h0000_2000 + 32'h111 * i;
            expected_value = {{18{expected_value[13]}}, expected_value[13:0]};
            if (last_error || last_rdata !== expected_value) begin
                $display("FAIL back-to-back read %0d: %h error %b", i, last_rdata, last_error);
                all_ok = 1'b0;
            end
        end
        #0.2;
        psel = 1'b0;
        penable = 1'b0;
        @(posedge pclk);
        check(all_ok, "nine back-to-back writes and reads, sign-extended");

        // Refuse unmapped addresses and read-only writes
        $display("INFO refused accesses");
        expect_refused_read(12'h024, "unmapped 0x024");
        expect_refused_read(12'h064, "unmapped SHADOW 9");
        expect_refused_read(12'h0A4, "unmapped ACTIVE 9");
        expect_refused_read(12'h400 + 8 * 90, "unmapped SUM 90");
        expect_refused_read(12'h800, "unmapped 0x800");
        expect_refused_write(12'h000, 32'd0, "write to ID");
        expect_refused_write(12'h014, 32'd0, "write to STATUS");
        expect_refused_write(12'h020, 32'd0, "write to ADAPT_CYCLES");
        expect_refused_write(12'h080, 32'd5, "write to ACTIVE");
        expect_read(12'h080, 32'h0000_0800, "ACTIVE unchanged");

        // Refuse multi-bit commands, accept zero and ABORT while idle
        pulses_before = start_count + abort_count + clear_count + swap_count;
        expect_refused_write(12'h010, 32'h3, "command with two bits");
        apb_write(12'h010, 32'h0);
        check(!last_error, "command 0 accepted");
        apb_write(12'h010, 32'h10);
        check(!last_error, "reserved command bit ignored");
        check(start_count + abort_count + clear_count + swap_count == pulses_before, "no pulse from refused or empty commands");
        apb_write(12'h010, 32'h2);
        check(!last_error && abort_count == 1, "ABORT while idle accepted");

        // Refuse commands and writes while busy
        $display("INFO accesses while busy");
        busy = 1'b1;
        expect_refused_write(12'h010, 32'h1, "START while busy");
        expect_refused_write(12'h010, 32'h4, "SWAP while busy");
        expect_refused_write(12'h010, 32'h8, "CLEAR_SUMS while busy");
        expect_refused_write(12'h044, 32'h0, "SHADOW write while busy");
        expect_refused_read(12'h400, "SUM_LO read while busy");
        expect_refused_write(12'h404, 32'h0, "SUM_HI write while busy");
        expect_refused_write(12'h408, 32'h0, "SUM_LO write while busy");
        apb_write(12'h010, 32'h2);
        check(!last_error && abort_count == 2, "ABORT while busy accepted");
        apb_write(12'h008, 32'h0000_0555);
        check(!last_error && cfg_gain == 12'h555, "GAIN written while busy");
        expect_read(12'h014, 32'h0000_0201, "STATUS while busy");
        check(start_count == 0 && clear_count == 0 && swap_count == 0, "no pulse from refused commands");
        expect_read(12'h044, 32'hffff_e111, "SHADOW 1 unchanged");
        busy = 1'b0;

        // Issue START and CLEAR_SUMS once each
        apb_write(12'h010, 32'h1);
        check(!last_error && start_count == 1, "START while idle");
        apb_write(12'h010, 32'h8);
        check(!last_error && clear_count == 1, "CLEAR_SUMS while idle");

        // Swap, refuse shadow writes while pending, reload the copy
        $display("INFO swap");
        apb_write(12'h010, 32'h4);
        check(!last_error && swap_count == 1 && swap_pending, "SWAP sets SWAP_PENDING");
        expect_read(12'h014, 32'h0000_0002, "STATUS shows SWAP_PENDING");
        expect_refused_write(12'h040, 32'h0, "SHADOW write while SWAP_PENDING");
        apb_write(12'h010, 32'h4);
        check(!last_error && swap_count == 1, "second SWAP accepted without a second request");
        apb_write(12'h010, 32'h1);
        check(!last_error && start_count == 2, "START while SWAP_PENDING accepted");
        pulses_before = reload_count;
        @(posedge swap_done);
        @(posedge clk);
        @(negedge clk);
        check(reload_count == pulses_before + 1, "copy_reload in the swap_done cycle");
        expect_read(12'h080, 32'hffff_e000, "ACTIVE 0 after swap");
        expect_read(12'h0A0, 32'hffff_e888, "ACTIVE 8 after swap");
        apb_write(12'h040, 32'h0000_0800);
        check(!last_error, "SHADOW write after the swap");
        expect_read(12'h040, 32'h0000_0800, "SHADOW 0 rewritten");

        // Read and write running sums
        $display("INFO running sums");
        apb_write(12'h400 + 8 * 5, 32'hdead_beef);
        apb_write(12'h404 + 8 * 5, 32'h0000_0081);
        check(u_sram_s.u_macro.mem[5] === 64'hffff_ff81_dead_beef, "SUM 5 stored with staged low word");
        expect_read(12'h400 + 8 * 5, 32'hdead_beef, "SUM_LO 5");
        expect_read(12'h404 + 8 * 5, 32'hffff_ff81, "SUM_HI 5 sign-extended");
        apb_write(12'h400 + 8 * 89, 32'h1234_5678);
        apb_write(12'h404 + 8 * 89, 32'h0000_007f);
        expect_read(12'h404 + 8 * 89, 32'h0000_007f, "SUM_HI 89");
        expect_read(12'h400 + 8 * 89, 32'h1234_5678, "SUM_LO 89");
        expect_read(12'h400 + 8 * 5, 32'hdead_beef, "SUM_LO 5 kept");

        // Raise and clear interrupts
        $display("INFO interrupts");
        apb_write(12'h01C, 32'h3);
        @(negedge clk);
        event_done = 1'b1;
        @(negedge clk);
        event_done = 1'b0;
        repeat (4) @(posedge pclk);
        check(apb_irq === 1'b1, "apb_irq on DONE");
        expect_read(12'h018, 32'h1, "IRQ_STATUS DONE");
        apb_write(12'h018, 32'h1);
        repeat (4) @(posedge pclk);
        check(apb_irq === 1'b0, "apb_irq cleared");
        apb_write(12'h01C, 32'h0);
        @(negedge clk);
        event_error = 1'b1;
        @(negedge clk);
        event_error = 1'b0;
        repeat (4) @(posedge pclk);
        check(apb_irq === 1'b0, "ERROR masked by IRQ_ENABLE");
        expect_read(12'h018, 32'h2, "IRQ_STATUS ERROR");

        // Set and clear one bit in the same cycle
        fork
            apb_write(12'h018, 32'h2);
            begin
                wait (u_regs.state == u_regs.STATE_EXECUTE && u_regs.word == 10'd6);
                #0.05;
                event_error = 1'b1;
                @(posedge clk);
                #0.05;
                event_error = 1'b0;
            end
        join
        expect_read(12'h018, 32'h2, "set wins over a clear in the same cycle");
        apb_write(12'h018, 32'h2);
        expect_read(12'h018, 32'h0, "IRQ_STATUS cleared");

        // Refuse accesses during a core reset and right after it
        $display("INFO access in the first cycle after a core reset");
        fork
            pulse_core_reset(32);
            begin
                wait_clk(8);
                expect_refused_read(12'h000, "read during core reset");
            end
        join
        apb_read(12'h000);
        check(last_error === 1'b1, "first access after the core reset refused");
        read_until_ready(12'h008);
        check(!last_error && last_rdata === 32'h400 && attempts <= 4, "core answers once ready has crossed");
        expect_read(12'h040, 32'h0000_0800, "SHADOW 0 identity after core reset");

        // Sweep a core reset over every cycle of a read and a write
        $display("INFO core reset in each cycle of an access");
        all_ok = 1'b1;
        refused_count = 0;
        for (offset = 0; offset < 100; offset = offset + 1) begin
            apb_write(12'h008, 32'h0000_0123);
            fork
                apb_access(offset[0], 12'h008, 32'h0000_0777, 1'b1);
                begin
                    wait_clk(offset / 2);
                    pulse_core_reset(32);
                end
            join
            if (last_error === 1'bx || last_cycles >= 200) begin
                all_ok = 1'b0;
            end
            if (last_error) begin
                refused_count = refused_count + 1;
            end
            if (!offset[0] && !last_error && last_rdata !== 32'h123) begin
                $display("FAIL read cut by reset at %0d returned %h", offset / 2, last_rdata);
                all_ok = 1'b0;
            end
            if (!last_error && !ack_seen && u_bridge.state != 2'd0) begin
                all_ok = 1'b0;
            end
            if (offset < 4 && !last_error) begin
                $display("FAIL access cut by reset at %0d completed without error", offset / 2);
                all_ok = 1'b0;
            end
            read_until_ready(12'h008);
            if (last_error || last_rdata !== 32'h400) begin
                $display("FAIL core not back after reset at %0d", offset / 2);
                all_ok = 1'b0;
            end
        end
        $display("INFO %0d of 100 accesses cut by a core reset were refused", refused_count);
        check(all_ok && refused_count > 0 && refused_count < 100, "core reset in each cycle of an access");

        // Sweep an APB reset over every cycle of an access
        $display("INFO APB reset in each cycle of an access");
        all_ok = 1'b1;
        for (offset = 0; offset < 24; offset = offset + 1) begin
            fork
                begin : cut_access
                    apb_access(offset[0], 12'h00C, 32'h0000_0011 + offset, 1'b1);
                end
                begin
                    repeat (offset / 2) @(posedge pclk);
                    #0.3;
                    presetn_pin = 1'b0;
                    repeat (4) @(posedge pclk);
                    #0.3;
                    presetn_pin = 1'b1;
                    disable cut_access;
                end
            join
            #0.2;
            psel = 1'b0;
            penable = 1'b0;
            if (cross_request !== 1'b0 || u_bridge.state !== 2'd0 || apb_irq !== 1'b0) begin
                all_ok = 1'b0;
            end
            @(posedge pclk);
            apb_write(12'h00C, 32'h0000_0100 + offset);
            if (last_error) begin
                $display("FAIL first write after APB reset at %0d refused", offset / 2);
                all_ok = 1'b0;
            end
            apb_read(12'h00C);
            if (last_error || last_rdata !== 32'h0000_0100 + offset) begin
                $display("FAIL read after APB reset at %0d: %h", offset / 2, last_rdata);
                all_ok = 1'b0;
            end
        end
        check(all_ok, "APB reset in each cycle of an access");

        // Access in the first cycle after an APB reset
        $display("INFO access in the first cycle after an APB reset");
        @(posedge pclk);
        #0.3;
        presetn_pin = 1'b0;
        repeat (4) @(posedge pclk);
        #0.3;
        presetn_pin = 1'b1;
        wait (apb_rst_n === 1'b1);
        apb_read(12'h00C);
        check(!last_error && last_rdata === 32'h0000_0117, "first access after APB reset completes");

        // Release both resets in either order
        $display("INFO both resets");
        apb_write(12'h008, 32'h0000_0321);
        fork
            begin
                @(negedge clk);
                rst_n_pin = 1'b0;
                repeat (32) @(negedge clk);
                rst_n_pin = 1'b1;
            end
            begin
                @(posedge pclk);
                #0.3;
                presetn_pin = 1'b0;
                repeat (9) @(posedge pclk);
                #0.3;
                presetn_pin = 1'b1;
            end
        join
        read_until_ready(12'h008);
        check(!last_error && last_rdata === 32'h400 && attempts <= 4, "core reset released before APB reset");
        apb_write(12'h008, 32'h0000_0321);
        fork
            begin
                @(negedge clk);
                rst_n_pin = 1'b0;
                repeat (60) @(negedge clk);
                rst_n_pin = 1'b1;
            end
            begin
                @(posedge pclk);
                #0.3;
                presetn_pin = 1'b0;
                repeat (4) @(posedge pclk);
                #0.3;
                presetn_pin = 1'b1;
            end
        join
        read_until_ready(12'h008);
        check(!last_error && last_rdata === 32'h400, "APB reset released before core reset");

        if (errors == 0) begin
            $display("PASS tb_crossing");
        end else begin
            $display("FAIL tb_crossing: %0d errors", errors);
        end
        $finish;
    end

    // Stop a hung run
    initial begin
        #2000000;
        $display("FAIL tb_crossing: timeout");
        $finish;
    end

endmodule
