Release 1.1: the core acknowledges an APB access at its commit point and
answers a request cut by a core reset with an error, so apb_pslverr means refused.

diff -ruN a/rtl/dpd_apb_bridge.v b/rtl/dpd_apb_bridge.v
--- a/rtl/dpd_apb_bridge.v
+++ b/rtl/dpd_apb_bridge.v
@@ -108,6 +108,9 @@
                         state <= STATE_REQUEST;
                     end
                 end
+                // Once the request is raised, only the core's answer ends
+                // the access: the core answers every request, with an error
+                // if a core reset cut it before its commit point.
                 STATE_REQUEST: begin
                     if (ack_sync) begin
                         request <= 1'b0;
@@ -115,12 +118,6 @@
                         pslverr <= cross_error;
                         pready <= 1'b1;
                         state <= STATE_DONE;
-                    end else if (!ready_sync) begin
-                        request <= 1'b0;
-                        prdata <= 32'd0;
-                        pslverr <= 1'b1;
-                        pready <= 1'b1;
-                        state <= STATE_DONE;
                     end
                 end
                 default: begin
diff -ruN a/rtl/dpd_regs.v b/rtl/dpd_regs.v
--- a/rtl/dpd_regs.v
+++ b/rtl/dpd_regs.v
@@ -45,7 +45,8 @@
     output                            sum_we,
     output [6:0]                      sum_addr,
     output [63:0]                     sum_wdata,
-    input  [63:0]                     sum_rdata
+    input  [63:0]                     sum_rdata,
+    input                             clear_write
 );
 
     localparam integer K = 3 * MEMORY_DEPTH;
@@ -59,6 +60,7 @@
     localparam STATE_SUM_READ = 3'd4;
     localparam STATE_RESPOND  = 3'd5;
     localparam STATE_HOLD     = 3'd6;
+    localparam STATE_CLEAR    = 3'd7;
 
     localparam [9:0] WORD_ID           = 10'd0;
     localparam [9:0] WORD_CONFIG       = 10'd1;
@@ -103,9 +105,12 @@
     wire        gate_enable;
 
     // Synchronize request
