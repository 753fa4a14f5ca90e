--- a/tb/hoc_tb.sv
+++ b/tb/hoc_tb.sv
@@ -19,7 +19,7 @@
   localparam logic [15:0] ADDR_TILES = 16'h0020;
   localparam logic [15:0] ADDR_WEIGHT = 16'h2000;
 
-  localparam logic [31:0] ID_VALUE = 32'h484f_4301;
+  localparam logic [31:0] ID_VALUE = 32'h484f_4302;
   localparam int OKAY = 0;
   localparam int SLVERR = 2;
   localparam int EITHER = -2;
@@ -244,6 +244,7 @@
 
   // run state
   string test_name = "";
+  string case_root = "tests/cases/";
   int errors = 0;
   int comp_monitor_errors;
   int mask_monitor_errors;
@@ -311,7 +312,7 @@
   task automatic load_case(input string name);
     string folder;
     string files [8];
-    folder = {"tests/cases/", name, "/"};
+    folder = {case_root, name, "/"};
     files = '{"weights.hex", "tiles.hex", "isp.hex", "pass.hex", "virt.hex", "mask_expected.hex",
               "comp_expected.hex", "comp_zero.hex"};
     foreach (files[i]) begin
@@ -1611,6 +1612,17 @@
     end
   endtask
 
+  task automatic queue_tile(input int content, input logic settings = 1'b1);
+    isp_job_t job;
+    job = isp_job(content, case_tag(content));
+    job.settings = settings;
+    tag_content[case_tag(content)] = content;
+    isp_queue.push_back(job);
+    push_pixel_tile(case_tag(content));
+    expect_tile(case_tag(content), content);
+    mask_order.push_back(case_tag(content));
+  endtask
+
   task automatic wait_outputs(input int comp_tiles, input int mask_tiles);
     while (comp_tiles_done < comp_tiles || mask_tiles_done < mask_tiles) @(posedge clk);
   endtask
@@ -2404,6 +2416,62 @@
     if (mask_tiles_done != 1) fail($sformatf("%0d mask tiles, expected 1", mask_tiles_done));
   endtask
 
+  // Pixels without a depth return come as depth 0, which is out of band whatever NEAR and FAR are. Tile 5
+  // runs with BAND as the configuration reset leaves it, NEAR 0 and FAR 0xffff.
+  task automatic run_no_return();
+    watchdog_cycles = 300000;
+    load_case("no_return");
+    power_up();
+    check_register_defaults();
+    load_weights();
+    isp_gap = 1;
+    input_junk = 1'b1;
+    set_pixel_rate(1, 1);
+    reg_write(ADDR_CTRL, 32'd1);
+    for (int c = 0; c < 3; c++) queue_tile(c);
+    wait_outputs(3, 3);
+    repeat (50) @(posedge clk);
+    reg_check(ADDR_TILES, 32'd3);
+
+    // core reset between tiles
+    note("core reset");
+    core_reset(8);
+    repeat (12) @(posedge clk);
+    reg_check(ADDR_ID, ID_VALUE);
+    reg_check(ADDR_CTRL, 32'd1);
+    reg_check(ADDR_TILES, 32'd0);
+    for (int c = 3; c < 5; c++) queue_tile(c);
+    wait_outputs(5, 5);
+    repeat (50) @(posedge clk);
+    reg_check(ADDR_TILES, 32'd2);
+
+    // configuration reset between tiles
+    note("configuration reset");
+    cfg_reset(8);
+    repeat (6) @(posedge cfg_clk);
+    reg_check(ADDR_ID, ID_VALUE);
+    reg_check(ADDR_CTRL, 32'd0);
+    reg_check(ADDR_BAND, 32'hffff_0000);
+    if (tile_info[5 * 8 + 2] !== 32'hffff_0000) fail("tile 5 of no_return does not use the reset value of BAND");
+    reg_write(ADDR_DEPTH, tile_info[5 * 8 + 3]);
+    reg_write(ADDR_CHANNELS, tile_info[5 * 8 + 4]);
+    reg_write(ADDR_BLEND, tile_info[5 * 8 + 5]);
+    reg_write(ADDR_CTRL, 32'd1);
+    queue_tile(5, 1'b0);
+    wait_outputs(6, 6);
+    repeat (50) @(posedge clk);
+    check_pixel_sources_done(6);
+    reg_check(ADDR_MISMATCH, 32'd0);
+
+    // both resets
+    note("both resets");
+    both_resets(1);
+    repeat (12) @(posedge clk);
+    check_register_defaults();
+    reg_check(ADDR_STATUS, STATUS_WINDOW_OPEN);
+    check_counts_done(6, 6);
+  endtask
+
   // main
   logic run_go = 1'b0;
   logic run_known = 1'b0;
@@ -2422,6 +2490,7 @@
     for (int t = 0; t < 256; t++) tag_content[t] = -1;
     if ($value$plusargs("seed=%d", seed)) random_state = 32'h2545_f491 ^ seed;
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
+    void'($value$plusargs("cases=%s", case_root));
     $display("run %s, clock period %0.5f ns", test_name, period_ns);
     run_go = 1'b1;
     #1;
@@ -2530,5 +2599,14 @@
       end_run();
     end
   end
+
+  initial begin : no_return_run
+    wait (run_go);
+    if (test_name == "no_return") begin
+      run_known = 1'b1;
+      run_no_return();
+      end_run();
+    end
+  end
 
 endmodule
