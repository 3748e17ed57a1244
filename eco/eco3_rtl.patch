diff -u a/rtl/lzd_csr.sv b/rtl/lzd_csr.sv
--- a/rtl/lzd_csr.sv
+++ b/rtl/lzd_csr.sv
@@ -72,7 +72,7 @@
   localparam logic [9:0] ADDRESS_ERR_INJECT = 10'h00A;
   localparam logic [9:0] ADDRESS_VERSION = 10'h00B;
   localparam logic [9:0] ADDRESS_SCRUB_FIRST = 10'h00C;
-  localparam logic [31:0] VERSION = 32'h4C5A0102;
+  localparam logic [31:0] VERSION = 32'h4C5A0103;
 
   // port input registers
   logic write_address_valid;
@@ -116,6 +116,7 @@
   logic replay_seen;
   logic [3:0] scrub_errors_stage;
   logic replay_pending;
+  logic drain_left;
 
   // injection handshake
   logic inject_request;
@@ -139,6 +140,7 @@
   logic [3:0] unit_error_code;
   logic reset_abort;
   logic job_end;
+  logic refetch_own;
   logic job_end_error;
   logic pass_end;
   logic pass_done;
@@ -240,9 +242,22 @@
     end
   end
 
+  // A reload drain that a lone rst_half_n left running belongs to no job of this block. The
+  // refetch unit finishes it before it starts the next reload, so it neither holds a job's
+  // end nor reads as that job's reload.
+  always_ff @(posedge clock) begin
+    if (reset) begin
+      drain_left <= 1'b1;
+    end else begin
+      drain_left <= drain_left & refetch_busy;
+    end
+  end
+
+  assign refetch_own = refetch_busy & ~drain_left;
+
   // the job ends once the end beat is taken, the input block is consumed and the refetch
   // port has drained, so a new job never meets beats owed to the old one.
-  assign job_end = job_monitor & end_seen & input_done & ~refetch_busy;
+  assign job_end = job_monitor & end_seen & input_done & ~refetch_own;
   assign job_end_error = error_latched | reset_abort | unit_error;
   assign job_busy_next = start_request | (job_busy & ~job_end);
 
@@ -409,7 +424,7 @@
         if (replay_event && job_busy && !reset_eng) begin
           replays <= replays + 32'd1;
           replay_pending <= 1'b1;
-        end else if (refetch_busy || job_end || !job_busy) begin
+        end else if (refetch_own || job_end || !job_busy) begin
           replay_pending <= 1'b0;
         end
       end
@@ -512,7 +527,7 @@
   // read data
   always_comb begin
     case (read_address)
-      ADDRESS_STATUS: read_value = {22'd0, job_busy & (replay_pending | refetch_busy), pass_running, status_code, 1'b0, status_error, status_done, job_busy};
+      ADDRESS_STATUS: read_value = {22'd0, job_busy & (replay_pending | refetch_own), pass_running, status_code, 1'b0, status_error, status_done, job_busy};
       ADDRESS_IRQ_ENABLE: read_value = {29'd0, irq_enable};
       ADDRESS_IRQ_STATUS: read_value = {29'd0, irq_status};
       ADDRESS_OUT_BASE_LO: read_value = {out_base_low, 5'd0};
diff -u a/rtl/lzd_refetch.sv b/rtl/lzd_refetch.sv
--- a/rtl/lzd_refetch.sv
+++ b/rtl/lzd_refetch.sv
@@ -145,10 +145,13 @@
 
   // the drop toggle copy is resynchronized wherever no replay can be waiting for its drop
   // beat. job_start alone is not enough, because this clock can miss its clk_half pulse.
+  // A drain of an aborted reload can outlast a lone rst_half_n, and the next job's drop beat
+  // can be accepted before it ends, so such a drain follows the toggle only during the abort.
   always_comb begin
     case (state)
       STATE_IDLE: follow_drop = job_abort | job_start;
       STATE_WAIT: follow_drop = start;
+      STATE_READ: follow_drop = ~aborting | job_abort;
       STATE_DONE: follow_drop = job_abort;
       default: follow_drop = 1'b1;
     endcase
