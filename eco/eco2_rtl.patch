diff -u a/rtl/lzd_clock_reset.sv b/rtl/lzd_clock_reset.sv
--- a/rtl/lzd_clock_reset.sv
+++ b/rtl/lzd_clock_reset.sv
@@ -196,4 +196,73 @@
     .gated_clock(clock_refetch)
   );
 
+  // branch clock rule
+  // Every rising edge of a branch clock must be one that its rule allows. The rule is formed
+  // from the unit enables, the retimed resets, the hold count and the phase, apart from the
+  // gate enables. An edge that the rule calls for and the gate withholds is not checked,
+  // since seeing it would take a register, and synthesis keeps every register.
+  // The netlists carry no assertions, so the check covers RTL runs only.
+  logic rule_hold;
+  logic rule_half;
+  logic rule_quarter;
+  logic rule_live;
+  logic rule_armed;
+
+  assign rule_hold = eng_retime[1] | half_retime[1] | quarter_retime[1] | (hold_count != 5'd0);
+  assign rule_half = phase[0];
+  assign rule_quarter = phase == 2'd3;
+
+  // The branch clocks can pulse at time zero as the power-up state settles, so no edge is
+  // judged while all three reset pins are low, as they are at power-up. The enables hold
+  // their power-up values until the first reset has passed.
+  assign rule_live = rst_eng_n | rst_half_n | rst_qtr_n;
+  assign rule_armed = rst_eng_n & rst_half_n & rst_qtr_n & ~rule_hold;
+
+  always_ff @(posedge clock_copy) begin
+    assert (!rule_live || scan_en || enable_copy || rule_hold)
+      else $error("clock and reset: clock_copy edge with enable_copy low outside a reset hold");
+  end
+
+  always_ff @(posedge clock_scrub) begin
+    assert (!rule_live || scan_en || enable_scrub || rule_hold)
+      else $error("clock and reset: clock_scrub edge with enable_scrub low outside a reset hold");
+  end
+
+  always_ff @(posedge clock_queue_read) begin
+    assert (!rule_live || scan_en || enable_queue_read || rule_hold)
+      else $error("clock and reset: clock_queue_read edge with enable_queue_read low outside a reset hold");
+  end
+
+  always_ff @(posedge clock_parser) begin
+    assert (!rule_live || scan_en || (rule_half && (enable_parser || rule_hold)))
+      else $error("clock and reset: clock_parser edge off clk_half or with enable_parser low outside a reset hold");
+  end
+
+  always_ff @(posedge clock_packer) begin
+    assert (!rule_live || scan_en || (rule_half && (enable_packer || rule_hold)))
+      else $error("clock and reset: clock_packer edge off clk_half or with enable_packer low outside a reset hold");
+  end
+
+  always_ff @(posedge clock_csr) begin
+    assert (!rule_live || scan_en || rule_half)
+      else $error("clock and reset: clock_csr edge off clk_half");
+  end
+
+  always_ff @(posedge clock_refetch) begin
+    assert (!rule_live || scan_en || (rule_quarter && (enable_refetch || rule_hold)))
+      else $error("clock and reset: clock_refetch edge off clk_qtr or with enable_refetch low outside a reset hold");
+  end
+
+  // unit enables
+  // The parser, packer and queue read side share one condition, and the scrubber and the
+  // refetch unit reach the banks through the copy branch.
+  always_ff @(posedge clock_root) begin
+    if (rule_armed) begin
+      assert (enable_parser == enable_packer && enable_parser == enable_queue_read)
+        else $error("clock and reset: enable_parser, enable_packer and enable_queue_read differ");
+      assert (enable_copy || !(enable_scrub || enable_refetch))
+        else $error("clock and reset: enable_scrub or enable_refetch high with enable_copy low");
+    end
+  end
+
 endmodule
diff -u a/rtl/lzd_copy_engine.sv b/rtl/lzd_copy_engine.sv
--- a/rtl/lzd_copy_engine.sv
+++ b/rtl/lzd_copy_engine.sv
@@ -471,6 +471,8 @@
   end
 
   // error injection
+  // inject_done moves exactly two edges after the marked word is written, on any edge, so
+  // that the register block can tell a use decided before an ERR_INJECT write from one after.
   always_ff @(posedge clock) begin
     if (reset) begin
       inject_done <= 1'b0;
@@ -478,7 +480,7 @@
       bank_inject <= '0;
       bank_inject_byte <= '0;
     end else begin
-      if (half_edge_next && inject_seen) begin
+      if (inject_seen) begin
         inject_done <= ~inject_done;
         inject_seen <= 1'b0;
       end else if (|(bank_inject & bank_inject_taken)) begin
diff -u a/rtl/lzd_csr.sv b/rtl/lzd_csr.sv
--- a/rtl/lzd_csr.sv
+++ b/rtl/lzd_csr.sv
@@ -32,7 +32,7 @@
  output logic job_abort,
  output logic [63:5] out_base,
  output logic scrub_start,
- output logic inject_request,
+ output logic inject_toggle,
  output logic [2:0] inject_bank,
  output logic [1:0] inject_byte,
  input logic inject_done,
@@ -72,7 +72,7 @@
   localparam logic [9:0] ADDRESS_ERR_INJECT = 10'h00A;
   localparam logic [9:0] ADDRESS_VERSION = 10'h00B;
   localparam logic [9:0] ADDRESS_SCRUB_FIRST = 10'h00C;
-  localparam logic [31:0] VERSION = 32'h4C5A0101;
+  localparam logic [31:0] VERSION = 32'h4C5A0102;
 
   // port input registers
   logic write_address_valid;
@@ -118,8 +118,10 @@
   logic replay_pending;
 
   // injection handshake
+  logic inject_request;
   logic inject_seen;
   logic inject_write_pending;
+  logic inject_write_late;
   logic inject_write_arm;
 
   // decoded requests
@@ -139,8 +141,11 @@
   logic job_end;
   logic job_end_error;
   logic pass_end;
+  logic pass_done;
   logic replay_event;
+  logic inject_write;
   logic inject_event;
+  logic inject_write_window;
   logic inject_arm_read;
   logic [32:0] scrub_errors_sum;
   logic scrub_errors_clear;
@@ -294,8 +299,11 @@
   // scrubber pass
   // scrub_busy answers scrub_start one edge after the pulse, so the pass is judged by it
   // only once the pulse is over.
+  // A pass that rst_half_n left running can end while this block's own CTRL.SCRUB is still on
+  // its way to the scrubber. That end is not the requested pass's, so it is not taken as done.
   assign pass_end = pass_running & ~scrub_launch & ~scrub_start & ~scrub_busy;
-  assign pass_running_next = ~start_request & (scrub_request | (job_end & ~reset_eng) | (pass_running & ~scrub_done & ~pass_end));
+  assign pass_done = scrub_done & ~scrub_launch & ~scrub_start;
+  assign pass_running_next = ~start_request & (scrub_request | (job_end & ~reset_eng) | (pass_running & ~pass_done & ~pass_end));
 
   always_ff @(posedge clock) begin
     if (reset) begin
@@ -332,7 +340,7 @@
   end
 
   // status and interrupts
-  assign irq_set = {scrub_done & pass_running & ~start_request, job_end & job_end_error, job_end & ~job_end_error};
+  assign irq_set = {pass_done & pass_running & ~start_request, job_end & job_end_error, job_end & ~job_end_error};
   assign irq_status_next = (irq_status & ~irq_clear) | irq_set;
   assign irq_enable_next = (write_byte_0 && write_address == ADDRESS_IRQ_ENABLE) ? write_data[2:0] : irq_enable;
 
@@ -456,33 +464,43 @@
   end
 
   // error injection
-  // ARM is inject_request != inject_done. a write and a use of the armed injection on one
-  // edge show up here one edge apart, so the write is applied again when inject_done is
-  // seen to move right after it. under reset_eng the copy engine may reset inject_done,
-  // and inject_request follows it to keep ARM as it was.
+  // ARM is inject_toggle != inject_done. The copy engine toggles inject_done two engine edges
+  // after it writes the marked word, so a use that it decided before a write can still show
+  // here in the two clk_half cycles after the write. In those cycles the written value is
+  // applied against the new inject_done, and the copy engine sees the result at once through
+  // inject_toggle. The engine domain's reset clears ARM, since it drops a use in progress.
+  // inject_toggle also follows inject_done under this block's own reset, or a use reported
+  // during it would arm the reset BANK for a cycle.
+  assign inject_write = write_byte_1 & (write_address == ADDRESS_ERR_INJECT);
   assign inject_event = inject_done != inject_seen;
-  assign inject_arm_read = (inject_request != inject_done) | (inject_write_pending & inject_write_arm & inject_event);
+  assign inject_write_window = ~reset_eng & (inject_write_pending | inject_write_late);
+  assign inject_toggle = (reset_eng | reset) ? inject_done
+                         : (inject_write_window & inject_event) ? (inject_done ^ inject_write_arm)
+                         : inject_request;
+  assign inject_arm_read = inject_toggle != inject_done;
 
   always_ff @(posedge clock) begin
     if (reset) begin
       inject_seen <= inject_done;
       inject_request <= inject_done;
       inject_write_pending <= 1'b0;
+      inject_write_late <= 1'b0;
       inject_write_arm <= 1'b0;
       inject_bank <= 3'd0;
       inject_byte <= 2'd0;
     end else begin
       inject_seen <= inject_done;
-      inject_write_pending <= write_byte_1 & (write_address == ADDRESS_ERR_INJECT);
-      if (write_byte_1 && write_address == ADDRESS_ERR_INJECT) begin
+      inject_write_pending <= inject_write;
+      inject_write_late <= inject_write_pending;
+      if (inject_write) begin
         inject_write_arm <= write_data[8];
       end
-      if (write_byte_1 && write_address == ADDRESS_ERR_INJECT) begin
+      if (reset_eng) begin
+        inject_request <= inject_done;
+      end else if (inject_write) begin
         inject_request <= write_data[8] ? ~inject_done : inject_done;
-      end else if (reset_eng) begin
-        inject_request <= inject_done ^ inject_request ^ inject_seen;
-      end else if (inject_write_pending && inject_event) begin
-        inject_request <= inject_write_arm ? ~inject_done : inject_done;
+      end else begin
+        inject_request <= inject_toggle;
       end
       if (write_byte_0 && write_address == ADDRESS_ERR_INJECT) begin
         inject_bank <= write_data[2:0];
diff -u a/rtl/lzd_engine.sv b/rtl/lzd_engine.sv
--- a/rtl/lzd_engine.sv
+++ b/rtl/lzd_engine.sv
@@ -244,7 +244,7 @@
     .job_abort        (job_abort),
     .out_base         (out_base),
     .scrub_start      (scrub_start),
-    .inject_request   (inject_request),
+    .inject_toggle    (inject_request),
     .inject_bank      (inject_bank),
     .inject_byte      (inject_byte),
     .inject_done      (inject_done),
