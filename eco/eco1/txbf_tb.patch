--- a/tb/txbf_tb.sv
+++ b/tb/txbf_tb.sv
@@ -10,10 +10,12 @@
   localparam logic [15:0] ADDR_FB_STATUS    = 16'h0020;
   localparam logic [15:0] ADDR_FB_EVENTS    = 16'h0024;
   localparam logic [15:0] ADDR_FB_COUNT     = 16'h0028;
+  localparam logic [15:0] ADDR_CSD_SHIFT    = 16'h0030;
   localparam logic [15:0] ADDR_STORE_ENTRY  = 16'h0040;
   localparam logic [15:0] ADDR_STORE_DATA   = 16'h0080;
   localparam logic [15:0] ADDR_RU_MAP       = 16'h0100;
   localparam logic [31:0] ID_VALUE          = 32'h5458_4246;
+  localparam logic [7:0]  VERSION           = 8'd2;
 
   localparam logic [1:0] MAPPER  = 2'd0;
   localparam logic [1:0] DECODER = 2'd1;
@@ -51,6 +53,7 @@
   localparam int     FIFO_SIZE      = 16384;
   localparam int     WAIT_LIMIT     = 40000;   // core cycles for any one wait
   localparam longint WATCHDOG_EDGES = 200000;
+  localparam longint SATURATE_EDGES = 5000000;   // fb_saturate, 65,535 decoded reports at 50 cycles
   localparam longint NEVER          = 64'h3fff_ffff_ffff_ffff;
 
   // DUT PORTS
@@ -743,6 +746,8 @@
       fail("unknown rresp");
   endtask
 
+  longint watchdog_edges = WATCHDOG_EDGES;
+
   // CYCLE SCHEDULER
   // Inputs change at the falling edge of core_clk and the ports are sampled a quarter period
   // later, so both stay clear of the rising edges. AXI works only on falling edges that
@@ -756,7 +761,7 @@
     if (axi_turn)
       drive_axi();
     #(quarter_ns);
-    if (edge_count > WATCHDOG_EDGES)
+    if (edge_count > watchdog_edges)
       fail("watchdog");
     check_known();
     sample_chain(edge_count + 1);
