--- a/rtl/hoc_loader.sv
+++ b/rtl/hoc_loader.sv
@@ -378,7 +378,7 @@
     convert_address <= beat;
     convert_luma <= head_data[7:1];
     convert_mask <= head_data[31:25];
-    convert_in_band <= head_depth >= near && head_depth <= far;
+    convert_in_band <= head_depth != 16'd0 && head_depth >= near && head_depth <= far;
     convert_offset <= head_depth - near;
   end
 
--- a/rtl/hoc_regs.sv
+++ b/rtl/hoc_regs.sv
@@ -53,7 +53,7 @@
   localparam logic [1:0] OKAY = 2'd0;
   localparam logic [1:0] SLVERR = 2'd2;
 
-  localparam logic [31:0] ID_VALUE = 32'h484F_4301;
+  localparam logic [31:0] ID_VALUE = 32'h484F_4302;
 
   // word addresses, byte address bits 15:2
   localparam logic [13:0] ADDR_ID = 14'h0000;