+    // The request synchronizer and the acknowledge take no core reset, so an
+    // access that has committed keeps its acknowledge through a core reset.
+    // They return to zero from the bridge's request, which presetn clears.
     dpd_sync u_request_sync (
         .clk   (clk),
-        .rst_n (rst_n),
+        .rst_n (1'b1),
         .d     (cross_request),
         .q     (request_sync)
     );
@@ -135,6 +140,16 @@
     wire       command_multiple = (command & (command - 4'd1)) != 4'd0;
     wire       command_blocked = busy && (command[0] || command[2] || command[3]);
 
+    // Class of the access
+    // A write to the staging word or the running-sum memory commits even in
+    // a reset cycle, since a core reset clears neither. A shadow write and an
+    // accepted command commit a cycle later, where the bank or the sequencer
+    // takes them, and CLEAR_SUMS at its first running-sum write.
+    wire memory_write = is_sum && local_write && !refused_q;
+    wire late_commit = local_write && !refused_q && (is_shadow || word == WORD_COMMAND);
+    wire clear_command = (word == WORD_COMMAND) && local_wdata[3];
+    wire sum_read = is_sum && !local_write && !refused_q;
+
     // Apply access rules
     wire refused_now = !is_mapped
                 || (local_write && is_readonly)
@@ -169,17 +184,30 @@
         endcase
     end
 
+    // Find the commit point
+    // The acknowledge rises at the edge at which the access takes effect, and
+    // not before. Outside the memory writes, a core reset in that cycle wins
+    // and the access is refused.
+    wire commit_memory = (state == STATE_EXECUTE && memory_write)
+                || (state == STATE_CLEAR && clear_write);
+    wire commit_other = rst_n && ((state == STATE_EXECUTE && !memory_write && !late_commit && !sum_read)
+                || (state == STATE_RESPOND && !clear_command)
+                || (state == STATE_SUM_READ));
+    wire commit = commit_memory || commit_other;
+    wire refuse_reset = !rst_n && !commit_memory;
+
     // Sequence the access
+    // A request that already has its acknowledge is not taken again, so an
+    // access cut by a core reset is answered once and never run twice.
     always @(posedge clk) begin
         if (!rst_n) begin
             state <= STATE_IDLE;
-            ack <= 1'b0;
             accepted_write <= 1'b0;
         end else begin
             accepted_write <= (state == STATE_DECODE) && local_write && !refused_now;
             case (state)
                 STATE_IDLE: begin
-                    if (request_sync) begin
+                    if (request_sync && !ack) begin
                         state <= STATE_DECODE;
                     end
                 end
@@ -187,32 +215,52 @@
                     state <= STATE_EXECUTE;
                 end
                 STATE_EXECUTE: begin
-                    if (is_sum && !refused_q && !local_write) begin
+                    if (sum_read) begin
                         state <= STATE_SUM_WAIT;
-                    end else begin
+                    end else if (late_commit) begin
                         state <= STATE_RESPOND;
+                    end else begin
+                        state <= STATE_IDLE;
                     end
                 end
                 STATE_SUM_WAIT: begin
                     state <= STATE_SUM_READ;
                 end
                 STATE_SUM_READ: begin
-                    state <= STATE_RESPOND;
+                    state <= STATE_IDLE;
                 end
                 STATE_RESPOND: begin
-                    ack <= 1'b1;
-                    state <= STATE_HOLD;
+                    if (clear_command) begin
+                        state <= STATE_CLEAR;
+                    end else begin
+                        state <= STATE_IDLE;
+                    end
                 end
-                default: begin
-                    if (!request_sync) begin
-                        ack <= 1'b0;
+                STATE_CLEAR: begin
+                    if (clear_write) begin
                         state <= STATE_IDLE;
                     end
                 end
+                default: begin
+                    state <= STATE_IDLE;
+                end
             endcase
         end
     end
 
+    // Answer the request
+    // One acknowledge for each request: at the commit point, or at once with
+    // an error when a core reset cuts the access before it. It returns to
+    // zero when the request does. A commit after the request has gone (an
+    // access left by presetn) raises nothing.
+    always @(posedge clk) begin
+        if (!request_sync) begin
+            ack <= 1'b0;
+        end else if (commit || refuse_reset) begin
+            ack <= 1'b1;
+        end
+    end
+
     // Copy held request into the core domain
     always @(posedge gclk) begin
         if (state == STATE_IDLE && request_sync) begin
@@ -231,9 +279,13 @@
 
     // Load held response
     // No reset here, so a core reset after the acknowledge leaves the value
-    // that the bridge is about to take.
+    // that the bridge is about to take. It loads no later than the edge that
+    // raises the acknowledge and never while the acknowledge is high.
     always @(posedge gclk) begin
-        if (state == STATE_EXECUTE) begin
+        if (refuse_reset && request_sync && !ack) begin
+            error_hold <= 1'b1;
+            rdata_hold <= 32'd0;
+        end else if (state == STATE_EXECUTE) begin
             error_hold <= refused_q;
             if (refused_q || local_write) begin
                 rdata_hold <= 32'd0;
diff -ruN a/rtl/wight_dpd.v b/rtl/wight_dpd.v
--- a/rtl/wight_dpd.v
+++ b/rtl/wight_dpd.v
@@ -140,6 +140,7 @@
     wire [63:0] c2_rdata;
     wire [63:0] c3_rdata;
     wire [63:0] sum_rdata;
+    wire        clear_write;
     reg         sum_ce;
     reg         sum_we;
     reg  [6:0]  sum_addr;
@@ -352,7 +353,8 @@
         .sum_we              (regs_sum_we),
         .sum_addr            (regs_sum_addr),
         .sum_wdata           (regs_sum_wdata),
-        .sum_rdata           (sum_rdata)
+        .sum_rdata           (sum_rdata),
+        .clear_write         (clear_write)
     );
 
     dpd_apb_bridge u_bridge (
@@ -417,6 +419,9 @@
         .rdata (c3_rdata)
     );
 
+    // Mark the correlator's running-sum writes, the commit point of CLEAR_SUMS
+    assign clear_write = (sum_owner == 2'd1) && corr_sum_ce && corr_sum_we;
+
     // Share running-sum memory
     always @(*) begin
         case (sum_owner)
