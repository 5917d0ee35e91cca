--- a/tb/txbf_tb.sv
+++ b/tb/txbf_tb.sv
@@ -15,7 +15,7 @@
   localparam logic [15:0] ADDR_STORE_DATA   = 16'h0080;
   localparam logic [15:0] ADDR_RU_MAP       = 16'h0100;
   localparam logic [31:0] ID_VALUE          = 32'h5458_4246;
-  localparam logic [7:0]  VERSION           = 8'd2;
+  localparam logic [7:0]  VERSION           = 8'd3;
 
   localparam logic [1:0] MAPPER  = 2'd0;
   localparam logic [1:0] DECODER = 2'd1;
@@ -2390,9 +2390,140 @@
     check_counts("after the core reset at 65,535");
   endtask
 
+  // REPORT GRID
+  // A full-band report at base 0 and one tone on each subcarrier that it carries, so every tone
+  // must be steered by its own group's matrix.
+  task automatic test_report_grid();
+    logic [31:0] events;
+    int polls = 0;
+    load_reports();
+    load_script();
+    load_tones();
+    start_run();
+    set_owner(DECODER);
+    send_unit();
+    forever begin
+      read_register(ADDR_FB_EVENTS, events);
+      if (events[1])
+        fail($sformatf("full-band report dropped, FB_EVENTS %h", events));
+      if (events[0])
+        break;
+      polls++;
+      if (polls > 2000)
+        fail($sformatf("full-band report never decoded, FB_EVENTS %h", events));
+    end
+    run_script();
+    ready_mode = READY_HIGH;
+    send_pass();
+  endtask
+
+  // TEST SELECTION
+  task automatic run_test();
+    if (test_name == "workload")
+      test_workload();
+    else if (test_name == "report_load")
+      test_report_load();
+    else if (test_name == "stalls")
+      test_stalls();
+    else if (test_name == "codebooks")
+      test_codebooks();
+    else if (test_name == "ru_map")
+      test_ru_map();
+    else if (test_name == "host_store")
+      test_host_store();
+    else if (test_name == "owner")
+      test_owner();
+    else if (test_name == "bad_reports")
+      test_bad_reports();
+    else if (test_name == "core_reset")
+      test_core_reset();
+    else if (test_name == "axi_reset")
+      test_axi_reset();
+    else if (test_name == "axi")
+      test_axi();
+    else if (test_name == "fb_saturate")
+      test_fb_saturate();
+    else if (test_name == "report_grid")
+      test_report_grid();
+    else
+      fail($sformatf("unknown test %s", test_name));
+  endtask
+
+  task automatic end_test();
+    // nothing may come out after the last expected sample
+    cycles(40);
+    if (fifo_head != fifo_tail)
+      fail("samples still outstanding at the end");
+    $display("checked %0d chain samples of %0d tones, %0d feedback beats, %0d AXI accesses, L = %0d",
+             out_count, tones_accepted, fb_beats_sent, axi_accesses, lanes);
+  endtask
+
+  // SECOND TEST
+  // Both resets are applied again and the bench state that a test starts from is set back, so
+  // the second test of a run depends on nothing that the first left behind.
+  task automatic restart_run(input logic [31:0] random_start);
+    assert_core_reset();
+    assert_axi_reset();
+    response_grace_until = -1;
+    watchdog_edges = edge_count + WATCHDOG_EDGES;
+
+    // scoreboard
+    fifo_head = 0;
+    fifo_tail = 0;
+    latency_max = 0;
+    first_in_edge = -1;
+    first_out_edge = -1;
+    last_out_edge = -1;
+    out_count = 0;
+    tones_accepted = 0;
+    axi_accesses = 0;
+
+    // tone and feedback drivers
+    tone_next = 1;
+    tone_stop = 0;
+    tone_offer = 0;
+    tone_gap = 0;
+    tone_blocked = 0;
+    tone_ready_watch = 0;
+    tone_ready_edge = -1;
+    tone_in_edge = -1;
+    fb_next = 1;
+    fb_stop = 0;
+    fb_offer = 0;
+    fb_gap = 0;
+    fb_beats_sent = 0;
+    fb_header_edge = -1;
+    fb_last_edge = -1;
+    fb_ready_edge = -1;
+    fb_watch_ready = 0;
+
+    // chain_ready patterns
+    ready_mode = READY_HIGH;
+    ready_count = 0;
+    ready_length = 1;
+    ready_phase = 0;
+    slot_cycles = 4;
+
+    // script, units, passes and counts
+    script_next = 1;
+    fb_unit_next = 1;
+    tone_pass_next = 1;
+    decoded_total = 0;
+    dropped_total = 0;
+
+    // A run alone starts before an odd edge with the generator just seeded. The second test
+    // starts at the same point, so it draws the random numbers at the edges that it would alone.
+    do
+      @(negedge core_clk);
+    while (edge_count[0]);
+    #(quarter_ns);
+    rng_state = random_start;
+  endtask
+
   // MAIN
   initial begin
     int seed;
+    logic [31:0] random_start;
     core_rst_n = 1'b0;
     axi_rst_n = 1'b0;
     open_core_windows();
@@ -2423,43 +2554,20 @@
     rng_state = 32'h9e37_79b9 ^ seed;
     if (rng_state == 0)
       rng_state = 32'h1;
+    random_start = rng_state;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "none";
     wait (clocks_set);
+    run_test();
+    end_test();
 
-    if (test_name == "workload")
-      test_workload();
-    else if (test_name == "report_load")
-      test_report_load();
-    else if (test_name == "stalls")
-      test_stalls();
-    else if (test_name == "codebooks")
-      test_codebooks();
-    else if (test_name == "ru_map")
-      test_ru_map();
-    else if (test_name == "host_store")
-      test_host_store();
-    else if (test_name == "owner")
-      test_owner();
-    else if (test_name == "bad_reports")
-      test_bad_reports();
-    else if (test_name == "core_reset")
-      test_core_reset();
-    else if (test_name == "axi_reset")
-      test_axi_reset();
-    else if (test_name == "axi")
-      test_axi();
-    else if (test_name == "fb_saturate")
-      test_fb_saturate();
-    else
-      fail($sformatf("unknown test %s", test_name));
-
-    // nothing may come out after the last expected sample
-    cycles(40);
-    if (fifo_head != fifo_tail)
-      fail("samples still outstanding at the end");
-    $display("checked %0d chain samples of %0d tones, %0d feedback beats, %0d AXI accesses, L = %0d",
-             out_count, tones_accepted, fb_beats_sent, axi_accesses, lanes);
+    // second test after a core and an AXI reset
+    if ($value$plusargs("then=%s", test_name)) begin
+      restart_run(random_start);
+      $display("test %s after a core and an AXI reset", test_name);
+      run_test();
+      end_test();
+    end
     if (!failed)
       $display("BENCH PASS");
     $finish;
