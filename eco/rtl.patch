diff -u a/rtl/lzd_csr.sv b/rtl/lzd_csr.sv
--- a/rtl/lzd_csr.sv
+++ b/rtl/lzd_csr.sv
@@ -54,7 +54,9 @@
  input logic refetch_busy,
  input logic scrub_busy,
  input logic scrub_done,
- input logic [3:0] scrub_errors_add
+ input logic [3:0] scrub_errors_add,
+ input logic [ROW_BITS-1:0] scrub_report_row,
+ input logic [BANKS-1:0] scrub_report_banks
 );
 
   localparam logic [9:0] ADDRESS_CTRL = 10'h000;
@@ -69,7 +71,8 @@
   localparam logic [9:0] ADDRESS_SCRUB_ERRORS = 10'h009;
   localparam logic [9:0] ADDRESS_ERR_INJECT = 10'h00A;
   localparam logic [9:0] ADDRESS_VERSION = 10'h00B;
-  localparam logic [31:0] VERSION = 32'h4C5A0100;
+  localparam logic [9:0] ADDRESS_SCRUB_FIRST = 10'h00C;
+  localparam logic [31:0] VERSION = 32'h4C5A0101;
 
   // port input registers
   logic write_address_valid;
@@ -96,6 +99,9 @@
   logic [31:0] in_bytes;
   logic [31:0] replays;
   logic [31:0] scrub_errors;
+  logic scrub_first_valid;
+  logic [ROW_BITS-1:0] scrub_first_row;
+  logic [BANKS-1:0] scrub_first_banks;
 
   // job control
   logic job_busy;
@@ -137,6 +143,8 @@
   logic inject_event;
   logic inject_arm_read;
   logic [32:0] scrub_errors_sum;
+  logic scrub_errors_clear;
+  logic scrub_first_capture;
   logic [2:0] irq_status_next;
   logic [2:0] irq_enable_next;
   logic job_busy_next;
@@ -412,10 +420,12 @@
     end
   end
 
+  assign scrub_errors_clear = write_any & (write_address == ADDRESS_SCRUB_ERRORS);
+
   always_ff @(posedge clock) begin
     if (reset) begin
       scrub_errors <= '0;
-    end else if (write_any && write_address == ADDRESS_SCRUB_ERRORS) begin
+    end else if (scrub_errors_clear) begin
       scrub_errors <= 32'd0;
     end else if (scrub_errors_sum[32]) begin
       scrub_errors <= 32'hFFFF_FFFF;
@@ -424,6 +434,27 @@
     end
   end
 
+  // first bad row of the scrubber
+  // A report arrives one clk_half edge before its count, and a clear drops both alike, so
+  // a capture on the edge of a clear stands as the count that arrives with the clear does.
+  assign scrub_first_capture = (scrub_report_banks != '0) & (scrub_errors_clear | ~scrub_first_valid);
+
+  always_ff @(posedge clock) begin
+    if (reset) begin
+      scrub_first_valid <= 1'b0;
+      scrub_first_row <= '0;
+      scrub_first_banks <= '0;
+    end else if (scrub_first_capture) begin
+      scrub_first_valid <= 1'b1;
+      scrub_first_row <= scrub_report_row;
+      scrub_first_banks <= scrub_report_banks;
+    end else if (scrub_errors_clear) begin
+      scrub_first_valid <= 1'b0;
+      scrub_first_row <= '0;
+      scrub_first_banks <= '0;
+    end
+  end
+
   // error injection
   // ARM is inject_request != inject_done. a write and a use of the armed injection on one
   // edge show up here one edge apart, so the write is applied again when inject_done is
@@ -474,6 +505,7 @@
       ADDRESS_SCRUB_ERRORS: read_value = scrub_errors;
       ADDRESS_ERR_INJECT: read_value = {23'd0, inject_arm_read, 2'd0, inject_byte, 1'b0, inject_bank};
       ADDRESS_VERSION: read_value = VERSION;
+      ADDRESS_SCRUB_FIRST: read_value = {scrub_first_valid, 7'd0, scrub_first_banks, 5'd0, scrub_first_row};
       default: read_value = 32'd0;
     endcase
   end
diff -u a/rtl/lzd_engine.sv b/rtl/lzd_engine.sv
--- a/rtl/lzd_engine.sv
+++ b/rtl/lzd_engine.sv
@@ -110,6 +110,8 @@
   logic scrub_busy;
   logic scrub_done;
   logic [3:0] scrub_errors_add;
+  logic [ROW_BITS-1:0] scrub_report_row;
+  logic [BANKS-1:0] scrub_report_banks;
 
   // parser to queue
   logic token_valid;
@@ -264,7 +266,9 @@
     .refetch_busy     (refetch_busy),
     .scrub_busy       (scrub_busy),
     .scrub_done       (scrub_done),
-    .scrub_errors_add (scrub_errors_add)
+    .scrub_errors_add (scrub_errors_add),
+    .scrub_report_row (scrub_report_row),
+    .scrub_report_banks(scrub_report_banks)
   );
 
   lzd_parser u_parser (
@@ -478,6 +482,8 @@
     .scrub_busy      (scrub_busy),
     .scrub_done      (scrub_done),
     .scrub_errors_add(scrub_errors_add),
+    .scrub_report_row(scrub_report_row),
+    .scrub_report_banks(scrub_report_banks),
     .scrub_read      (scrub_read),
     .scrub_write     (scrub_write),
     .scrub_row       (scrub_row),
diff -u a/rtl/lzd_scrubber.sv b/rtl/lzd_scrubber.sv
--- a/rtl/lzd_scrubber.sv
+++ b/rtl/lzd_scrubber.sv
@@ -9,6 +9,8 @@
  output logic scrub_busy,
  output logic scrub_done,
  output logic [3:0] scrub_errors_add,
+ output logic [ROW_BITS-1:0] scrub_report_row,
+ output logic [BANKS-1:0] scrub_report_banks,
  output logic scrub_read,
  output logic scrub_write,
  output logic [ROW_BITS-1:0] scrub_row,
@@ -27,6 +29,7 @@
   logic [3:0] bad_words;
   logic [3:0] accumulated;
   logic [4:0] period_errors;
+  logic [ROW_BITS-1:0] result_row;
 
   // pulses from clk_half are taken on the clk_half edge only
   assign begin_pass = half_edge_next & scrub_start & ~job_start & ~scrub_busy;
@@ -109,4 +112,37 @@
     end
   end
 
+  // bad row report
+  // The parity result of a row arrives two cycles after the row's write, so the row is kept
+  // from that write. A pass starts on a clk_half edge and reads a row every second cycle, so
+  // every result arrives in a cycle that ends at a clk_half edge, where the report is
+  // registered as the error count is.
+  always_ff @(posedge clock) begin
+    if (scrub_write) begin
+      result_row <= scrub_row;
+    end
+  end
+
+  always_ff @(posedge clock) begin
+    if (reset) begin
+      scrub_report_banks <= '0;
+    end else if (half_edge_next) begin
+      scrub_report_banks <= bank_bad;
+    end
+  end
+
+  always_ff @(posedge clock) begin
+    if (half_edge_next) begin
+      scrub_report_row <= result_row;
+    end
+  end
+
+  // contract check
+  always_ff @(posedge clock) begin
+    if (!reset) begin
+      assert (half_edge_next || bank_bad == '0)
+        else $error("scrubber: parity result between clk_half edges");
+    end
+  end
+
 endmodule
