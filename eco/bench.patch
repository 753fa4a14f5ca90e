--- a/tb/hoc_tb.sv
+++ b/tb/hoc_tb.sv
@@ -19,7 +19,7 @@
   localparam logic [15:0] ADDR_TILES = 16'h0020;
   localparam logic [15:0] ADDR_WEIGHT = 16'h2000;
 
-  localparam logic [31:0] ID_VALUE = 32'h484f_4302;
+  localparam logic [31:0] ID_VALUE = 32'h484f_4303;
   localparam int OKAY = 0;
   localparam int SLVERR = 2;
   localparam int EITHER = -2;
@@ -2419,7 +2419,7 @@
   // Pixels without a depth return come as depth 0, which is out of band whatever NEAR and FAR are. Tile 5
   // runs with BAND as the configuration reset leaves it, NEAR 0 and FAR 0xffff.
   task automatic run_no_return();
-    watchdog_cycles = 300000;
+    watchdog_cycles = 700000;
     load_case("no_return");
     power_up();
     check_register_defaults();
@@ -2470,6 +2470,526 @@
     check_register_defaults();
     reg_check(ADDR_STATUS, STATUS_WINDOW_OPEN);
     check_counts_done(6, 6);
+    run_mismatch_clear();
+  endtask
+
+  // MISMATCH and its clear
+  // Start beats whose tags differ are counted and leave no tile. A newer start beat on one stream drops the
+  // start beat that waits on the other, whose tready rises at the clk edge at which MISMATCH counts the event.
+  // Edges are numbered by the cycle count at that edge, and a response edge is the one at which axil_bvalid
+  // rises, so a write to MISMATCH clears it at its response edge and the edge before.
+  logic [7:0] event_tag = 8'h90;
+  int event_waiting = -1;
+  logic [1:0] event_offered = 2'b00;
+  logic event_burst = 1'b0;
+  int event_beats_taken = 0;
+
+  function automatic logic stream_ready(input int s);
+    return (s == 0 ? pass_tready : virt_tready) === 1'b1;
+  endfunction
+
+  task automatic offer_start(input int s);
+    logic [31:0] word;
+    event_tag++;
+    word = random_word();
+    if (s == 0) begin
+      pass_tdata <= random_long();
+      pass_tuser <= {event_tag, 1'b1};
+      pass_tlast <= word[0];
+      pass_tvalid <= 1'b1;
+    end else begin
+      virt_tdata <= {word[31:16], random_long()};
+      virt_tuser <= {event_tag, 1'b1};
+      virt_tlast <= word[0];
+      virt_tvalid <= 1'b1;
+    end
+    event_offered[s] = 1'b1;
+  endtask
+
+  // a taken start beat is withdrawn, or followed at once by the next one in a burst
+  always @(posedge clk) begin
+    for (int s = 0; s < 2; s++) begin
+      if (event_offered[s] && (s == 0 ? port_pass_tvalid : port_virt_tvalid) && stream_ready(s)) begin
+        event_offered[s] = 1'b0;
+        event_beats_taken++;
+        last_progress = cycle;
+        if (event_burst) offer_start(s);
+        else if (s == 0) pass_tvalid <= 1'b0;
+        else virt_tvalid <= 1'b0;
+      end
+    end
+  end
+
+  // start beats are withdrawn only while the core is in reset, where the ports accept nothing
+  task automatic events_idle();
+    pass_tvalid <= 1'b0;
+    virt_tvalid <= 1'b0;
+    event_offered = 2'b00;
+    event_waiting = -1;
+  endtask
+
+  task automatic core_reset_idle(input int length = 8);
+    rst_n <= 1'b0;
+    repeat (length) @(posedge clk);
+    events_idle();
+    rst_n <= 1'b1;
+  endtask
+
+  function automatic string edge_offset(input int offset);
+    return $sformatf("%s%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
+  endfunction
+
+  // one counted event, offered after a delay; gives the edge at which it is counted
+  task automatic tag_event(output int counted_at, input int delay = 0);
+    int s;
+    if (event_waiting < 0) begin
+      offer_start(1);
+      event_waiting = 1;
+      repeat (3) @(posedge clk);
+    end
+    s = 1 - event_waiting;
+    repeat (delay) @(posedge clk);
+    if (stream_ready(event_waiting)) fail($sformatf("%s_tready high while its start beat waits", event_waiting == 0 ? "pass" : "virt"));
+    offer_start(s);
+    counted_at = -1;
+    for (int i = 0; i < 40 && counted_at < 0; i++) begin
+      @(posedge clk);
+      if (stream_ready(event_waiting)) counted_at = cycle - 1;
+    end
+    if (counted_at < 0) fail($sformatf("start beat 0x%02h did not drop the older one", event_tag));
+    event_waiting = s;
+    repeat (4) @(posedge clk);
+  endtask
+
+  task automatic tag_events(input int count);
+    int counted_at;
+    for (int i = 0; i < count; i++) tag_event(counted_at);
+  endtask
+
+  // Writes and reads driven here rather than by the servers, so that their edges are known and a request can
+  // wait through a configuration reset.
+  task automatic direct_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
+                              input int order, output int response, output int response_at);
+    logic address_done;
+    logic data_done;
+    axil_awaddr <= address;
+    axil_wdata <= data;
+    axil_wstrb <= strobe;
+    axil_awvalid <= order != 2;
+    axil_wvalid <= order != 1;
+    address_done = 1'b0;
+    data_done = 1'b0;
+    while (!(address_done && data_done)) begin
+      @(posedge cfg_clk);
+      if (port_axil_awvalid && axil_awready === 1'b1) begin
+        address_done = 1'b1;
+        axil_awvalid <= 1'b0;
+        if (order == 1) axil_wvalid <= 1'b1;
+      end
+      if (port_axil_wvalid && axil_wready === 1'b1) begin
+        data_done = 1'b1;
+        axil_wvalid <= 1'b0;
+        if (order == 2) axil_awvalid <= 1'b1;
+      end
+    end
+    do @(posedge cfg_clk); while (!(axil_bvalid === 1'b1 && port_axil_bready));
+    response = int'(axil_bresp);
+    // bvalid rose at the cfg_clk edge before this one
+    response_at = cycle - 2;
+    last_progress = cycle;
+  endtask
+
+  task automatic direct_read(input logic [15:0] address, output logic [31:0] data, output int response,
+                             output int accepted_at);
+    axil_araddr <= address;
+    axil_arvalid <= 1'b1;
+    do @(posedge cfg_clk); while (!(port_axil_arvalid && axil_arready === 1'b1));
+    accepted_at = cycle;
+    axil_arvalid <= 1'b0;
+    do @(posedge cfg_clk); while (!(axil_rvalid === 1'b1 && port_axil_rready));
+    data = axil_rdata;
+    response = int'(axil_rresp);
+    last_progress = cycle;
+  endtask
+
+  // a clk edge where cfg_clk rises (phase 0) or falls (phase 1)
+  task automatic wait_phase(input int phase);
+    do @(posedge clk); while (cfg_clk !== (phase == 0));
+  endtask
+
+  // MISMATCH after a clear and one event, from the edges: the event survives only after the response edge
+  task automatic check_clear_outcome(input string where, input int counted_at, input int response_at,
+                                     inout bit seen [-4:4]);
+    logic [31:0] data;
+    int offset;
+    logic [31:0] expected;
+    offset = counted_at - response_at;
+    expected = offset > 0 ? 32'd1 : 32'd0;
+    reg_read(ADDR_MISMATCH, data);
+    note($sformatf("%s: event at response edge %s, MISMATCH %0d", where, edge_offset(offset), data));
+    if (data !== expected) begin
+      fail($sformatf("%s: MISMATCH reads %0d with the event at response edge %s, expected %0d", where, data,
+                     edge_offset(offset), expected));
+    end
+    if (offset >= -4 && offset <= 4) seen[offset] = 1'b1;
+  endtask
+
+  task automatic check_clear_reach(input string where, input bit seen [-4:4]);
+    for (int offset = -2; offset <= 1; offset++) begin
+      if (!seen[offset]) fail($sformatf("%s: no event met the clear at response edge %s", where, edge_offset(offset)));
+    end
+  endtask
+
+  // a write to MISMATCH at each phase of clk, in each order and with any strobes, and writes elsewhere
+  task automatic clear_phases();
+    logic [15:0] others [8];
+    logic [3:0] strobes [6];
+    logic [31:0] data;
+    int response;
+    int read_response;
+    int response_at;
+    int read_at;
+    int trial;
+
+    // writes elsewhere leave MISMATCH alone, and address bits 1:0 are ignored
+    others = '{ADDR_ID, ADDR_STATUS, ADDR_TILES, 16'h0024, 16'h0100, 16'h101c, 16'h801c, 16'h3ffc};
+    tag_events(2);
+    foreach (others[i]) reg_write(others[i], 32'hffff_ffff);
+    reg_write(ADDR_CTRL, 32'd0);
+    reg_write(ADDR_BAND, 32'hffff_0000);
+    reg_write(ADDR_DEPTH, 32'd0);
+    reg_write(ADDR_CHANNELS, 32'h0010_1010);
+    reg_write(ADDR_BLEND, 32'd8);
+    window_half_write(723, 1'b0, random_word(), 4'hf, OKAY);
+    reg_check(ADDR_MISMATCH, 32'd2);
+    reg_write(ADDR_MISMATCH | 16'h3, random_word());
+    reg_check(ADDR_MISMATCH, 32'd0);
+
+    strobes = '{4'hf, 4'h0, 4'h1, 4'h8, 4'h6, 4'h9};
+    trial = 0;
+    for (int phase = 0; phase < 2; phase++) begin
+      for (int order = 0; order < 3; order++) begin
+        tag_events(1 + trial % 3);
+        reg_check(ADDR_MISMATCH, 1 + trial % 3);
+        wait_phase(phase);
+        direct_write(ADDR_MISMATCH, random_word(), strobes[trial], order, response, response_at);
+        if (response != OKAY) fail($sformatf("write to MISMATCH with strobes %b answered %0d", strobes[trial], response));
+        reg_check(ADDR_MISMATCH, 32'd0);
+        trial++;
+      end
+    end
+    note($sformatf("MISMATCH cleared by %0d writes at both phases of clk", trial));
+
+    // a read taken with the write sees the clear, and one taken a cycle before does not
+    for (int lead = 0; lead < 2; lead++) begin
+      tag_events(2);
+      wait_phase(0);
+      fork
+        direct_read(ADDR_MISMATCH, data, read_response, read_at);
+        begin
+          repeat (2 * lead) @(posedge clk);
+          direct_write(ADDR_MISMATCH, random_word(), 4'hf, 0, response, response_at);
+        end
+      join
+      if (read_at != response_at - 2 - 2 * lead) fail($sformatf("read taken at cycle %0d, write at %0d", read_at, response_at - 2));
+      if (response != OKAY || read_response != OKAY || data !== (lead == 0 ? 32'd0 : 32'd2)) begin
+        fail($sformatf("MISMATCH read %0d cfg_clk cycles before its clear: 0x%08h, responses %0d and %0d", lead, data,
+                       response, read_response));
+      end
+      reg_check(ADDR_MISMATCH, 32'd0);
+    end
+  endtask
+
+  // an event offered at each clk offset from the start of a write to MISMATCH
+  task automatic clear_meets_event();
+    bit seen [-4:4];
+    int response;
+    int response_at;
+    int counted_at;
+    seen = '{default: 1'b0};
+    for (int phase = 0; phase < 2; phase++) begin
+      for (int delay = -4; delay <= 6; delay++) begin
+        tag_events(1);
+        reg_check(ADDR_MISMATCH, 32'd1);
+        wait_phase(phase);
+        fork
+          begin
+            if (delay < 0) repeat (-delay) @(posedge clk);
+            direct_write(ADDR_MISMATCH, random_word(), 4'hf, 0, response, response_at);
+          end
+          tag_event(counted_at, delay > 0 ? delay : 0);
+        join
+        if (response != OKAY) fail($sformatf("write to MISMATCH answered %0d", response));
+        check_clear_outcome("clear and event", counted_at, response_at, seen);
+        reg_write(ADDR_MISMATCH, random_word(), 4'h0);
+      end
+    end
+    check_clear_reach("clear and event", seen);
+  endtask
+
+  // writes to MISMATCH during a core reset and around its end, with an event in the first cycle after it
+  task automatic clear_core_reset();
+    bit seen [-4:4];
+    logic [31:0] status;
+    int response;
+    int response_at;
+    int counted_at;
+    tag_events(2);
+    reg_check(ADDR_MISMATCH, 32'd2);
+    @(posedge cfg_clk);
+    rst_n <= 1'b0;
+    do reg_read(ADDR_STATUS, status); while (!status[2]);
+    events_idle();
+    reg_check(ADDR_MISMATCH, 32'd0);
+    reg_write(ADDR_MISMATCH, random_word(), 4'h0);
+    reg_check(ADDR_ID, ID_VALUE);
+    reg_check(ADDR_MISMATCH, 32'd0);
+    rst_n <= 1'b1;
+    repeat (12) @(posedge clk);
+    reg_check(ADDR_MISMATCH, 32'd0);
+    tag_events(1);
+    reg_check(ADDR_MISMATCH, 32'd1);
+
+    // reads in the first cycles after the core reset
+    for (int delay = 0; delay < 8; delay++) begin
+      tag_events(1);
+      core_reset_idle(8);
+      repeat (delay) @(posedge clk);
+      reg_check(ADDR_MISMATCH, 32'd0);
+    end
+
+    // start beats wait through the reset, so the event comes in its first cycles; the write starts up to
+    // 6 cycles before or after rst_n rises, with an ID read beside it
+    seen = '{default: 1'b0};
+    for (int phase = 0; phase < 2; phase++) begin
+      for (int delay = -6; delay <= 6; delay++) begin
+        wait_phase(phase);
+        rst_n <= 1'b0;
+        repeat (8) @(posedge clk);
+        events_idle();
+        @(posedge clk);
+        offer_start(1);
+        offer_start(0);
+        event_waiting = 0;
+        repeat (2) @(posedge clk);
+        counted_at = -1;
+        fork
+          begin
+            repeat (6 + delay) @(posedge clk);
+            fork
+              direct_write(ADDR_MISMATCH, random_word(), 4'hf, 0, response, response_at);
+              reg_check(ADDR_ID, ID_VALUE);
+            join
+          end
+          begin
+            repeat (6) @(posedge clk);
+            rst_n <= 1'b1;
+            for (int i = 0; i < 60 && counted_at < 0; i++) begin
+              @(posedge clk);
+              if (stream_ready(1)) counted_at = cycle - 1;
+            end
+          end
+        join
+        if (counted_at < 0) fail("no event after the core reset");
+        if (response != OKAY) fail($sformatf("write to MISMATCH around a core reset answered %0d", response));
+        repeat (4) @(posedge clk);
+        check_clear_outcome("clear and core reset", counted_at, response_at, seen);
+      end
+    end
+    check_clear_reach("clear and core reset", seen);
+  endtask
+
+  // MISMATCH keeps its count through a configuration reset, and requests offered as it ends are taken in the
+  // first cycle after it
+  task automatic clear_configuration_reset();
+    logic [31:0] data;
+    logic [31:0] count_before;
+    int response;
+    int read_response;
+    int response_at;
+    int read_at;
+    int released_at;
+    int outcomes [3];
+
+    tag_events(2);
+    reg_read(ADDR_MISMATCH, count_before);
+    cfg_reset(8);
+    released_at = cycle;
+    @(posedge cfg_clk);
+    direct_read(ADDR_MISMATCH, data, read_response, read_at);
+    note($sformatf("MISMATCH read taken %0d cycles after cfg_rst_n rose: %0d", read_at - released_at, data));
+    if (read_response != OKAY || data !== count_before) begin
+      fail($sformatf("MISMATCH read first after a configuration reset: 0x%08h, response %0d, expected 0x%08h",
+                     data, read_response, count_before));
+    end
+    reg_check(ADDR_ID, ID_VALUE);
+
+    // a write with an ID read beside it
+    tag_events(1);
+    cfg_reset(8);
+    @(posedge cfg_clk);
+    fork
+      direct_write(ADDR_MISMATCH, random_word(), 4'h0, 0, response, response_at);
+      direct_read(ADDR_ID, data, read_response, read_at);
+    join
+    if (response != OKAY) fail($sformatf("write to MISMATCH first after a configuration reset answered %0d", response));
+    if (read_response != OKAY || data !== ID_VALUE) fail($sformatf("ID read first after a configuration reset: 0x%08h", data));
+    reg_check(ADDR_MISMATCH, 32'd0);
+
+    // a write and a read of MISMATCH taken in the same cycle: the read sees the clear
+    tag_events(2);
+    reg_check(ADDR_MISMATCH, 32'd2);
+    cfg_reset(8);
+    released_at = cycle;
+    @(posedge cfg_clk);
+    fork
+      direct_write(ADDR_MISMATCH, random_word(), 4'hf, 0, response, response_at);
+      direct_read(ADDR_MISMATCH, data, read_response, read_at);
+    join
+    note($sformatf("MISMATCH write and read taken together %0d cycles after cfg_rst_n rose: read %0d", read_at - released_at, data));
+    if (read_at != response_at - 2) fail($sformatf("read taken at cycle %0d, write at %0d", read_at, response_at - 2));
+    if (response != OKAY || read_response != OKAY || data !== 32'd0) begin
+      fail($sformatf("MISMATCH read with its clear: 0x%08h, responses %0d and %0d", data, response, read_response));
+    end
+    reg_check(ADDR_MISMATCH, 32'd0);
+
+    // a write from 8 cycles after a configuration reset starts to 9 cycles before it clears MISMATCH if it is
+    // answered, and may clear it if not
+    outcomes = '{0, 0, 0};
+    for (int offset = -8; offset < 10; offset++) begin
+      tag_events(1);
+      reg_read(ADDR_MISMATCH, count_before);
+      fork
+        begin
+          if (offset < 0) repeat (-offset) @(posedge clk);
+          axil_write(ADDR_MISMATCH, random_word(), 4'hf, 0, response);
+        end
+        begin
+          if (offset > 0) repeat (offset) @(posedge clk);
+          cfg_reset(8);
+        end
+      join
+      repeat (6) @(posedge cfg_clk);
+      reg_read(ADDR_MISMATCH, data);
+      if (response == OKAY) outcomes[0]++;
+      else if (response == LOST && data === 32'd0) outcomes[1]++;
+      else if (response == LOST) outcomes[2]++;
+      if (!((response == OKAY && data === 32'd0) || (response == LOST && (data === count_before || data === 32'd0)))) begin
+        fail($sformatf("MISMATCH 0x%08h after a write answered %0d across a configuration reset, 0x%08h before",
+                       data, response, count_before));
+      end
+    end
+    note($sformatf("writes to MISMATCH across a configuration reset: %0d answered OKAY, %0d lost with MISMATCH cleared, %0d lost with it kept",
+                   outcomes[0], outcomes[1], outcomes[2]));
+    reg_check(ADDR_ID, ID_VALUE);
+  endtask
+
+  // after a burst, the stream with tready high is empty; one start beat on it leaves it the one that waits
+  task automatic events_settle();
+    int taken;
+    int s;
+    for (int round = 0; round < 2; round++) begin
+      do begin
+        taken = event_beats_taken;
+        repeat (8) @(posedge clk);
+      end while (event_beats_taken != taken);
+      if (round == 0) begin
+        if (stream_ready(0) == stream_ready(1)) fail("pass_tready and virt_tready alike after a burst of start beats");
+        s = stream_ready(0) ? 0 : 1;
+        offer_start(s);
+      end
+    end
+    if (stream_ready(s) || !stream_ready(1 - s)) fail("start beats not settled after a burst");
+    event_waiting = s;
+  endtask
+
+  // Saturation: every start beat taken in a burst is dropped as the older of a pair, but for the one that waits
+  // at the end, so MISMATCH counts one less than the beats taken since the core reset.
+  task automatic saturate_and_clear();
+    logic [31:0] data;
+    int taken;
+    int response;
+    int response_at;
+    @(posedge cfg_clk);
+    core_reset_idle(8);
+    repeat (12) @(posedge clk);
+    reg_check(ADDR_MISMATCH, 32'd0);
+    taken = event_beats_taken;
+    event_burst = 1'b1;
+    offer_start(0);
+    offer_start(1);
+    while (event_beats_taken - taken < 65530) @(posedge clk);
+    event_burst = 1'b0;
+    events_settle();
+    reg_check(ADDR_MISMATCH, event_beats_taken - taken - 1);
+    data = 32'd0;
+    for (int i = 0; i < 16 && data < 32'h0000_ffff; i++) begin
+      tag_events(1);
+      reg_read(ADDR_MISMATCH, data);
+      if (data !== event_beats_taken - taken - 1 && data !== 32'h0000_ffff) fail($sformatf("MISMATCH %0d near saturation", data));
+    end
+    note($sformatf("MISMATCH reached 0xffff after %0d dropped start beats", event_beats_taken - taken - 1));
+    if (event_beats_taken - taken - 1 != 65535) fail("MISMATCH saturated at another count than 65,535 events");
+    tag_events(3);
+    reg_check(ADDR_MISMATCH, 32'h0000_ffff);
+
+    wait_phase(1);
+    direct_write(ADDR_MISMATCH, random_word(), 4'h0, 0, response, response_at);
+    if (response != OKAY) fail($sformatf("write to a saturated MISMATCH answered %0d", response));
+    reg_check(ADDR_MISMATCH, 32'd0);
+    tag_events(1);
+    reg_check(ADDR_MISMATCH, 32'd1);
+  endtask
+
+  // MISMATCH counts a discarded mask tile and a zero-mask tile, and a clear leaves the display alone
+  task automatic clear_tiles();
+    reg_write(ADDR_CTRL, 32'd1);
+    for (int c = 6; c < 9; c++) begin
+      tag_content[case_tag(c)] = c;
+      isp_queue.push_back(isp_job(c, case_tag(c)));
+      mask_order.push_back(case_tag(c));
+    end
+    push_pixel_tile(case_tag(7));
+    expect_tile(case_tag(7), 7);
+    while (!(comp_beat >= 4000 && comp_tag == case_tag(7))) @(posedge clk);
+    reg_check(ADDR_MISMATCH, 32'd1);
+    reg_write(ADDR_MISMATCH, random_word(), 4'h0);
+    reg_check(ADDR_MISMATCH, 32'd0);
+    wait_outputs(7, 9);
+
+    // a pixel tile between the tags of two ISP tiles meets the newer mask
+    push_pixel_tile(case_tag(7) + 8'd1);
+    expect_tile(case_tag(7) + 8'd1, ZERO_MASK);
+    push_pixel_tile(case_tag(8));
+    expect_tile(case_tag(8), 8);
+    wait_outputs(9, 9);
+    repeat (50) @(posedge clk);
+    reg_check(ADDR_MISMATCH, 32'd1);
+    reg_check(ADDR_TILES, 32'd3);
+    reg_write(ADDR_CTRL, 32'd0);
+    wait_window_open(2000);
+    reg_write(ADDR_MISMATCH, 32'd0, 4'h0);
+    reg_check(ADDR_MISMATCH, 32'd0);
+  endtask
+
+  task automatic run_mismatch_clear();
+    if (case_tiles < 9 || case_tag(8) != case_tag(7) + 8'd2) begin
+      fail("the MISMATCH steps need tiles 6 to 8 of case mismatch_clear/no_return (+cases=tests/cases/mismatch_clear/)");
+      return;
+    end
+    note("MISMATCH and its clear");
+    clear_tiles();
+    clear_phases();
+    clear_meets_event();
+    clear_core_reset();
+    clear_configuration_reset();
+    saturate_and_clear();
+
+    note("both resets");
+    both_resets(0);
+    repeat (12) @(posedge clk);
+    check_register_defaults();
+    reg_check(ADDR_STATUS, STATUS_WINDOW_OPEN);
   endtask
 
   // main
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -95,6 +95,10 @@
      - mixed
      - all three tiles bit-exact with odd and changing channel counts, settings scrambled after each first ISP beat; both cycle counts of every tile
      - R6
+   * - ``+test=no_return +cases=tests/cases/mismatch_clear/``
+     - mismatch_clear/no_return
+     - six tiles with pixels at depth 0, with a core reset, a configuration reset and both resets between tiles and the ID read after each; then MISMATCH: a discarded mask and a zero-mask tile counted, a write during a display, writes at both phases of ``clk`` in every order and with any strobes, an event at each clk offset from a write, writes during a core reset and around its end with an event in its first cycle, reads and writes taken in the first cycle after a configuration reset, writes cut by a configuration reset, and 65,535 events to saturation, then a clear
+     -
 
 The tile time follows the channel counts (40,216 cycles at 16 channels, 13,475 at 8).
 Only the workload run computes full16 tiles. The reset, protocol and pairing runs use the seam case, whose tiles have 8 channels, because their checks do not depend on the channel count.