@@ -944,7 +949,7 @@
     read_expect(ADDR_ID, ID_VALUE, 32'hffff_ffff);
     read_register(ADDR_CONFIG, config_word);
     lanes = int'(config_word[3:0]);
-    if (config_word[31:24] != 8'd1 || config_word[23:4] != 0 || lanes < 3 || lanes > 8)
+    if (config_word[31:24] != VERSION || config_word[23:4] != 0 || lanes < 3 || lanes > 8)
       fail($sformatf("CONFIG reads %h", config_word));
     slot_cycles = (16 + lanes - 1) / lanes;
   endtask
@@ -1670,7 +1675,7 @@
       if (waited > WAIT_LIMIT)
         fail("read offered during the core reset never answered");
     end
-    if (rd_resp != OKAY || rd_data[31:24] != 8'd1 || int'(rd_data[3:0]) != lanes)
+    if (rd_resp != OKAY || rd_data[31:24] != VERSION || int'(rd_data[3:0]) != lanes)
       fail($sformatf("read offered during the core reset gave response %0d data %h", rd_resp, rd_data));
     finish_pass();
 
@@ -1779,7 +1784,7 @@
       if (waited > WAIT_LIMIT)
         fail("read offered at the end of the second AXI reset never answered");
     end
-    if (rd_resp != OKAY || rd_data[31:24] != 8'd1 || int'(rd_data[3:0]) != lanes)
+    if (rd_resp != OKAY || rd_data[31:24] != VERSION || int'(rd_data[3:0]) != lanes)
       fail($sformatf("read after the AXI reset gave response %0d data %h", rd_resp, rd_data));
     finish_pass();
     run_script();
@@ -1918,6 +1923,473 @@
     run_script();
   endtask
 
+  // FEEDBACK COUNT SATURATION
+  // The vectors hold three units: the shortest valid report, one short report, and a burst of
+  // short reports, each of which is dropped at the beat that carries it.
+  localparam int COUNT_LIMIT = 65535;
+  localparam int READ_OFFSET_FIRST = 36;   // AR edge less the report's header edge
+  localparam int READ_OFFSET_LAST = 56;
+  localparam int RESET_OFFSET_LAST = 56;   // core edges from a report's header to the reset
+  localparam int RESET_WATCH = 80;         // core edges of FB_COUNT reads after a core reset
+
+  int valid_first = 0;
+  int valid_last = 0;
+  int short_beat = 0;
+  int burst_first = 0;
+  int burst_last = 0;
+  int decoded_total = 0;   // reports since the last core reset
+  int dropped_total = 0;
+  int decoded_edge_offset = -1;   // read offsets performed at the edges where the counts step
+  int dropped_edge_offset = -1;
+
+  function automatic int unit_last(input int first);
+    int last = first;
+    while (last < fb_count && !fb_mem[last][66])
+      last++;
+    return last;
+  endfunction
+
+  function automatic logic [31:0] expected_counts();
+    int decoded = decoded_total > COUNT_LIMIT ? COUNT_LIMIT : decoded_total;
+    int dropped = dropped_total > COUNT_LIMIT ? COUNT_LIMIT : dropped_total;
+    return {16'(dropped), 16'(decoded)};
+  endfunction
+
+  task automatic send_beats(input int first, input int last, input int times);
+    for (int round = 0; round < times; round++) begin
+      fb_next = first;
+      fb_stop = last;
+      wait_fb_sent();
+    end
+  endtask
+
+  task automatic send_valid(input int count);
+    send_beats(valid_first, valid_last, count);
+    decoded_total += count;
+  endtask
+
+  task automatic send_dropped(input int count);
+    int burst = burst_last - burst_first + 1;
+    send_beats(burst_first, burst_last, count / burst);
+    send_beats(short_beat, short_beat, count % burst);
+    dropped_total += count;
+  endtask
+
+  // FB_COUNT is read once the ingest and the decoder are idle, so that a report still in the
+  // decoder cannot let a wrapped count pass for a saturated one.
+  task automatic check_counts(input string step);
+    logic [31:0] status;
+    logic [31:0] count;
+    int polls = 0;
+    forever begin
+      read_register(ADDR_FB_STATUS, status);
+      if (status[2:0] == 3'b000)
+        break;
+      polls++;
+      if (polls > 2000)
+        fail($sformatf("%s: the feedback path never became idle, FB_STATUS %h", step, status));
+    end
+    read_register(ADDR_FB_COUNT, count);
+    if (count !== expected_counts())
+      fail($sformatf("%s: FB_COUNT %h, expected %h after %0d decoded and %0d dropped reports",
+                     step, count, expected_counts(), decoded_total, dropped_total));
+    $display("%s: FB_COUNT %h", step, count);
+  endtask
+
+  task automatic check_events(input logic [1:0] expected, input string step);
+    logic [31:0] events;
+    read_register(ADDR_FB_EVENTS, events);
+    if (events !== {30'd0, expected})
+      fail($sformatf("%s: FB_EVENTS %h, expected %h", step, events, expected));
+    write_expect(ADDR_FB_EVENTS, 32'h3, OKAY);
+  endtask
+
+  // A count from a report killed by the reset would arrive well after the first read, so
+  // FB_COUNT is read from the first cycle after the release until RESET_WATCH edges later.
+  task automatic watch_after_reset(input string step, input longint release_edge);
+    logic [31:0] count;
+    int waited = 0;
+    start_read(ADDR_FB_COUNT, 0);
+    while (rd_busy) begin
+      @(posedge core_clk);
+      waited++;
+      if (waited > WAIT_LIMIT)
+        fail($sformatf("%s: FB_COUNT read after the core reset never answered", step));
+    end
+    if (rd_resp != OKAY || rd_data != 32'h0)
+      fail($sformatf("%s: FB_COUNT read from the first cycle after the core reset gave response %0d data %h",
+                     step, rd_resp, rd_data));
+    while (r_edge < release_edge + RESET_WATCH) begin
+      read_register(ADDR_FB_COUNT, count);
+      if (count !== 32'h0)
+        fail($sformatf("%s: FB_COUNT %h, %0d edges after the core reset", step, count, r_edge - release_edge));
+    end
+    read_expect(ADDR_FB_EVENTS, 32'h0, 32'hffff_ffff);
+  endtask
+
+  // A core reset while a burst of short reports is being counted, with the burst stopped during
+  // the reset. The owner is MAPPER afterwards.
+  task automatic reset_during_burst(input string step);
+    int waited = 0;
+    fb_next = burst_first;
+    fb_stop = burst_last;
+    while (fb_next < burst_first + 100) begin
+      @(posedge core_clk);
+      waited++;
+      if (waited > WAIT_LIMIT)
+        fail($sformatf("%s: burst not taken", step));
+    end
+    assert_core_reset();
+    while (edge_count < core_logic_first)
+      @(posedge core_clk);
+    fb_next = fb_stop + 1;
+    cycles(8);
+    release_core_reset();
+    watch_after_reset(step, edge_count);
+    $display("%s: FB_COUNT 0 from the first cycle after the core reset to edge %0d", step, r_edge);
+    decoded_total = 0;
+    dropped_total = 0;
+    read_expect(ADDR_CONFIG, {VERSION, 20'd0, 4'(lanes)}, 32'hffff_ffff);
+  endtask
+
+  // A core reset at each edge from a report's header to past the edge at which the report is
+  // counted. The source stops during the reset and sends the rest of the report after it,
+  // which the ingest discards, so both counts and events stay zero.
+  task automatic reset_sweep();
+    int tail;
+    longint header_edge;
+    for (int offset = 0; offset <= RESET_OFFSET_LAST; offset++) begin
+      set_owner(DECODER);
+      @(posedge core_clk);
+      header_edge = edge_count + 1;
+      fb_next = valid_first;
+      fb_stop = valid_last;
+      while (edge_count < header_edge + offset)
+        @(posedge core_clk);
+      if (fb_header_edge != header_edge)
+        fail($sformatf("report header taken at edge %0d, not %0d", fb_header_edge, header_edge));
+      tail = fb_next;
+      fb_next = fb_stop + 1;
+      assert_core_reset();
+      while (edge_count < core_logic_first)
+        @(posedge core_clk);
+      cycles(4);
+      release_core_reset();
+      fb_next = tail;
+      decoded_total = 0;
+      dropped_total = 0;
+      watch_after_reset($sformatf("core reset at header edge + %0d", offset), edge_count);
+      wait_fb_sent();
+      read_expect(ADDR_FB_STATUS, 32'h0, 32'hffff_ffff);
+    end
+    $display("core reset 0 to %0d edges after a report's header: FB_COUNT and FB_EVENTS 0 for %0d edges after each",
+             RESET_OFFSET_LAST, RESET_WATCH);
+  endtask
+
+  // A report with a short report offered behind it, and one FB_COUNT read whose AR transfers
+  // offset edges after the report's header. The ingest keeps fb_ready low while a report is
+  // held, so the short report is taken at the first edge after the decoded report is counted
+  // and the two counts never step in the same cycle.
+  task automatic pair_read(input int offset, output logic [31:0] value);
+    longint header_edge;
+    int waited = 0;
+    @(posedge core_clk);
+    if ((edge_count + 1 + offset) % 2 == 0)   // AR transfers on odd edges
+      @(posedge core_clk);
+    header_edge = edge_count + 1;
+    fb_next = valid_first;
+    fb_stop = short_beat;
+    @(posedge core_clk);
+    if (fb_header_edge != header_edge)
+      fail($sformatf("report header taken at edge %0d, not %0d", fb_header_edge, header_edge));
+    while (edge_count < header_edge + offset - 1)
+      @(posedge core_clk);
+    start_read(ADDR_FB_COUNT, 0);
+    while (rd_busy || fb_next <= fb_stop) begin
+      @(posedge core_clk);
+      waited++;
+      if (waited > WAIT_LIMIT)
+        fail("report pair or its FB_COUNT read never finished");
+    end
+    if (ar_edge != header_edge + offset || rd_resp != OKAY)
+      fail($sformatf("FB_COUNT read with AR at edge %0d, planned %0d, gave response %0d",
+                     ar_edge, header_edge + offset, rd_resp));
+    value = rd_data;
+    decoded_total++;
+    dropped_total++;
+    cycles(8);
+  endtask
+
+  // The read moves one edge at a time across both count edges of a pair. Each read returns the
+  // counts from before the pair, after its decoded report or after both, in that order. The
+  // last read that shows a count's old value is the one performed at the edge where it steps.
+  task automatic read_sweep();
+    logic [31:0] snapshot [0:2];
+    logic [31:0] value;
+    int stage = 0;
+    int found;
+    for (int offset = READ_OFFSET_FIRST; offset <= READ_OFFSET_LAST; offset++) begin
+      snapshot[0] = expected_counts();
+      pair_read(offset, value);
+      snapshot[2] = expected_counts();
+      snapshot[1] = {snapshot[0][31:16], snapshot[2][15:0]};
+      found = -1;
+      for (int index = 2; index >= stage; index--)
+        if (value === snapshot[index])
+          found = index;
+      if (found < 0)
+        fail($sformatf("FB_COUNT read %0d edges after the header gave %h, expected %h, %h or %h after the last read",
+                       offset, value, snapshot[0], snapshot[1], snapshot[2]));
+      if (found == 0)
+        decoded_edge_offset = offset;
+      if (found <= 1)
+        dropped_edge_offset = offset;
+      if (offset == READ_OFFSET_FIRST && found != 0)
+        fail($sformatf("first read of the sweep already shows a new count, FB_COUNT %h", value));
+      stage = found;
+    end
+    if (stage != 2)
+      fail($sformatf("last read of the sweep shows an old count, FB_COUNT %h", value));
+    $display("reads with AR %0d and %0d edges after the header are performed at the edges where the decoded and the dropped count step, %0d edges apart",
+             decoded_edge_offset, dropped_edge_offset, dropped_edge_offset - decoded_edge_offset);
+  endtask
+
+  task automatic saturated_sweep();
+    logic [31:0] value;
+    for (int offset = READ_OFFSET_FIRST; offset <= READ_OFFSET_LAST; offset++) begin
+      pair_read(offset, value);
+      if (value !== 32'hffff_ffff)
+        fail($sformatf("FB_COUNT read %0d edges after the header of a pair at 65,535 gave %h", offset, value));
+      check_events(2'b11, $sformatf("pair at 65,535 read %0d edges after the header", offset));
+    end
+    $display("reads with AR %0d to %0d edges after the header of a pair at 65,535: FB_COUNT ffffffff",
+             READ_OFFSET_FIRST, READ_OFFSET_LAST);
+  endtask
+
+  // REGISTER WINDOW, SHIFTS AND RESETS
+  task automatic random_entry(output logic [383:0] word);
+    logic [31:0] part;
+    for (int index = 0; index < 12; index++) begin
+      next_random(part);
+      word[32 * index +: 32] = part;
+    end
+  endtask
+
+  task automatic expect_entry(input logic [8:0] entry, input logic [383:0] expected, input string step);
+    logic [383:0] word;
+    window_read(entry, word);
+    if (word !== expected)
+      fail($sformatf("%s: entry %0d reads %h, expected %h", step, entry, word, expected));
+  endtask
+
+  task automatic expect_capture(input logic [383:0] expected, input string step);
+    logic [31:0] data;
+    for (int index = 1; index < 12; index++) begin
+      read_register(ADDR_STORE_DATA + 16'(4 * index), data);
+      if (data !== expected[32 * index +: 32])
+        fail($sformatf("%s: STORE_DATA[%0d] reads %h, expected %h", step, index, data, expected[32 * index +: 32]));
+    end
+  endtask
+
+  task automatic pulse_axi_reset();
+    assert_axi_reset();
+    cycles(10);
+    release_axi_reset();
+  endtask
+
+  // Each shift is written alone and all four are read back, so a write that also lands in
+  // another shift shows.
+  task automatic shift_writes();
+    logic [10:0] shifts [4] = '{11'h0a5, 11'h15a, 11'h2c3, 11'h43c};
+    for (int chain = 0; chain < 4; chain++)
+      write_expect(ADDR_CSD_SHIFT + 16'(4 * chain), {21'd0, shifts[chain]}, OKAY);
+    for (int chain = 0; chain < 4; chain++) begin
+      shifts[chain] = ~shifts[chain];
+      write_expect(ADDR_CSD_SHIFT + 16'(4 * chain), {21'd0, shifts[chain]}, OKAY);
+      for (int other = 0; other < 4; other++)
+        read_expect(ADDR_CSD_SHIFT + 16'(4 * other), {21'd0, shifts[other]}, 32'hffff_ffff);
+    end
+  endtask
+
+  // Words 1 to 11 come from the read capture, which a new STORE_ENTRY leaves as it is and an
+  // AXI reset clears.
+  task automatic capture_cases();
+    logic [383:0] first;
+    logic [383:0] second;
+    random_entry(first);
+    random_entry(second);
+    window_write(9'd200, first);
+    window_write(9'd201, second);
+
+    expect_entry(9'd200, first, "entry 200");
+    write_expect(ADDR_STORE_ENTRY, 32'd201, OKAY);
+    expect_capture(first, "capture of entry 200 with STORE_ENTRY at 201");
+
+    pulse_axi_reset();
+    read_expect(ADDR_STORE_ENTRY, 32'd0, 32'hffff_ffff);
+    expect_capture('0, "capture after an AXI reset");
+    expect_entry(9'd201, second, "entry 201 after an AXI reset");
+  endtask
+
+  // The last access before an AXI reset must be performed once. It is a commit of word 11,
+  // because a second commit would write entry 0, where the reset moves STORE_ENTRY. The commit
+  // is the second access after an AXI reset in one round and the third in the other, so that
+  // both an even and an odd count of accesses lead up to the next reset.
+  task automatic commit_before_axi_reset();
+    logic [383:0] entry_zero;
+    logic [31:0]  last_word;
+    random_entry(entry_zero);
+    window_write(9'd0, entry_zero);
+    for (int extra = 0; extra < 2; extra++) begin
+      pulse_axi_reset();
+      for (int count = 0; count < extra; count++)
+        read_expect(ADDR_ID, ID_VALUE, 32'hffff_ffff);
+      next_random(last_word);
+      write_expect(ADDR_STORE_ENTRY, 32'(300 + extra), OKAY);
+      write_expect(ADDR_STORE_DATA + 16'd44, last_word, OKAY);
+      pulse_axi_reset();
+      expect_entry(9'(300 + extra), {last_word, 352'd0}, "word 11 alone committed after an AXI reset");
+      expect_entry(9'd0, entry_zero, "entry 0 after a commit followed by an AXI reset");
+    end
+  endtask
+
+  // A tone offered through a core reset transfers at E + 4, one edge after the port window.
+  // The read capture still holds entry 0 from the step before and must read as zero after the
+  // reset.
+  task automatic core_reset_cases();
+    int waited = 0;
+    int accepted;
+    set_owner(MAPPER);
+    assert_core_reset();
+    while (edge_count < core_logic_first)
+      @(posedge core_clk);
+
+    accepted = tones_accepted;
+    start_pass();
+    cycles(4);
+    release_core_reset();
+    while (tones_accepted == accepted) begin
+      @(posedge core_clk);
+      waited++;
+      if (waited > WAIT_LIMIT)
+        fail("tone offered through a core reset never taken");
+    end
+    if (tone_in_edge != core_port_last + 1)
+      fail($sformatf("tone offered through a core reset transferred at edge %0d, not %0d",
+                     tone_in_edge, core_port_last + 1));
+    finish_pass();
+
+    set_owner(HOST);
+    expect_capture('0, "capture after a core reset");
+  endtask
+
+  task automatic register_cases();
+    set_owner(HOST);
+    shift_writes();
+    capture_cases();
+    commit_before_axi_reset();
+    core_reset_cases();
+    $display("shift writes, read capture, commit before an AXI reset and a tone through a core reset checked");
+  endtask
+
+  task automatic test_fb_saturate();
+    logic [31:0] status;
+    logic [31:0] value;
+    watchdog_edges = SATURATE_EDGES;
+    load_reports();
+    load_tones();
+    valid_first = 1;
+    valid_last = unit_last(valid_first);
+    short_beat = valid_last + 1;
+    burst_first = short_beat + 1;
+    burst_last = unit_last(burst_first);
+    if (unit_last(short_beat) != short_beat || burst_last != fb_count)
+      fail("fb_saturate vectors do not hold a report, a short report and a burst");
+    start_run();
+
+    // version 2, both counts at zero
+    read_expect(ADDR_CONFIG, {VERSION, 20'd0, 4'(lanes)}, 32'hffff_ffff);
+    check_counts("after the first reset");
+
+    // register logic beside the counts
+    register_cases();
+
+    // reads across the count edges of a report pair
+    set_owner(DECODER);
+    read_sweep();
+    check_counts("after the read sweep");
+
+    // core reset at every edge of a report
+    reset_sweep();
+    set_owner(DECODER);
+    send_valid(1);
+    check_counts("report after the resets");
+
+    // core reset in mid-count
+    send_dropped(300);
+    check_counts("before the core reset");
+    reset_during_burst("mid-count");
+    check_counts("after the core reset in mid-count");
+    send_dropped(1);
+    check_counts("first report after the core reset");
+
+    // reads performed at the edges of each count's step from 65,534 to 65,535
+    set_owner(DECODER);
+    send_dropped(COUNT_LIMIT - 2 - dropped_total);
+    send_valid(COUNT_LIMIT - 1 - decoded_total);
+    check_counts("decoded count at 65,534, dropped count at 65,533");
+    write_expect(ADDR_FB_EVENTS, 32'h3, OKAY);
+    pair_read(decoded_edge_offset, value);
+    if (value !== 32'hfffd_fffe)
+      fail($sformatf("read performed at the decoded count's step to 65,535: FB_COUNT %h, expected fffdfffe", value));
+    check_counts("decoded report ending at 65,534");
+    check_events(2'b11, "decoded report ending at 65,534");
+    pair_read(dropped_edge_offset, value);
+    if (value !== 32'hfffe_ffff)
+      fail($sformatf("read performed at the dropped count's step to 65,535: FB_COUNT %h, expected fffeffff", value));
+    check_counts("dropped report ending at 65,534");
+    check_events(2'b11, "dropped report ending at 65,534, decoded report at 65,535");
+
+    // both counts held, with reads at every edge of a pair and the events of single reports
+    saturated_sweep();
+    send_valid(1);
+    check_counts("decoded report with both counts at 65,535");
+    check_events(2'b01, "decoded report with both counts at 65,535");
+    send_dropped(1);
+    check_counts("dropped report with both counts at 65,535");
+    check_events(2'b10, "dropped report with both counts at 65,535");
+    for (int round = 0; round < 8; round++) begin
+      send_valid(1);
+      send_dropped(1);
+    end
+    send_dropped(600);
+    check_counts("both counts beyond 65,535");
+    reset_during_burst("both saturated");
+    check_counts("after the core reset with both counts saturated");
+
+    // dropped count alone, with a report ending at 65,534 and one ending at 65,535
+    set_owner(DECODER);
+    send_valid(1);
+    send_dropped(COUNT_LIMIT - 1 - dropped_total);
+    check_counts("dropped count at 65,534");
+    write_expect(ADDR_FB_EVENTS, 32'h3, OKAY);
+    send_dropped(1);
+    check_counts("dropped report ending at 65,534");
+    check_events(2'b10, "dropped report ending at 65,534");
+    send_dropped(1);
+    check_counts("dropped report ending at 65,535");
+    check_events(2'b10, "dropped report ending at 65,535");
+    read_register(ADDR_FB_STATUS, status);
+    if (status[6:4] != 3'd5)
+      fail($sformatf("FB_STATUS %h after a short report, expected code 5", status));
+    send_dropped(1000);
+    check_counts("dropped count beyond 65,535");
+
+    // a core reset clears a saturated count
+    reset_during_burst("saturated");
+    check_counts("after the core reset at 65,535");
+  endtask
+
   // MAIN
   initial begin
     int seed;
@@ -1977,6 +2449,8 @@
       test_axi_reset();
     else if (test_name == "axi")
       test_axi();
+    else if (test_name == "fb_saturate")
+      test_fb_saturate();
     else
       fail($sformatf("unknown test %s", test_name));
 
