`timescale 1ns/1ps

module txbf_tb;

  // REGISTER MAP
  localparam logic [15:0] ADDR_ID           = 16'h0000;
  localparam logic [15:0] ADDR_CONFIG       = 16'h0004;
  localparam logic [15:0] ADDR_OWNER_CTRL   = 16'h0010;
  localparam logic [15:0] ADDR_OWNER_STATUS = 16'h0014;
  localparam logic [15:0] ADDR_FB_STATUS    = 16'h0020;
  localparam logic [15:0] ADDR_FB_EVENTS    = 16'h0024;
  localparam logic [15:0] ADDR_FB_COUNT     = 16'h0028;
  localparam logic [15:0] ADDR_STORE_ENTRY  = 16'h0040;
  localparam logic [15:0] ADDR_STORE_DATA   = 16'h0080;
  localparam logic [15:0] ADDR_RU_MAP       = 16'h0100;
  localparam logic [31:0] ID_VALUE          = 32'h5458_4246;

  localparam logic [1:0] MAPPER  = 2'd0;
  localparam logic [1:0] DECODER = 2'd1;
  localparam logic [1:0] HOST    = 2'd2;

  localparam logic [1:0] OKAY   = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  // script operations
  localparam int OP_WRITE        = 0;
  localparam int OP_READ         = 1;
  localparam int OP_WRITE_SLVERR = 2;
  localparam int OP_READ_SLVERR  = 3;
  localparam int OP_WRITE_DECERR = 4;
  localparam int OP_READ_DECERR  = 5;
  localparam int OP_WRITE_STROBE = 6;
  localparam int OP_OWNER        = 7;
  localparam int OP_READ_MASKED  = 8;
  localparam int OP_MASK         = 14;
  localparam int OP_END          = 15;

  // chain_ready patterns
  localparam int READY_LOW        = 0;
  localparam int READY_HIGH       = 1;
  localparam int READY_RANDOM     = 2;
  localparam int READY_SWEEP      = 3;
  localparam int READY_WAIT_VALID = 4;
  localparam int READY_AFTER_TONE = 5;

  // owner write against a decoder start
  localparam int OWNER_SWEEP_FIRST = -12;   // last beat edge less the W edge, first step
  localparam int OWNER_SWEEP_STEPS = 25;    // one report each in the vectors

  localparam int     FIFO_SIZE      = 16384;
  localparam int     WAIT_LIMIT     = 40000;   // core cycles for any one wait
  localparam longint WATCHDOG_EDGES = 200000;
  localparam longint NEVER          = 64'h3fff_ffff_ffff_ffff;

  // DUT PORTS
  logic         core_clk;
  logic         axi_clk;
  logic         core_rst_n;
  logic         axi_rst_n;
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

  logic         tone_valid;
  wire          tone_ready;
  logic [95:0]  tone_data;
  logic [10:0]  tone_index;

  logic         fb_valid;
  wire          fb_ready;
  logic [63:0]  fb_data;
  logic         fb_first;
  logic         fb_last;

  wire          chain_valid;
  wire  [111:0] chain_data;
  logic         chain_ready;

  logic         s_axi_awvalid;
  wire          s_axi_awready;
  logic [15:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  wire          s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  wire          s_axi_bvalid;
  logic         s_axi_bready;
  wire  [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  wire          s_axi_arready;
  logic [15:0]  s_axi_araddr;
  wire          s_axi_rvalid;
  logic         s_axi_rready;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;

  txbf dut (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .tone_valid    (tone_valid),
    .tone_ready    (tone_ready),
    .tone_data     (tone_data),
    .tone_index    (tone_index),
    .fb_valid      (fb_valid),
    .fb_ready      (fb_ready),
    .fb_data       (fb_data),
    .fb_first      (fb_first),
    .fb_last       (fb_last),
    .chain_valid   (chain_valid),
    .chain_data    (chain_data),
    .chain_ready   (chain_ready),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  // CLOCKS
  real    period_ns = 0.941;
  real    high_ns;
  real    low_ns;
  real    quarter_ns;
  real    eighth_ns;
  longint edge_count = 0;   // core rising edges so far
  bit     clocks_set = 0;

  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;
    quarter_ns = (period_ps / 4) / 1000.0;
    eighth_ns = (period_ps / 8) / 1000.0;
    clocks_set = 1;
  end

  // axi_clk toggles on every core rising edge, so its rising edges fall on odd core edges.
  initial begin
    core_clk = 1'b0;
    axi_clk = 1'b0;
    wait (clocks_set);
    forever begin
      #(low_ns);
      core_clk = 1'b1;
      axi_clk = ~axi_clk;
      edge_count = edge_count + 1;
      #(high_ns);
      core_clk = 1'b0;
    end
  end

  // RANDOM NUMBERS
  logic [31:0] rng_state = 32'h1;

  task automatic next_random(output logic [31:0] value);
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    value = rng_state;
  endtask

  task automatic random_range(input int low, input int high, output int value);
    logic [31:0] word;
    next_random(word);
    value = low + int'(word % (high - low + 1));
  endtask

  // RESULT
  bit failed = 0;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL %s (edge %0d)", reason, edge_count);
    end
    $finish;
  endtask

  // VECTORS
  string test_name;

  logic [111:0] tone_mem   [0:4095];  // [108] pass end, [107:96] tone k, [95:0] tone_data
  logic [111:0] chain_mem  [0:4095];
  logic [67:0]  fb_mem     [0:4095];  // [66] unit end, [65] fb_first, [64] fb_last, [63:0] fb_data
  logic [51:0]  script_mem [0:4095];  // [51:48] operation, [47:32] address, [31:0] data
  logic [63:0]  status_mem [0:255];

  int tone_count = 0;
  int fb_count = 0;
  int script_count = 0;
  int status_count = 0;

  function automatic string vector_path(input string kind);
    return $sformatf("tests/cases/%s_%s.hex", test_name, kind);
  endfunction

  task automatic load_tones();
    $readmemh(vector_path("tones"), tone_mem);
    $readmemh(vector_path("chain"), chain_mem);
    tone_count = int'(tone_mem[0]);
    if (tone_count < 1 || int'(chain_mem[0]) != tone_count)
      fail($sformatf("tone and chain vectors of %s do not match", test_name));
  endtask

  task automatic load_reports();
    $readmemh(vector_path("fb"), fb_mem);
    fb_count = int'(fb_mem[0]);
    if (fb_count < 1)
      fail($sformatf("no feedback vectors for %s", test_name));
  endtask

  task automatic load_script();
    $readmemh(vector_path("script"), script_mem);
    script_count = int'(script_mem[0]);
    if (script_count < 1)
      fail($sformatf("no register script for %s", test_name));
  endtask

  task automatic load_status();
    $readmemh(vector_path("status"), status_mem);
    status_count = int'(status_mem[0]);
    if (status_count < 1)
      fail($sformatf("no status vectors for %s", test_name));
  endtask

  // RESET WINDOWS
  // Edges are counted as in the interface document: for a core reset asserted before core
  // edge N, the synchronizer output asserts at R = N + 1, tones and beats may transfer up
  // to R + 2, AW, W and AR up to the first axi_clk edge after R, and the logic takes its
  // reset values at R + 3. For a release before edge M, E = M + 1 and the logic runs
  // normally from E + 3. An AXI reset is counted the same way in axi_clk edges.
  longint core_logic_first = NEVER;   // core logic held in reset
  longint core_logic_last = NEVER;
  longint core_port_first = NEVER;    // tone and feedback transfers refused
  longint core_port_last = NEVER;
  longint core_axi_first = NEVER;     // AW, W and AR refused for a core reset
  longint core_axi_last = NEVER;
  longint axi_logic_first = NEVER;    // AXI front end held in reset
  longint axi_logic_last = NEVER;
  longint axi_port_first = NEVER;     // AW, W and AR refused for an AXI reset
  longint axi_port_last = NEVER;
  longint response_grace_until = -1;

  function automatic bit in_window(input longint edge_number, input longint first, input longint last);
    return edge_number >= first && edge_number <= last;
  endfunction

  // axi_clk rises on the odd core edges
  function automatic longint axi_edge_after(input longint edge_number);
    return edge_number[0] ? edge_number + 2 : edge_number + 1;
  endfunction

  // SCOREBOARD
  int     fifo_index [0:FIFO_SIZE-1];
  longint fifo_edge  [0:FIFO_SIZE-1];
  int     fifo_head = 0;
  int     fifo_tail = 0;
  longint latency_max = 0;
  longint first_in_edge = -1;
  longint first_out_edge = -1;
  longint last_out_edge = -1;
  int     out_count = 0;
  int     tones_accepted = 0;
  int     axi_accesses = 0;

  function automatic string chain_text(input logic [111:0] word);
    string text = "";
    for (int chain = 0; chain < 4; chain++) begin
      logic signed [13:0] sample_i;
      logic signed [13:0] sample_q;
      sample_i = word[28*chain +: 14];
      sample_q = word[28*chain + 14 +: 14];
      text = {text, $sformatf(" (%0d,%0d)", sample_i, sample_q)};
    end
    return text;
  endfunction

  task automatic take_chain_sample(input longint transfer_edge);
    int index;
    logic signed [11:0] tone_k;
    logic [111:0] expected;
    longint latency;
    if (fifo_head == fifo_tail)
      fail($sformatf("chain sample %h with no tone outstanding", chain_data));
    index = fifo_index[fifo_head % FIFO_SIZE];
    tone_k = tone_mem[index][107:96];
    expected = chain_mem[index];
    if (chain_data !== expected)
      fail($sformatf("tone %0d (k = %0d): expected %h got %h, expected%s, got%s", index, tone_k,
                     expected, chain_data, chain_text(expected), chain_text(chain_data)));
    latency = transfer_edge - fifo_edge[fifo_head % FIFO_SIZE];
    if (latency > latency_max)
      latency_max = latency;
    if (out_count == 0)
      first_out_edge = transfer_edge;
    last_out_edge = transfer_edge;
    out_count++;
    fifo_head++;
  endtask

  // TONE DRIVER
  int  tone_next = 1;
  int  tone_stop = 0;
  int  tone_offer = 0;
  int  tone_gap = 0;        // percent of cycles left idle before a new tone
  bit  tone_blocked = 0;    // set once the store has been asked to leave MAPPER

  task automatic drive_tone();
    logic [31:0] word0;
    logic [31:0] word1;
    logic [31:0] word2;
    int draw;
    if (tone_valid && tone_offer == tone_next)
      return;
    random_range(0, 99, draw);
    if (tone_next <= tone_stop && draw >= tone_gap) begin
      tone_offer = tone_next;
      tone_valid = 1'b1;
      tone_index = tone_mem[tone_next][106:96];
      tone_data = tone_mem[tone_next][95:0];
    end else begin
      next_random(word0);
      next_random(word1);
      next_random(word2);
      tone_valid = 1'b0;
      tone_index = word0[10:0];
      tone_data = {word0, word1, word2};
    end
  endtask

  bit     tone_ready_watch = 0;
  longint tone_ready_edge = -1;    // first edge with tone_ready high while watched
  longint tone_in_edge = -1;       // last tone transfer
  int     ready_phase = 0;

  task automatic sample_tone(input longint transfer_edge);
    if (tone_ready_watch && tone_ready === 1'b1 && tone_ready_edge < 0)
      tone_ready_edge = transfer_edge;
    if (!(tone_valid && tone_ready === 1'b1))
      return;
    if (in_window(transfer_edge, core_port_first, core_port_last))
      fail("tone accepted while the core logic is in reset");
    if (tone_blocked)
      fail($sformatf("tone %0d accepted after the store was asked to leave MAPPER", tone_offer));
    fifo_index[fifo_tail % FIFO_SIZE] = tone_offer;
    fifo_edge[fifo_tail % FIFO_SIZE] = transfer_edge;
    fifo_tail++;
    if (fifo_tail - fifo_head > FIFO_SIZE)
      fail("scoreboard overflow");
    if (first_in_edge < 0)
      first_in_edge = transfer_edge;
    tone_in_edge = transfer_edge;
    if (ready_mode == READY_AFTER_TONE) begin
      ready_phase = (ready_phase + 1) % slot_cycles;
      if (ready_phase == 0)
        ready_length = ready_length % (slot_cycles + 1) + 1;
    end
    tones_accepted++;
    tone_next = tone_offer + 1;
  endtask

  // FEEDBACK DRIVER
  int     fb_next = 1;
  int     fb_stop = 0;
  int     fb_offer = 0;
  int     fb_gap = 0;
  int     fb_beats_sent = 0;
  longint fb_header_edge = -1;
  longint fb_last_edge = -1;
  longint fb_ready_edge = -1;
  bit     fb_watch_ready = 0;

  task automatic drive_fb();
    logic [31:0] word0;
    logic [31:0] word1;
    int draw;
    if (fb_valid && fb_offer == fb_next)
      return;
    random_range(0, 99, draw);
    if (fb_next <= fb_stop && draw >= fb_gap) begin
      fb_offer = fb_next;
      fb_valid = 1'b1;
      fb_data = fb_mem[fb_next][63:0];
      fb_first = fb_mem[fb_next][65];
      fb_last = fb_mem[fb_next][64];
    end else begin
      next_random(word0);
      next_random(word1);
      fb_valid = 1'b0;
      fb_data = {word0, word1};
      fb_first = word0[3];
      fb_last = word0[7];
    end
  endtask

  task automatic sample_fb(input longint transfer_edge);
    if (fb_watch_ready && fb_ready === 1'b1) begin
      fb_ready_edge = transfer_edge;
      fb_watch_ready = 0;
    end
    if (!(fb_valid && fb_ready === 1'b1))
      return;
    if (in_window(transfer_edge, core_port_first, core_port_last))
      fail("feedback beat accepted while the core logic is in reset");
    if (fb_first)
      fb_header_edge = transfer_edge;
    if (fb_last) begin
      fb_last_edge = transfer_edge;
      fb_watch_ready = 1;
    end
    fb_beats_sent++;
    fb_next = fb_offer + 1;
  endtask

  // CHAIN READY PATTERNS
  int  ready_mode = READY_HIGH;
  int  ready_count = 0;
  int  ready_length = 1;
  int  slot_cycles = 4;
  bit  chain_hold = 0;
  logic [111:0] chain_hold_data;

  task automatic drive_chain_ready();
    int period;
    int draw;
    case (ready_mode)
      READY_LOW:
        chain_ready = 1'b0;
      READY_HIGH:
        chain_ready = 1'b1;
      READY_RANDOM: begin
        // Short runs on both levels, so one-cycle pulses and one-cycle drops are frequent.
        if (ready_count > 0) begin
          ready_count--;
        end else begin
          chain_ready = ~chain_ready;
          random_range(0, 9, draw);
          ready_count = draw < 5 ? 0 : draw < 8 ? 1 : draw - 6;
        end
      end
      READY_SWEEP: begin
        // The period is one more than a multiple of the tone slot, so the drop walks
        // through every phase of the slot, and its length steps from one to three cycles.
        period = 3 * slot_cycles + 1;
        chain_ready = (ready_count % period) >= ready_length;
        ready_count++;
        if (ready_count % (period * slot_cycles) == 0)
          ready_length = ready_length % 3 + 1;
      end
      READY_WAIT_VALID: begin
        // The IFFT raises chain_ready only once it has seen chain_valid.
        if (chain_ready) begin
          if (ready_count > 0) begin
            ready_count--;
          end else begin
            chain_ready = 1'b0;
            random_range(0, 2, ready_length);
          end
        end else if (chain_valid === 1'b1) begin
          if (ready_length > 0) begin
            ready_length--;
          end else begin
            chain_ready = 1'b1;
            random_range(0, 6, ready_count);
          end
        end
      end
      READY_AFTER_TONE: begin
        // The drop starts ready_phase edges after the edge that follows a tone transfer, so
        // over the run it lands on every edge of the tone slot, for up to a slot and one cycle.
        period = int'(edge_count - tone_in_edge) - ready_phase;
        chain_ready = !(tone_in_edge >= 0 && period >= 0 && period < ready_length);
      end
      default:
        chain_ready = 1'b1;
    endcase
  endtask

  bit chain_ready_before = 1'b1;
  int held_edges [0:8];   // edges that do not advance, by edges since the last tone transfer
  // Until the reset applied at time zero has acted, the chain port shows whatever the registers
  // powered up with (a gate simulation starts them at random), so it is judged only from the
  // first edge of that reset's logic window on.
  longint chain_judged_from = 0;

  task automatic sample_chain(input longint transfer_edge);
    bit taken;
    if (edge_count < chain_judged_from) begin
      chain_ready_before = chain_ready;
      chain_hold = 0;
      return;
    end
    taken = chain_valid === 1'b1 && chain_ready === 1'b1;
    if (ready_mode == READY_AFTER_TONE && chain_valid === 1'b1 && !chain_ready_before &&
        transfer_edge - tone_in_edge <= 8)
      held_edges[transfer_edge - tone_in_edge]++;
    chain_ready_before = chain_ready;
    if (in_window(edge_count, core_logic_first, core_logic_last) && chain_valid !== 1'b0)
      fail("chain_valid high while the core logic is in reset");
    if (chain_hold && !in_window(edge_count, core_logic_first, core_logic_last)) begin
      if (chain_valid !== 1'b1)
        fail("chain_valid dropped before its sample was taken");
      if (chain_data !== chain_hold_data)
        fail($sformatf("chain_data changed from %h to %h before it was taken", chain_hold_data, chain_data));
    end
    chain_hold = chain_valid === 1'b1 && !taken;
    chain_hold_data = chain_data;
    if (taken)
      take_chain_sample(transfer_edge);
  endtask

  // AXI4-LITE MASTER
  bit          wr_busy = 0;
  bit          wr_aw_done = 0;
  bit          wr_w_done = 0;
  bit          wr_aborted = 0;
  int          wr_aw_wait = 0;
  int          wr_w_wait = 0;
  int          wr_b_wait = 0;
  logic [15:0] wr_addr;
  logic [31:0] wr_data;
  logic [3:0]  wr_strb;
  logic [1:0]  wr_resp;
  longint      aw_edge = -1;
  longint      w_edge = -1;

  bit          rd_busy = 0;
  bit          rd_ar_done = 0;
  bit          rd_aborted = 0;
  int          rd_ar_wait = 0;
  int          rd_r_wait = 0;
  logic [15:0] rd_addr;
  logic [31:0] rd_data;
  logic [1:0]  rd_resp;
  longint      ar_edge = -1;
  longint      r_edge = -1;

  bit          b_hold = 0;
  logic [1:0]  b_hold_resp;
  bit          r_hold = 0;
  logic [33:0] r_hold_word;

  task automatic drive_axi();
    logic [31:0] word;
    next_random(word);
    if (!axi_rst_n) begin
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
      s_axi_bready = 1'b0;
      s_axi_rready = 1'b0;
      return;
    end

    // write address and data
    if (wr_busy && !wr_aw_done) begin
      if (!s_axi_awvalid) begin
        if (wr_aw_wait > 0) begin
          wr_aw_wait--;
        end else begin
          s_axi_awvalid = 1'b1;
          s_axi_awaddr = wr_addr;
        end
      end
    end else begin
      s_axi_awvalid = 1'b0;
      s_axi_awaddr = word[15:0];
    end
    if (wr_busy && !wr_w_done) begin
      if (!s_axi_wvalid) begin
        if (wr_w_wait > 0) begin
          wr_w_wait--;
        end else begin
          s_axi_wvalid = 1'b1;
          s_axi_wdata = wr_data;
          s_axi_wstrb = wr_strb;
        end
      end
    end else begin
      s_axi_wvalid = 1'b0;
      s_axi_wdata = word;
      s_axi_wstrb = word[19:16];
    end
    if (wr_busy && wr_aw_done && wr_w_done && wr_b_wait == 0)
      s_axi_bready = 1'b1;
    else
      s_axi_bready = 1'b0;
    if (wr_busy && wr_aw_done && wr_w_done && wr_b_wait > 0)
      wr_b_wait--;

    // read address
    if (rd_busy && !rd_ar_done) begin
      if (!s_axi_arvalid) begin
        if (rd_ar_wait > 0) begin
          rd_ar_wait--;
        end else begin
          s_axi_arvalid = 1'b1;
          s_axi_araddr = rd_addr;
        end
      end
    end else begin
      s_axi_arvalid = 1'b0;
      s_axi_araddr = word[31:16];
    end
    if (rd_busy && rd_ar_done && rd_r_wait == 0)
      s_axi_rready = 1'b1;
    else
      s_axi_rready = 1'b0;
    if (rd_busy && rd_ar_done && rd_r_wait > 0)
      rd_r_wait--;
  endtask

  task automatic check_request_edge(input longint transfer_edge, input string channel);
    if (in_window(transfer_edge, core_axi_first, core_axi_last))
      fail($sformatf("AXI %s handshake while the core logic is in reset", channel));
    if (in_window(transfer_edge, axi_port_first, axi_port_last))
      fail($sformatf("AXI %s handshake while the AXI front end is in reset", channel));
  endtask

  task automatic sample_axi(input longint transfer_edge);
    bit outstanding_write;
    bit outstanding_read;
    if (in_window(edge_count, axi_logic_first, axi_logic_last) && (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0))
      fail("AXI response valid while the AXI front end is in reset");
    if (!axi_rst_n) begin
      b_hold = 0;
      r_hold = 0;
      return;
    end

    // responses
    outstanding_write = wr_busy && wr_aw_done && wr_w_done;
    outstanding_read = rd_busy && rd_ar_done;
    if (b_hold && !in_window(edge_count, axi_logic_first, axi_logic_last)) begin
      if (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_hold_resp)
        fail("write response withdrawn or changed before it was taken");
    end
    if (r_hold && !in_window(edge_count, axi_logic_first, axi_logic_last)) begin
      if (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== r_hold_word)
        fail("read response withdrawn or changed before it was taken");
    end
    if (s_axi_bvalid === 1'b1 && !outstanding_write && edge_count > response_grace_until)
      fail("write response with no write outstanding");
    if (s_axi_rvalid === 1'b1 && !outstanding_read && edge_count > response_grace_until)
      fail("read response with no read outstanding");
    b_hold = s_axi_bvalid === 1'b1 && !s_axi_bready;
    b_hold_resp = s_axi_bresp;
    r_hold = s_axi_rvalid === 1'b1 && !s_axi_rready;
    r_hold_word = {s_axi_rresp, s_axi_rdata};
    if (s_axi_bvalid === 1'b1 && s_axi_bready && outstanding_write) begin
      wr_resp = s_axi_bresp;
      wr_busy = 0;
    end
    if (s_axi_rvalid === 1'b1 && s_axi_rready && outstanding_read) begin
      r_edge = transfer_edge;
      rd_resp = s_axi_rresp;
      rd_data = s_axi_rdata;
      rd_busy = 0;
    end

    // requests
    if (s_axi_awvalid && s_axi_awready === 1'b1) begin
      check_request_edge(transfer_edge, "AW");
      wr_aw_done = 1;
      aw_edge = transfer_edge;
    end
    if (s_axi_wvalid && s_axi_wready === 1'b1) begin
      check_request_edge(transfer_edge, "W");
      wr_w_done = 1;
      w_edge = transfer_edge;
    end
    if (s_axi_arvalid && s_axi_arready === 1'b1) begin
      check_request_edge(transfer_edge, "AR");
      rd_ar_done = 1;
      ar_edge = transfer_edge;
    end
  endtask

  task automatic abort_axi();
    wr_aborted = wr_busy;
    rd_aborted = rd_busy;
    wr_busy = 0;
    rd_busy = 0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  // CONTROL OUTPUTS
  bit known_check = 0;

  task automatic check_known();
    if (!known_check && edge_count >= 8)
      known_check = 1;
    if (!known_check)
      return;
    if ($isunknown(tone_ready))
      fail("tone_ready unknown");
    if ($isunknown(fb_ready))
      fail("fb_ready unknown");
    if ($isunknown(chain_valid))
      fail("chain_valid unknown");
    if ($isunknown(scan_out))
      fail("scan_out unknown");
    if ($isunknown(s_axi_awready))
      fail("s_axi_awready unknown");
    if ($isunknown(s_axi_wready))
      fail("s_axi_wready unknown");
    if ($isunknown(s_axi_arready))
      fail("s_axi_arready unknown");
    if ($isunknown(s_axi_bvalid))
      fail("s_axi_bvalid unknown");
    if ($isunknown(s_axi_rvalid))
      fail("s_axi_rvalid unknown");
    if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp))
      fail("unknown bresp");
    if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rresp))
      fail("unknown rresp");
  endtask

  // CYCLE SCHEDULER
  // Inputs change at the falling edge of core_clk and the ports are sampled a quarter period
  // later, so both stay clear of the rising edges. AXI works only on falling edges that
  // precede an axi_clk rising edge.
  always @(negedge core_clk) begin
    bit axi_turn;
    axi_turn = axi_clk == 1'b0;
    drive_chain_ready();
    drive_tone();
    drive_fb();
    if (axi_turn)
      drive_axi();
    #(quarter_ns);
    if (edge_count > WATCHDOG_EDGES)
      fail("watchdog");
    check_known();
    sample_chain(edge_count + 1);
    sample_tone(edge_count + 1);
    sample_fb(edge_count + 1);
    if (axi_turn)
      sample_axi(edge_count + 1);
  end

  // TEST STEPS
  int lanes = 0;
  int script_next = 1;
  int fb_unit_next = 1;
  int tone_pass_next = 1;

  task automatic cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, output logic [1:0] response);
    int waited = 0;
    if (address[15:2] == ADDR_OWNER_CTRL[15:2] && data[1:0] == MAPPER)
      tone_blocked = 0;
    wr_addr = address;
    wr_data = data;
    wr_strb = strobe;
    random_range(0, 2, wr_aw_wait);
    random_range(0, 2, wr_w_wait);
    random_range(0, 2, wr_b_wait);
    wr_aw_done = 0;
    wr_w_done = 0;
    wr_aborted = 0;
    wr_busy = 1;
    while (wr_busy) begin
      @(posedge core_clk);
      waited++;
      if (waited > WAIT_LIMIT)
        fail($sformatf("no write response from address %h", address));
    end
    response = wr_aborted ? 2'bxx : wr_resp;
    axi_accesses++;
    if (!wr_aborted && address[15:2] == ADDR_OWNER_CTRL[15:2] && strobe == 4'hf &&
        response == OKAY && data[1:0] != MAPPER)
      tone_blocked = 1;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data,
                          output logic [1:0] response);
    int waited = 0;
    rd_addr = address;
    random_range(0, 2, rd_ar_wait);
    random_range(0, 2, rd_r_wait);
    rd_ar_done = 0;
    rd_aborted = 0;
    rd_busy = 1;
    while (rd_busy) begin
      @(posedge core_clk);
      waited++;
      if (waited > WAIT_LIMIT)
        fail($sformatf("no read response from address %h", address));
    end
    data = rd_data;
    response = rd_aborted ? 2'bxx : rd_resp;
    axi_accesses++;
  endtask

  task automatic start_write(input logic [15:0] address, input logic [31:0] data);
    wr_addr = address;
    wr_data = data;
    wr_strb = 4'hf;
    wr_aw_wait = 0;
    wr_w_wait = 0;
    wr_b_wait = 0;
    wr_aw_done = 0;
    wr_w_done = 0;
    wr_aborted = 0;
    wr_busy = 1;
  endtask

  task automatic start_read(input logic [15:0] address, input int response_wait);
    rd_addr = address;
    rd_ar_wait = 0;
    rd_r_wait = response_wait;
    rd_ar_done = 0;
    rd_aborted = 0;
    rd_busy = 1;
  endtask

  task automatic write_expect(input logic [15:0] address, input logic [31:0] data,
                              input logic [1:0] expected);
    logic [1:0] response;
    axi_write(address, data, 4'hf, response);
    if (response !== expected)
      fail($sformatf("write %h to %h: response %0d, expected %0d", data, address, response, expected));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== OKAY)
      fail($sformatf("read of %h: response %0d", address, response));
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected,
                             input logic [31:0] mask);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("read of %h: %h, expected %h under mask %h", address, data, expected, mask));
  endtask

  task automatic set_owner(input logic [1:0] owner);
    logic [31:0] status;
    int polls = 0;
    write_expect(ADDR_OWNER_CTRL, {30'd0, owner}, OKAY);
    forever begin
      read_register(ADDR_OWNER_STATUS, status);
      if (status[1:0] == owner && !status[4])
        break;
      polls++;
      if (polls > 2000)
        fail($sformatf("owner %0d never taken, OWNER_STATUS %h", owner, status));
    end
    if (owner != MAPPER && fifo_head != fifo_tail)
      fail("store left MAPPER with tones still in the pipeline");
  endtask

  task automatic run_script();
    logic [51:0] word;
    logic [31:0] mask;
    logic [1:0]  response;
    int          op;
    int          line;
    while (script_next <= script_count) begin
      line = script_next;
      word = script_mem[script_next];
      script_next++;
      op = int'(word[51:48]);
      if (op == OP_END)
        return;
      case (op)
        OP_WRITE:
          write_expect(word[47:32], word[31:0], OKAY);
        OP_READ:
          read_expect(word[47:32], word[31:0], 32'hffff_ffff);
        OP_WRITE_SLVERR:
          write_expect(word[47:32], word[31:0], SLVERR);
        OP_READ_SLVERR: begin
          logic [31:0] data;
          axi_read(word[47:32], data, response);
          if (response !== SLVERR || data !== 32'h0)
            fail($sformatf("script line %0d: read of %h gave response %0d data %h, expected SLVERR and 0", line, word[47:32], response, data));
        end
        OP_WRITE_DECERR:
          write_expect(word[47:32], word[31:0], DECERR);
        OP_READ_DECERR: begin
          logic [31:0] data;
          axi_read(word[47:32], data, response);
          if (response !== DECERR || data !== 32'h0)
            fail($sformatf("script line %0d: read of %h gave response %0d data %h, expected DECERR and 0", line, word[47:32], response, data));
        end
        OP_WRITE_STROBE: begin
          axi_write(word[47:32], word[31:0], 4'b0011, response);
          if (response !== SLVERR)
            fail($sformatf("script line %0d: partial-strobe write to %h gave response %0d", line, word[47:32], response));
        end
        OP_OWNER:
          set_owner(word[1:0]);
        OP_READ_MASKED: begin
          mask = script_mem[script_next][31:0];
          if (int'(script_mem[script_next][51:48]) != OP_MASK)
            fail($sformatf("script line %0d: masked read without a mask", line));
          script_next++;
          read_expect(word[47:32], word[31:0], mask);
        end
        default:
          fail($sformatf("script line %0d: unknown operation %0d", line, op));
      endcase
    end
  endtask

  task automatic read_config();
    logic [31:0] config_word;
    read_expect(ADDR_ID, ID_VALUE, 32'hffff_ffff);
    read_register(ADDR_CONFIG, config_word);
    lanes = int'(config_word[3:0]);
    if (config_word[31:24] != 8'd1 || config_word[23:4] != 0 || lanes < 3 || lanes > 8)
      fail($sformatf("CONFIG reads %h", config_word));
    slot_cycles = (16 + lanes - 1) / lanes;
  endtask

  task automatic start_run();
    cycles(12);
    @(posedge core_clk);
    #(eighth_ns);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    close_core_windows();
    close_axi_windows();
    cycles(8);
    read_config();
  endtask

  // feedback units end at a beat with bit 66 set
  task automatic start_unit();
    int last = fb_unit_next;
    while (last < fb_count && !fb_mem[last][66])
      last++;
    fb_next = fb_unit_next;
    fb_stop = last;
    fb_unit_next = last + 1;
  endtask

  task automatic wait_fb_sent();
    int waited = 0;
    while (fb_next <= fb_stop) begin
      @(posedge core_clk);
      waited++;
      if (waited > WAIT_LIMIT)
        fail($sformatf("feedback beat %0d never accepted", fb_next));
    end
  endtask

  task automatic send_unit();
    start_unit();
    wait_fb_sent();
  endtask

  task automatic wait_fb_count(input logic [31:0] expected);
    logic [31:0] count;
    int polls = 0;
    forever begin
      read_register(ADDR_FB_COUNT, count);
      if (count == expected)
        break;
      polls++;
      if (polls > 2000)
        fail($sformatf("FB_COUNT stays %h, expected %h", count, expected));
    end
  endtask

  function automatic int header_count();
    int count = 0;
    for (int beat = 1; beat <= fb_count; beat++)
      if (fb_mem[beat][65])
        count++;
    return count;
  endfunction

  // tone passes end at a tone with bit 108 set
  task automatic start_pass();
    int last = tone_pass_next;
    while (last < tone_count && !tone_mem[last][108])
      last++;
    tone_next = tone_pass_next;
    tone_stop = last;
    tone_pass_next = last + 1;
  endtask

  task automatic finish_pass();
    int waited = 0;
    while (tone_next <= tone_stop || fifo_head != fifo_tail) begin
      @(posedge core_clk);
      waited++;
      if (waited > WAIT_LIMIT)
        fail($sformatf("tone pass stuck at tone %0d with %0d samples outstanding",
                       tone_next, fifo_tail - fifo_head));
    end

    // The next step may drive ports directly, so it starts on a falling edge, clear of the
    // rising edge at which the DUT samples them.
    @(negedge core_clk);
  endtask

  task automatic send_pass();
    start_pass();
    finish_pass();
  endtask

  task automatic wait_tones_accepted(input int count);
    int waited = 0;
    while (tones_accepted < count) begin
      @(posedge core_clk);
      waited++;
      if (waited > WAIT_LIMIT)
        fail("tones not accepted");
    end
  endtask

  // The reset ports change a quarter period after a rising edge, so the next edge is N.
  task automatic open_core_windows();
    core_logic_first = edge_count + 5;
    core_logic_last = NEVER;
    core_port_first = edge_count + 5;
    core_port_last = NEVER;
    core_axi_first = axi_edge_after(edge_count + 2) + 1;
    core_axi_last = NEVER;
  endtask

  task automatic close_core_windows();
    core_logic_last = edge_count + 4;
    core_port_last = edge_count + 5;
    core_axi_last = axi_edge_after(edge_count + 4);
  endtask

  task automatic open_axi_windows();
    axi_logic_first = axi_edge_after(edge_count) + 6;
    axi_logic_last = NEVER;
    axi_port_first = axi_edge_after(edge_count) + 6;
    axi_port_last = NEVER;
  endtask

  task automatic close_axi_windows();
    axi_logic_last = axi_edge_after(edge_count) + 4;
    axi_port_last = axi_edge_after(edge_count) + 6;
  endtask

  task automatic assert_core_reset();
    @(posedge core_clk);
    #(eighth_ns);
    core_rst_n = 1'b0;
    open_core_windows();
  endtask

  task automatic release_core_reset();
    @(posedge core_clk);
    #(eighth_ns);
    core_rst_n = 1'b1;
    close_core_windows();
    // Tones taken before the reset and never delivered are lost with the pipeline.
    fifo_head = fifo_tail;
  endtask

  task automatic assert_axi_reset();
    @(posedge core_clk);
    #(eighth_ns);
    axi_rst_n = 1'b0;
    abort_axi();
    open_axi_windows();
    response_grace_until = NEVER;
  endtask

  task automatic release_axi_reset();
    @(posedge core_clk);
    #(eighth_ns);
    axi_rst_n = 1'b1;
    close_axi_windows();
    response_grace_until = axi_logic_last;
  endtask

  task automatic load_store_from_reports();
    set_owner(DECODER);
    start_unit();
    fb_stop = fb_count;
    fb_unit_next = fb_count + 1;
    wait_fb_sent();
    wait_fb_count(header_count());
  endtask

  task automatic window_write(input logic [8:0] entry, input logic [383:0] word);
    write_expect(ADDR_STORE_ENTRY, {23'd0, entry}, OKAY);
    for (int index = 0; index < 12; index++)
      write_expect(ADDR_STORE_DATA + 16'(4 * index), word[32 * index +: 32], OKAY);
  endtask

  task automatic window_read(input logic [8:0] entry, output logic [383:0] word);
    write_expect(ADDR_STORE_ENTRY, {23'd0, entry}, OKAY);
    for (int index = 0; index < 12; index++)
      read_register(ADDR_STORE_DATA + 16'(4 * index), word[32 * index +: 32]);
  endtask

  task automatic wait_responses(input string what);
    int waited = 0;
    while (rd_busy || wr_busy) begin
      @(posedge core_clk);
      waited++;
      if (waited > WAIT_LIMIT)
        fail($sformatf("%s never answered", what));
    end
  endtask

  // TESTS
  task automatic test_workload();
    real rate;
    longint span;
    load_reports();
    load_script();
    load_tones();
    start_run();
    load_store_from_reports();
    run_script();

    ready_mode = READY_HIGH;
    tone_gap = 0;
    send_pass();
    span = last_out_edge - first_out_edge;
    rate = 1000.0 * (out_count - 1) / (span * period_ns);
    $display("FIGURE tone_rate_mtps %0.1f", rate);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE workload_start_ns %0.1f", low_ns + (first_in_edge - 1) * period_ns);
    $display("FIGURE workload_end_ns %0.1f", low_ns + (last_out_edge - 1) * period_ns);
    if (latency_max > longint'(9 + slot_cycles))
      fail($sformatf("latency %0d cycles, the limit at L = %0d is %0d", latency_max, lanes, 9 + slot_cycles));
    if (span > longint'(out_count - 1) * longint'(slot_cycles))
      fail($sformatf("%0d tones took %0d cycles, more than one tone per %0d cycles", out_count, span, slot_cycles));
  endtask

  task automatic test_report_load();
    real load_us;
    int waited = 0;
    load_reports();
    load_script();
    load_tones();
    start_run();
    set_owner(DECODER);
    fb_gap = 0;
    send_unit();
    while (fb_ready_edge < 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > WAIT_LIMIT)
        fail("fb_ready never returned after the report");
    end
    load_us = (fb_ready_edge - fb_header_edge) * period_ns / 1000.0;
    $display("FIGURE report_load_us %0.3f", load_us);
    if (load_us >= 10.0)
      fail($sformatf("a 512-group report took %0.3f us to load", load_us));
    wait_fb_count(32'd1);
    run_script();
    ready_mode = READY_HIGH;
    send_pass();
  endtask

  task automatic test_stalls();
    load_reports();
    load_script();
    load_tones();
    start_run();
    load_store_from_reports();
    run_script();

    ready_mode = READY_RANDOM;
    tone_gap = 0;
    tone_pass_next = 1;
    send_pass();

    ready_mode = READY_SWEEP;
    ready_count = 0;
    ready_length = 1;
    tone_pass_next = 1;
    send_pass();

    ready_mode = READY_WAIT_VALID;
    chain_ready = 1'b0;
    ready_length = 0;
    tone_gap = 30;
    tone_pass_next = 1;
    send_pass();

    ready_mode = READY_RANDOM;
    tone_gap = 20;
    tone_pass_next = 1;
    send_pass();

    // chain_ready drops right after each tone transfer, at every edge of the tone slot
    for (int count = 0; count <= 8; count++)
      held_edges[count] = 0;
    for (int gap = 0; gap <= 40; gap += 40) begin
      ready_mode = READY_AFTER_TONE;
      ready_phase = 0;
      ready_length = 1;
      tone_gap = gap;
      tone_pass_next = 1;
      send_pass();
    end
    ready_mode = READY_HIGH;

    // The tone enters stage 1 one edge after its transfer, and the next may enter one slot later.
    for (int count = 2; count <= slot_cycles + 1; count++) begin
      $display("stalled edges %0d edges after a tone transfer: %0d", count, held_edges[count]);
      if (held_edges[count] == 0)
        fail($sformatf("no edge %0d edges after a tone transfer was stalled", count));
    end
  endtask

  task automatic test_codebooks();
    load_reports();
    load_script();
    load_tones();
    start_run();
    load_store_from_reports();
    run_script();
    ready_mode = READY_RANDOM;
    send_pass();
  endtask

  task automatic test_ru_map();
    load_reports();
    load_script();
    load_tones();
    start_run();
    load_store_from_reports();
    run_script();
    ready_mode = READY_HIGH;
    send_pass();
    ready_mode = READY_RANDOM;
    send_pass();
  endtask

  task automatic test_host_store();
    load_script();
    load_tones();
    start_run();
    run_script();
    ready_mode = READY_RANDOM;
    send_pass();
    run_script();
    send_pass();
  endtask

  task automatic test_owner();
    logic [31:0] status;
    logic [1:0] response;
    int polls = 0;
    int accepted;
    int first;
    int last;
    load_reports();
    load_script();
    load_tones();
    start_run();
    set_owner(DECODER);
    send_unit();
    wait_fb_count(32'd1);
    run_script();

    // leave MAPPER during tone traffic
    ready_mode = READY_RANDOM;
    start_pass();
    wait_tones_accepted(tone_stop / 3);
    write_expect(ADDR_OWNER_CTRL, {30'd0, HOST}, OKAY);
    forever begin
      read_register(ADDR_OWNER_STATUS, status);
      if (status[1:0] == HOST && !status[4])
        break;
      polls++;
      if (polls > 2000)
        fail($sformatf("store never left MAPPER, OWNER_STATUS %h", status));
    end
    if (fifo_head != fifo_tail)
      fail("store left MAPPER before its last tone came out");
    if (!status[8])
      fail($sformatf("OWNER_STATUS %h does not show the pipeline empty", status));
    run_script();
    finish_pass();

    // With the pipeline empty, one tone is offered d cycles after a change to HOST is
    // requested, so for some d it meets the edge at which the change is taken.
    start_pass();
    first = tone_next;
    last = tone_stop;
    for (int index = first; index <= last; index++) begin
      tone_stop = index - 1;
      cycles(20);
      start_write(ADDR_OWNER_CTRL, {30'd0, HOST});
      cycles(index - first);
      tone_next = index;
      tone_stop = index;
      while (wr_busy)
        @(posedge core_clk);
      if (wr_resp != OKAY)
        fail($sformatf("owner change to HOST gave response %0d", wr_resp));
      tone_blocked = 1;
      polls = 0;
      forever begin
        read_register(ADDR_OWNER_STATUS, status);
        if (status[1:0] == HOST && !status[4])
          break;
        polls++;
        if (polls > 2000)
          fail($sformatf("store never left MAPPER, OWNER_STATUS %h", status));
      end
      if (fifo_head != fifo_tail)
        fail($sformatf("store left MAPPER with tone %0d still in the pipeline", index));
      set_owner(MAPPER);
      finish_pass();
    end

    // a pending change is cancelled by writing the current owner and replaced by a new request
    ready_mode = READY_LOW;
    tone_gap = 0;
    accepted = tones_accepted;
    start_pass();
    wait_tones_accepted(accepted + 3);
    write_expect(ADDR_OWNER_CTRL, {30'd0, HOST}, OKAY);
    read_expect(ADDR_OWNER_STATUS, 32'h0000_0010, 32'hffff_ffff);
    write_expect(ADDR_OWNER_CTRL, {30'd0, MAPPER}, OKAY);
    read_expect(ADDR_OWNER_STATUS, 32'h0000_0000, 32'hffff_ffff);
    ready_mode = READY_RANDOM;
    wait_tones_accepted(accepted + 10);
    ready_mode = READY_LOW;
    write_expect(ADDR_OWNER_CTRL, {30'd0, HOST}, OKAY);
    write_expect(ADDR_OWNER_CTRL, {30'd0, DECODER}, OKAY);
    read_expect(ADDR_OWNER_STATUS, 32'h0000_0010, 32'hffff_ffff);
    read_expect(ADDR_OWNER_CTRL, {30'd0, DECODER}, 32'hffff_ffff);
    ready_mode = READY_RANDOM;
    polls = 0;
    forever begin
      read_register(ADDR_OWNER_STATUS, status);
      if (status[1:0] == DECODER && !status[4])
        break;
      polls++;
      if (polls > 2000)
        fail($sformatf("replaced change never taken, OWNER_STATUS %h", status));
    end
    if (fifo_head != fifo_tail)
      fail("store left MAPPER with tones still in the pipeline");
    set_owner(MAPPER);
    finish_pass();

    // a report waits for DECODER, and a change away from DECODER waits for the report
    send_unit();
    polls = 0;
    forever begin
      read_register(ADDR_FB_STATUS, status);
      if (status[3])
        break;
      polls++;
      if (polls > 2000)
        fail($sformatf("second report never waits for DECODER, FB_STATUS %h", status));
    end
    if (fb_ready !== 1'b0)
      fail("fb_ready high while a report waits in staging");
    read_expect(ADDR_FB_COUNT, 32'd1, 32'hffff_ffff);
    write_expect(ADDR_OWNER_CTRL, {30'd0, DECODER}, OKAY);
    polls = 0;
    forever begin
      read_register(ADDR_OWNER_STATUS, status);
      if (status[9])
        break;
      polls++;
      if (polls > 2000)
        fail($sformatf("decoder never became busy, OWNER_STATUS %h", status));
    end
    write_expect(ADDR_OWNER_CTRL, {30'd0, HOST}, OKAY);
    read_register(ADDR_OWNER_STATUS, status);
    if (status[1:0] != DECODER || !status[4] || !status[9])
      fail($sformatf("owner change left a busy decoder, OWNER_STATUS %h", status));
    axi_read(ADDR_STORE_DATA, status, response);
    if (response !== SLVERR || status !== 32'h0)
      fail($sformatf("window read during a pending change to HOST gave response %0d data %h", response, status));
    start_unit();
    polls = 0;
    forever begin
      read_register(ADDR_OWNER_STATUS, status);
      if (status[1:0] == HOST && !status[4])
        break;
      polls++;
      if (polls > 2000)
        fail($sformatf("store never left DECODER, OWNER_STATUS %h", status));
    end
    read_expect(ADDR_FB_COUNT, 32'd2, 32'hffff_ffff);
    wait_fb_sent();
    polls = 0;
    forever begin
      read_register(ADDR_FB_STATUS, status);
      if (status[3])
        break;
      polls++;
      if (polls > 2000)
        fail($sformatf("third report never waits for DECODER, FB_STATUS %h", status));
    end
    read_expect(ADDR_FB_COUNT, 32'd2, 32'hffff_ffff);
    run_script();
    wait_fb_count(32'd3);
    run_script();
    send_pass();

    owner_sweep();
    run_script();
    ready_mode = READY_RANDOM;
    send_pass();
  endtask

  // OWNER WRITE AROUND A DECODER START
  // Each step holds back the last beat of a report while DECODER owns the store and releases
  // it a fixed number of edges before or after the W transfer of an OWNER_CTRL write of
  // MAPPER. An early beat lets the decoder start before the write, which must then wait for
  // the last entry write. A late beat must find the store gone and the report held.
  task automatic owner_sweep();
    string  outcomes = "";
    int     decoded = 3;
    int     polls;
    int     last_beat;
    int     offset;
    bit     held;
    bit     beat_released;
    bit     write_started;
    longint write_edge;
    longint beat_edge;
    logic [31:0] owner_status;
    logic [31:0] fb_status;
    ready_mode = READY_HIGH;
    tone_gap = 50;
    start_pass();
    for (int step = 0; step < OWNER_SWEEP_STEPS; step++) begin
      offset = OWNER_SWEEP_FIRST + step;
      set_owner(DECODER);
      start_unit();
      last_beat = fb_stop;
      fb_stop = last_beat - 1;
      wait_fb_sent();

      // W lands on an axi_clk edge, which the bench places on odd core edges
      write_edge = edge_count + 4 + (offset < 0 ? -offset : 0);
      if (!write_edge[0])
        write_edge++;
      beat_edge = write_edge + offset;
      beat_released = 0;
      write_started = 0;
      while (!(beat_released && write_started)) begin
        @(posedge core_clk);
        if (edge_count == beat_edge - 1) begin
          fb_ready_edge = -1;
          fb_stop = last_beat;
          beat_released = 1;
        end
        if (edge_count == write_edge - 1) begin
          tone_blocked = 0;
          tone_ready_edge = -1;
          tone_ready_watch = 1;
          start_write(ADDR_OWNER_CTRL, {30'd0, MAPPER});
          write_started = 1;
        end
      end
      wait_responses("owner write against a decoder start");
      wait_fb_sent();
      if (wr_resp != OKAY)
        fail($sformatf("OWNER_CTRL write of MAPPER gave response %0d", wr_resp));
      if (aw_edge != write_edge || w_edge != write_edge || fb_last_edge != beat_edge)
        fail($sformatf("sweep step missed its edges: W at %0d for %0d, last beat at %0d for %0d",
                       w_edge, write_edge, fb_last_edge, beat_edge));

      // decoded at once, or held for the next DECODER ownership
      polls = 0;
      forever begin
        read_register(ADDR_OWNER_STATUS, owner_status);
        if (owner_status[9] && (owner_status[1:0] != DECODER || !owner_status[4]))
          fail($sformatf("OWNER_STATUS %h while the decoder is busy with a change to MAPPER requested", owner_status));
        read_register(ADDR_FB_STATUS, fb_status);
        if (fb_status[3]) begin
          held = 1;
          break;
        end
        if (!fb_status[1] && !fb_status[0]) begin
          held = 0;
          break;
        end
        polls++;
        if (polls > 2000)
          fail($sformatf("report neither decoded nor waiting, FB_STATUS %h", fb_status));
      end
      if (held) begin
        if (fb_status[2] || !fb_status[1])
          fail($sformatf("report waiting for DECODER with FB_STATUS %h", fb_status));
        read_expect(ADDR_FB_COUNT, decoded, 32'hffff_ffff);
        read_expect(ADDR_OWNER_STATUS, {30'd0, MAPPER}, 32'h0000_0013);
        tone_ready_watch = 0;
        set_owner(DECODER);
        decoded++;
        wait_fb_count(decoded);
      end else begin
        decoded++;
        wait_fb_count(decoded);
        if (fb_ready_edge < 0)
          fail("fb_ready never rose after a decoded report");
        if (tone_ready_edge >= 0 && tone_ready_edge < fb_ready_edge)
          fail($sformatf("W of OWNER_CTRL at edge %0d, last beat at edge %0d: tone_ready high at edge %0d, before the last group was written (fb_ready high at edge %0d)",
                         write_edge, beat_edge, tone_ready_edge, fb_ready_edge));
        tone_ready_watch = 0;
      end
      outcomes = {outcomes, held ? "H" : "D"};
    end

    // decoded up to the boundary and held after it, with six or more steps on each side
    $display("owner write of MAPPER, last beat %0d to %0d edges after its W transfer: %s (D decoded at once, H held)",
             OWNER_SWEEP_FIRST, OWNER_SWEEP_FIRST + OWNER_SWEEP_STEPS - 1, outcomes);
    for (int step = 0; step < OWNER_SWEEP_STEPS; step++) begin
      if (step < 6 && outcomes[step] != "D")
        fail($sformatf("the sweep does not begin with six decoded steps: %s", outcomes));
      if (step >= OWNER_SWEEP_STEPS - 6 && outcomes[step] != "H")
        fail($sformatf("the sweep does not end with six held steps: %s", outcomes));
      if (step > 0 && outcomes[step - 1] == "H" && outcomes[step] == "D")
        fail($sformatf("a later beat started the decoder where an earlier one did not: %s", outcomes));
    end
    set_owner(MAPPER);
    finish_pass();
  endtask

  task automatic test_bad_reports();
    logic [63:0] expected;
    logic [31:0] status;
    logic [31:0] events;
    load_reports();
    load_status();
    load_script();
    load_tones();
    start_run();
    set_owner(DECODER);
    fb_gap = 20;
    for (int unit = 1; unit <= status_count; unit++) begin
      expected = status_mem[unit];
      send_unit();
      wait_fb_count(expected[31:0]);
      read_register(ADDR_FB_STATUS, status);
      if (expected[35] && status[6:4] != expected[34:32])
        fail($sformatf("report unit %0d: FB_STATUS error %0d, expected %0d", unit, status[6:4], expected[34:32]));
      if (expected[36] && status[31:16] != expected[63:48])
        fail($sformatf("report unit %0d: FB_STATUS tag %h, expected %h", unit, status[31:16], expected[63:48]));
      read_register(ADDR_FB_EVENTS, events);
      if (events[1:0] != expected[38:37])
        fail($sformatf("report unit %0d: FB_EVENTS %h, expected %h", unit, events, expected[38:37]));
      write_expect(ADDR_FB_EVENTS, 32'h3, OKAY);
      read_expect(ADDR_FB_EVENTS, 32'h0, 32'h3);
    end
    run_script();
    ready_mode = READY_RANDOM;
    send_pass();
  endtask

  task automatic test_core_reset();
    int waited = 0;
    int accepted;
    load_reports();
    load_script();
    load_tones();
    start_run();
    set_owner(DECODER);
    send_unit();
    wait_fb_count(32'd1);
    run_script();

    // traffic on every port, then chain_ready low so the pipeline fills
    ready_mode = READY_RANDOM;
    tone_gap = 0;
    fb_gap = 10;
    start_pass();
    start_unit();
    wait_tones_accepted(40);
    ready_mode = READY_LOW;
    while (fb_beats_sent < 20) begin
      @(posedge core_clk);
      waited++;
      if (waited > WAIT_LIMIT)
        fail("second report is not taken");
    end

    // reset with chain_ready held low, tones and beats offered, a read that reaches the
    // front end as the reset does, and a write offered once the core logic is in reset
    assert_core_reset();
    start_pass();
    start_read(ADDR_ID, 0);
    while (edge_count < core_logic_first)
      @(posedge core_clk);
    start_write(ADDR_FB_EVENTS, 32'h3);
    cycles(10);
    release_core_reset();
    ready_mode = READY_HIGH;
    waited = 0;
    while (rd_busy || wr_busy) begin
      @(posedge core_clk);
      waited++;
      if (waited > WAIT_LIMIT)
        fail("accesses offered around the core reset never answered");
    end
    if (!((rd_resp == OKAY && rd_data == ID_VALUE) || (rd_resp == SLVERR && rd_data == 32'h0)))
      fail($sformatf("read offered with the core reset gave response %0d data %h", rd_resp, rd_data));
    if (rd_resp == SLVERR && ar_edge > core_axi_last)
      fail("read taken after the core reset ended gave SLVERR");
    if (wr_resp != OKAY)
      fail($sformatf("write offered during the core reset gave response %0d", wr_resp));
    $display("read offered with the core reset before edge %0d: address at edge %0d, response %0d at edge %0d",
             core_logic_first - 4, ar_edge, rd_resp, r_edge);

    // the tones offered through the reset see the reset RU map
    finish_pass();
    wait_fb_sent();
    send_unit();
    run_script();
    wait_fb_count(32'd1);
    run_script();

    // second reset with tones at full rate and a read offered while the logic is in reset
    ready_mode = READY_HIGH;
    tone_gap = 0;
    accepted = tones_accepted;
    start_pass();
    wait_tones_accepted(accepted + 60);
    assert_core_reset();
    start_pass();
    while (edge_count < core_logic_first)
      @(posedge core_clk);
    start_read(ADDR_CONFIG, 0);
    cycles(8);
    release_core_reset();
    waited = 0;
    while (rd_busy) begin
      @(posedge core_clk);
      waited++;
      if (waited > WAIT_LIMIT)
        fail("read offered during the core reset never answered");
    end
    if (rd_resp != OKAY || rd_data[31:24] != 8'd1 || int'(rd_data[3:0]) != lanes)
      fail($sformatf("read offered during the core reset gave response %0d data %h", rd_resp, rd_data));
    finish_pass();

    // short resets that follow a read's address phase by 0 to 5 cycles, so some cut it off
    for (int delay = 0; delay < 6; delay++) begin
      start_read(ADDR_ID, 0);
      while (!rd_ar_done)
        @(posedge core_clk);
      cycles(delay);
      assert_core_reset();
      cycles(8);
      release_core_reset();
      waited = 0;
      while (rd_busy) begin
        @(posedge core_clk);
        waited++;
        if (waited > WAIT_LIMIT)
          fail("read cut off by a core reset never answered");
      end
      if (!((rd_resp == OKAY && rd_data == ID_VALUE) || (rd_resp == SLVERR && rd_data == 32'h0)))
        fail($sformatf("read cut off by a core reset gave response %0d data %h", rd_resp, rd_data));
      $display("read with address at edge %0d, core reset before edge %0d: response %0d at edge %0d",
               ar_edge, core_logic_first - 4, rd_resp, r_edge);
      cycles(10);
    end
    for (int delay = 0; delay < 4; delay++) begin
      start_write(ADDR_FB_EVENTS, 32'h3);
      while (!(wr_aw_done && wr_w_done))
        @(posedge core_clk);
      cycles(delay);
      assert_core_reset();
      cycles(8);
      release_core_reset();
      waited = 0;
      while (wr_busy) begin
        @(posedge core_clk);
        waited++;
        if (waited > WAIT_LIMIT)
          fail("write cut off by a core reset never answered");
      end
      if (wr_resp != OKAY && wr_resp != SLVERR)
        fail($sformatf("write cut off by a core reset gave response %0d", wr_resp));
      $display("write with data at edge %0d, core reset before edge %0d: response %0d",
               w_edge, core_logic_first - 4, wr_resp);
      cycles(10);
    end
  endtask

  task automatic test_axi_reset();
    logic [31:0] data;
    logic [1:0] response;
    int waited = 0;
    load_reports();
    load_script();
    load_tones();
    start_run();
    set_owner(DECODER);
    send_unit();
    wait_fb_count(32'd1);
    run_script();

    // reset with an address phase taken and its data phase still to come
    start_write(16'h0094, 32'h5a5a_a5a5);
    wr_w_wait = 1000;
    while (!wr_aw_done) begin
      @(posedge core_clk);
      waited++;
      if (waited > WAIT_LIMIT)
        fail("write address never taken");
    end
    assert_axi_reset();
    cycles(12);
    release_axi_reset();
    start_read(ADDR_ID, 0);
    waited = 0;
    while (rd_busy) begin
      @(posedge core_clk);
      waited++;
      if (waited > WAIT_LIMIT)
        fail("read offered at the end of the AXI reset never answered");
    end
    if (rd_resp != OKAY || rd_data != ID_VALUE)
      fail($sformatf("read after the AXI reset gave response %0d data %h", rd_resp, rd_data));
    run_script();

    // reset during tone traffic with a read in flight
    ready_mode = READY_RANDOM;
    start_pass();
    wait_tones_accepted(tone_stop / 3);
    start_read(ADDR_OWNER_STATUS, 3);
    waited = 0;
    while (!rd_ar_done) begin
      @(posedge core_clk);
      waited++;
      if (waited > WAIT_LIMIT)
        fail("read address never taken");
    end
    assert_axi_reset();
    cycles(10);
    release_axi_reset();
    start_read(ADDR_CONFIG, 0);
    waited = 0;
    while (rd_busy) begin
      @(posedge core_clk);
      waited++;
      if (waited > WAIT_LIMIT)
        fail("read offered at the end of the second AXI reset never answered");
    end
    if (rd_resp != OKAY || rd_data[31:24] != 8'd1 || int'(rd_data[3:0]) != lanes)
      fail($sformatf("read after the AXI reset gave response %0d data %h", rd_resp, rd_data));
    finish_pass();
    run_script();

    axi_reset_read_sweep();
    axi_reset_commit_sweep();
  endtask

  // A read offered with a write waits behind it, so a reset that follows its address phase by
  // 0 to 15 edges falls before, at and after its hand-over to the core.
  task automatic axi_reset_read_sweep();
    string  outcomes = "";
    longint address_edge;
    for (int delay = 0; delay < 16; delay++) begin
      start_write(ADDR_FB_EVENTS, 32'h0);
      start_read(ADDR_OWNER_STATUS, 0);
      while (!rd_ar_done)
        @(posedge core_clk);
      address_edge = ar_edge;
      cycles(delay);
      assert_axi_reset();
      if (!rd_aborted && rd_resp != OKAY)
        fail($sformatf("OWNER_STATUS read answered before the AXI reset with response %0d", rd_resp));
      outcomes = {outcomes, rd_aborted ? "-" : "R"};
      cycles(10);
      release_axi_reset();
      start_read(ADDR_ID, 0);
      wait_responses("ID read after an AXI reset");
      if (rd_resp != OKAY || rd_data != ID_VALUE)
        fail($sformatf("AR at edge %0d, axi_rst_n low after edge %0d: the next read of ID gave response %0d data %h",
                       address_edge, address_edge + delay + 1, rd_resp, rd_data));
    end
    $display("OWNER_STATUS read with axi_rst_n low 1 to 16 edges after AR: %s (R answered before the reset)", outcomes);
  endtask

  // A window read of word 0 keeps the front end busy, so the commit of word 11 is captured
  // first and handed over later, and the reset falls before, at and after the hand-over.
  task automatic axi_reset_commit_sweep();
    logic [383:0] neighbours [3];
    logic [383:0] old_word;
    logic [383:0] new_word;
    logic [383:0] word;
    logic [31:0]  random_word;
    logic [8:0]   entries [3] = '{9'd0, 9'd36, 9'd38};
    string        outcomes = "";
    longint       data_edge;
    bit           answered;
    set_owner(HOST);
    for (int index = 0; index < 12; index++) begin
      next_random(random_word);
      old_word[32 * index +: 32] = random_word;
    end
    window_write(9'd37, old_word);
    for (int index = 0; index < 2; index++) begin
      for (int part = 0; part < 12; part++) begin
        next_random(random_word);
        word[32 * part +: 32] = random_word;
      end
      window_write(entries[index + 1], word);
    end
    for (int index = 0; index < 3; index++)
      window_read(entries[index], neighbours[index]);

    for (int delay = 0; delay < 20; delay++) begin
      for (int index = 0; index < 12; index++) begin
        next_random(random_word);
        new_word[32 * index +: 32] = random_word;
      end
      write_expect(ADDR_STORE_ENTRY, 32'd37, OKAY);
      for (int index = 0; index < 11; index++)
        write_expect(ADDR_STORE_DATA + 16'(4 * index), new_word[32 * index +: 32], OKAY);
      start_read(ADDR_STORE_DATA, 0);
      while (!rd_ar_done)
        @(posedge core_clk);
      start_write(ADDR_STORE_DATA + 16'd44, new_word[383:352]);
      while (!(wr_aw_done && wr_w_done))
        @(posedge core_clk);
      data_edge = w_edge;
      cycles(delay);
      assert_axi_reset();
      answered = !wr_aborted;
      if (answered && wr_resp != OKAY)
        fail($sformatf("word 11 commit answered before the AXI reset with response %0d", wr_resp));
      cycles(10);
      release_axi_reset();

      // the entry is wholly old or wholly new, and no other entry changed
      window_read(9'd37, word);
      if (word === new_word) begin
        outcomes = {outcomes, "N"};
        old_word = new_word;
      end else if (word === old_word && !answered) begin
        outcomes = {outcomes, "O"};
      end else begin
        fail($sformatf("W at edge %0d, axi_rst_n low after edge %0d, commit %s: entry 37 reads %h, old %h, new %h",
                       data_edge, data_edge + delay + 1, answered ? "acknowledged" : "not acknowledged",
                       word, old_word, new_word));
      end
      for (int index = 0; index < 3; index++) begin
        window_read(entries[index], word);
        if (word !== neighbours[index])
          fail($sformatf("W at edge %0d, axi_rst_n low after edge %0d: entry %0d changed from %h to %h",
                         data_edge, data_edge + delay + 1, entries[index], neighbours[index], word));
      end
    end
    $display("word 11 commit with axi_rst_n low 1 to 20 edges after W: %s (O old entry, N new entry)", outcomes);
    set_owner(MAPPER);
  endtask

  task automatic test_axi();
    logic [31:0] old_value;
    load_script();
    start_run();
    run_script();

    // write and read offered at the same edge
    for (int round = 0; round < 4; round++) begin
      int row = 3 + round;
      logic [31:0] value = 32'h0001_0000 * (round % 5) + 32'h0000_0040 + round;
      read_register(ADDR_RU_MAP + 16'(4 * row), old_value);
      start_write(ADDR_RU_MAP + 16'(4 * row), value);
      wr_b_wait = round;
      start_read(ADDR_RU_MAP + 16'(4 * row), round);
      while (wr_busy || rd_busy)
        @(posedge core_clk);
      if (wr_resp != OKAY || rd_resp != OKAY)
        fail($sformatf("write and read together: responses %0d and %0d", wr_resp, rd_resp));
      if (aw_edge == ar_edge && w_edge == ar_edge) begin
        if (rd_data[18:0] != value[18:0])
          fail($sformatf("read taken with a write at the same edge returned %h, the write gave %h", rd_data, value));
      end else if (rd_data[18:0] != value[18:0] && rd_data[18:0] != old_value[18:0]) begin
        fail($sformatf("read beside a write returned %h", rd_data));
      end
      read_expect(ADDR_RU_MAP + 16'(4 * row), value, 32'hffff_ffff);
    end
    run_script();
  endtask

  // MAIN
  initial begin
    int seed;
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    open_core_windows();
    open_axi_windows();
    chain_judged_from = core_logic_first;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'h00;
    tone_valid = 1'b0;
    tone_data = '0;
    tone_index = '0;
    fb_valid = 1'b0;
    fb_data = '0;
    fb_first = 1'b0;
    fb_last = 1'b0;
    chain_ready = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng_state = 32'h9e37_79b9 ^ seed;
    if (rng_state == 0)
      rng_state = 32'h1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "none";
    wait (clocks_set);

    if (test_name == "workload")
      test_workload();
    else if (test_name == "report_load")
      test_report_load();
    else if (test_name == "stalls")
      test_stalls();
    else if (test_name == "codebooks")
      test_codebooks();
    else if (test_name == "ru_map")
      test_ru_map();
    else if (test_name == "host_store")
      test_host_store();
    else if (test_name == "owner")
      test_owner();
    else if (test_name == "bad_reports")
      test_bad_reports();
    else if (test_name == "core_reset")
      test_core_reset();
    else if (test_name == "axi_reset")
      test_axi_reset();
    else if (test_name == "axi")
      test_axi();
    else
      fail($sformatf("unknown test %s", test_name));

    // nothing may come out after the last expected sample
    cycles(40);
    if (fifo_head != fifo_tail)
      fail("samples still outstanding at the end");
    $display("checked %0d chain samples of %0d tones, %0d feedback beats, %0d AXI accesses, L = %0d",
             out_count, tones_accepted, fb_beats_sent, axi_accesses, lanes);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
