diff -u a/tb/lzd_tb.sv b/tb/lzd_tb.sv
--- a/tb/lzd_tb.sv
+++ b/tb/lzd_tb.sv
@@ -21,7 +21,7 @@
   localparam logic [11:0] VERSION = 12'h02C;
   localparam logic [11:0] SCRUB_FIRST = 12'h030;
 
-  localparam logic [31:0] VERSION_VALUE = 32'h4C5A0102;
+  localparam logic [31:0] VERSION_VALUE = 32'h4C5A0103;
 
   localparam int CODE_NONE = 0;
   localparam int CODE_FORMAT = 1;
