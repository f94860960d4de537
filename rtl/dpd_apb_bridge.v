// APB bridge

module dpd_apb_bridge (
    input         pclk,
    input         presetn,
    input         apb_psel,
    input         apb_penable,
    input         apb_pwrite,
    input  [11:0] apb_paddr,
    input  [31:0] apb_pwdata,
    output [31:0] apb_prdata,
    output        apb_pready,
    output        apb_pslverr,
    output        cross_request,
    output [11:0] cross_addr,
    output        cross_write,
    output [31:0] cross_wdata,
    input         cross_ack,
    input  [31:0] cross_rdata,
    input         cross_error,
    input         core_ready,
    input         irq,
    output        apb_irq
);

    localparam STATE_IDLE    = 2'd0;
    localparam STATE_WAIT    = 2'd1;
    localparam STATE_REQUEST = 2'd2;
    localparam STATE_DONE    = 2'd3;

    reg  [1:0]  state;
    reg         request;
    reg  [11:0] address_hold;
    reg         write_hold;
    reg  [31:0] wdata_hold;
    reg  [31:0] prdata;
    reg         pready;
    reg         pslverr;
    reg  [1:0]  settle;
    wire        ack_sync;
    wire        ready_sync;

    // Synchronize core signals
    dpd_sync u_ack_sync (
        .clk   (pclk),
        .rst_n (presetn),
        .d     (cross_ack),
        .q     (ack_sync)
    );

    dpd_sync u_ready_sync (
        .clk   (pclk),
        .rst_n (presetn),
        .d     (core_ready),
        .q     (ready_sync)
    );

    dpd_sync u_irq_sync (
        .clk   (pclk),
        .rst_n (presetn),
        .d     (irq),
        .q     (apb_irq)
    );

    // Capture access for the crossing
    // These registers have no reset, so a reset never changes a value that
    // the core may be sampling. They load only outside reset and while no
    // request is raised.
    always @(posedge pclk) begin
        if (presetn && state == STATE_IDLE && apb_psel) begin
            address_hold <= apb_paddr;
            write_hold <= apb_pwrite;
            wdata_hold <= apb_pwdata;
        end
    end

    // Sequence the handshake
    // The synchronizers read their reset value for two cycles after presetn
    // is released, so settle holds off the first access until they show the
    // true core state.
    always @(posedge pclk) begin
        if (!presetn) begin
            state <= STATE_IDLE;
            request <= 1'b0;
            prdata <= 32'd0;
            pready <= 1'b0;
            pslverr <= 1'b0;
            settle <= 2'b00;
        end else begin
            settle <= {settle[0], 1'b1};
            pready <= 1'b0;
            case (state)
                // Start on psel alone, so that an access whose setup phase
                // fell inside the reset still completes.
                STATE_IDLE: begin
                    if (apb_psel) begin
                        state <= STATE_WAIT;
                    end
                end
                STATE_WAIT: begin
                    if (settle[1] && !ready_sync) begin
                        prdata <= 32'd0;
                        pslverr <= 1'b1;
                        pready <= 1'b1;
                        state <= STATE_DONE;
                    end else if (settle[1] && !ack_sync) begin
                        request <= 1'b1;
                        state <= STATE_REQUEST;
                    end
                end
                // Once the request is raised, only the core's answer ends
                // the access: the core answers every request, with an error
                // if a core reset cut it before its commit point.
                STATE_REQUEST: begin
                    if (ack_sync) begin
                        request <= 1'b0;
                        prdata <= cross_rdata;
                        pslverr <= cross_error;
                        pready <= 1'b1;
                        state <= STATE_DONE;
                    end
                end
                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    assign cross_request = request;
    assign cross_addr = address_hold;
    assign cross_write = write_hold;
    assign cross_wdata = wdata_hold;
    assign apb_prdata = prdata;
    assign apb_pready = pready;
    assign apb_pslverr = pslverr;

endmodule
