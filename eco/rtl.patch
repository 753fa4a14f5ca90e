--- a/rtl/hoc.sv
+++ b/rtl/hoc.sv
@@ -126,6 +126,7 @@
   logic [3:0]  blend_k;
   logic        core_busy;
   logic [15:0] mismatch_count;
+  logic        mismatch_clear;
   logic [15:0] tile_count;
 
   // weight window
@@ -270,6 +271,7 @@
     .core_busy(core_busy),
     .core_in_reset(core_reset[REGS_VIEW]),
     .mismatch_count(mismatch_count),
+    .mismatch_clear(mismatch_clear),
     .tile_count(tile_count),
     .window_req(window_req),
     .window_write(window_write),
@@ -532,6 +534,7 @@
     .feather_data(feather_data),
     .feather_last(feather_last),
     .feather_taken(feather_taken),
+    .mismatch_clear(mismatch_clear),
     .mismatch_count(mismatch_count)
   );
 
--- a/rtl/hoc_blender.sv
+++ b/rtl/hoc_blender.sv
@@ -44,6 +44,7 @@
   input  logic        feather_last,
   output logic        feather_taken,
 
+  input  logic        mismatch_clear,
   output logic [15:0] mismatch_count
 );
 
@@ -337,17 +338,19 @@
       tile_beat <= tile_beat + 13'd1;
   end
 
+  // The clear of a write to MISMATCH comes from cfg_clk registers and holds for two clk edges. It wins
+  // over an event at either edge, so that event is not counted.
   logic count_clk;
 
   hoc_clock_gate count_gate (
     .clk       (clk),
-    .enable    (reset || (mismatch_now && mismatch_count != 16'hffff)),
+    .enable    (reset || mismatch_clear || (mismatch_now && mismatch_count != 16'hffff)),
     .scan_en   (scan_en),
     .gated_clk (count_clk)
   );
 
   always_ff @(posedge count_clk) begin
-    if (reset)
+    if (reset || mismatch_clear)
       mismatch_count <= 16'd0;
     else
       mismatch_count <= mismatch_count + 16'd1;
--- a/rtl/hoc_regs.sv
+++ b/rtl/hoc_regs.sv
@@ -38,6 +38,7 @@
   input  logic        core_busy,
   input  logic        core_in_reset,
   input  logic [15:0] mismatch_count,
+  output logic        mismatch_clear,
   input  logic [15:0] tile_count,
 
   // weight window transfer
@@ -53,7 +54,7 @@
   localparam logic [1:0] OKAY = 2'd0;
   localparam logic [1:0] SLVERR = 2'd2;
 
-  localparam logic [31:0] ID_VALUE = 32'h484F_4302;
+  localparam logic [31:0] ID_VALUE = 32'h484F_4303;
 
   // word addresses, byte address bits 15:2
   localparam logic [13:0] ADDR_ID = 14'h0000;
@@ -355,6 +356,9 @@
     end
   end
 
+  // clear of MISMATCH in the blender, which takes it at two core clock edges
+  assign mismatch_clear = write_now && write_address == ADDR_MISMATCH;
+
   always_ff @(posedge clk) begin
     if (reset) begin
       enable <= 1'b0;
