`timescale 1ns/1ps

module xreset_tb;

  localparam real HALF_PERIOD = 0.4705;
  localparam int  RESET_CYCLES = 16;
  localparam int  TIMEOUT = 64;

  // DUT PORTS
  logic         core_clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic         core_rst_n;
  logic         axi_rst_n;
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         tone_valid;
  logic         tone_ready;
  logic [95:0]  tone_data;
  logic [10:0]  tone_index;
  logic         fb_valid;
  logic         fb_ready;
  logic [63:0]  fb_data;
  logic         fb_first;
  logic         fb_last;
  logic         chain_valid;
  logic [111:0] chain_data;
  logic         chain_ready;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [15:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [15:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  txbf dut (.*);

  // CLOCKS
  // Both clocks toggle in one process, so that every axi_clk rising edge falls in the same time
  // step as a core_clk rising edge and no crossing path races in zero-delay simulation.
  initial begin
    forever begin
      #HALF_PERIOD core_clk = 1'b1;
      axi_clk = ~axi_clk;
      #HALF_PERIOD core_clk = 1'b0;
    end
  end

  // CHECK STATE
  int  errors = 0;
  int  samples = 0;
  int  core_cycles = 0;
  bit  core_armed = 0;
  bit  axi_armed = 0;
  bit  expect_idle = 0;
  int  tones_sent = 0;
  string order;

  task automatic fail(input string reason);
    errors++;
    if (errors <= 20)
      $display("XRESET ERROR at core cycle %0d: %s", core_cycles, reason);
  endtask

  // OUTPUT MONITOR
  // Outputs are sampled in the middle of the core_clk cycle, after every edge has settled.
  always @(negedge core_clk) begin
    core_cycles++;
    if (core_armed) begin
      samples++;
      if ($isunknown(tone_ready))
        fail($sformatf("tone_ready is %b", tone_ready));
      if ($isunknown(fb_ready))
        fail($sformatf("fb_ready is %b", fb_ready));
      if ($isunknown(chain_valid))
        fail($sformatf("chain_valid is %b", chain_valid));
      if (expect_idle && chain_valid !== 1'b0)
        fail($sformatf("chain_valid is %b before any tone was sent after the reset", chain_valid));
    end
    if (axi_armed) begin
      if ($isunknown(s_axi_awready))
        fail($sformatf("s_axi_awready is %b", s_axi_awready));
      if ($isunknown(s_axi_wready))
        fail($sformatf("s_axi_wready is %b", s_axi_wready));
      if ($isunknown(s_axi_arready))
        fail($sformatf("s_axi_arready is %b", s_axi_arready));
      if ($isunknown(s_axi_bvalid))
        fail($sformatf("s_axi_bvalid is %b", s_axi_bvalid));
      if ($isunknown(s_axi_rvalid))
        fail($sformatf("s_axi_rvalid is %b", s_axi_rvalid));
      if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp))
        fail($sformatf("s_axi_bresp is %b while s_axi_bvalid is high", s_axi_bresp));
      if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rresp))
        fail($sformatf("s_axi_rresp is %b while s_axi_rvalid is high", s_axi_rresp));
    end
  end

  // The idle window closes at the first tone transfer after a core reset.
  always @(posedge core_clk) begin
    if (tone_valid === 1'b1 && tone_ready === 1'b1) begin
      expect_idle <= 1'b0;
      tones_sent <= tones_sent + 1;
    end
  end

  // STIMULUS TASKS
  // Payloads are unknown whenever their valid is low, so a control output that depends on
  // an idle payload shows up as X.
  task automatic idle_tone();
    tone_valid = 1'b0;
    tone_data = 'x;
    tone_index = 'x;
  endtask

  task automatic idle_axi();
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 'x;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = 'x;
    s_axi_wstrb = 'x;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 'x;
    s_axi_rready = 1'b1;
  endtask

  task automatic core_cycle(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic offer_tone(input logic [10:0] index);
    tone_valid = 1'b1;
    tone_index = index;
    tone_data = {4{12'sd100, 12'sd200}};
  endtask

  // Sends one tone and waits for a chain sample with chain_ready high.
  task automatic tone_round_trip(input string phase);
    int waited;
    chain_ready = 1'b1;
    offer_tone(11'sd100);
    waited = 0;
    @(posedge core_clk);
    while (tone_ready !== 1'b1 && waited < TIMEOUT) begin
      waited++;
      @(posedge core_clk);
    end
    @(negedge core_clk);
    idle_tone();
    if (waited >= TIMEOUT) begin
      fail({phase, ": tone_ready never rose"});
      return;
    end
    waited = 0;
    while (chain_valid !== 1'b1 && waited < TIMEOUT) begin
      waited++;
      @(negedge core_clk);
    end
    if (waited >= TIMEOUT)
      fail({phase, ": no chain sample after a tone"});
  endtask

  task automatic axi_read(input logic [15:0] address, input string phase);
    int waited;
    @(negedge axi_clk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    waited = 0;
    @(posedge axi_clk);
    while (s_axi_arready !== 1'b1 && waited < TIMEOUT) begin
      waited++;
      @(posedge axi_clk);
    end
    @(negedge axi_clk);
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 'x;
    if (waited >= TIMEOUT) begin
      fail({phase, ": read address never accepted"});
      return;
    end
    waited = 0;
    while (s_axi_rvalid !== 1'b1 && waited < TIMEOUT) begin
      waited++;
      @(negedge axi_clk);
    end
    if (waited >= TIMEOUT)
      fail({phase, ": no read response"});
    @(negedge axi_clk);
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input string phase);
    int waited;
    @(negedge axi_clk);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    waited = 0;
    @(posedge axi_clk);
    while ((s_axi_awvalid || s_axi_wvalid) && waited < TIMEOUT) begin
      if (s_axi_awready === 1'b1)
        s_axi_awvalid <= 1'b0;
      if (s_axi_wready === 1'b1)
        s_axi_wvalid <= 1'b0;
      waited++;
      @(posedge axi_clk);
    end
    @(negedge axi_clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_awaddr = 'x;
    s_axi_wdata = 'x;
    s_axi_wstrb = 'x;
    if (waited >= TIMEOUT) begin
      fail({phase, ": write never accepted"});
      return;
    end
    waited = 0;
    while (s_axi_bvalid !== 1'b1 && waited < TIMEOUT) begin
      waited++;
      @(negedge axi_clk);
    end
    if (waited >= TIMEOUT)
      fail({phase, ": no write response"});
    @(negedge axi_clk);
  endtask

  // Accesses after a reset: a read of ID and a write of the current owner, which changes nothing.
  task automatic exercise(input string phase);
    tone_round_trip(phase);
    axi_read(16'h0000, phase);
    axi_write(16'h0010, 32'd0, phase);
    core_cycle(8);
  endtask

  // Keeps tones flowing with chain_ready toggling until the process is killed.
  task automatic traffic();
    int step;
    step = 0;
    forever begin
      @(negedge core_clk);
      step++;
      chain_ready = (step % 5) != 0;
      offer_tone(11'(step * 7 - 512));
    end
  endtask

  // SEQUENCE
  initial begin
    if (!$value$plusargs("order=%s", order))
      order = "together";

    // POWER-ON
    // Every register starts unknown, with both resets asserted and chain_ready low.
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 'x;
    chain_ready = 1'b0;
    fb_valid = 1'b0;
    fb_data = 'x;
    fb_first = 'x;
    fb_last = 'x;
    idle_tone();
    idle_axi();
    core_cycle(RESET_CYCLES);

    if (order == "together") begin
      core_rst_n = 1'b1;
      axi_rst_n = 1'b1;
      core_armed = 1;
      axi_armed = 1;
      expect_idle = 1;
    end else if (order == "core_first") begin
      core_rst_n = 1'b1;
      core_armed = 1;
      expect_idle = 1;
      core_cycle(RESET_CYCLES);
      axi_rst_n = 1'b1;
      axi_armed = 1;
    end else if (order == "axi_first") begin
      axi_rst_n = 1'b1;
      axi_armed = 1;
      core_cycle(RESET_CYCLES);
      core_rst_n = 1'b1;
      core_armed = 1;
      expect_idle = 1;
    end else begin
      $display("XRESET ERROR: unknown order %s", order);
      $finish;
    end
    core_cycle(12);
    exercise("power-on");

    // CORE RESET IN MID-TRAFFIC
    // chain_ready is held low through the reset, so only the forced gate enables can clear the stages.
    fork
      traffic();
      core_cycle(40);
    join_any
    disable fork;
    chain_ready = 1'b0;
    core_rst_n = 1'b0;
    idle_tone();
    core_cycle(RESET_CYCLES);
    core_rst_n = 1'b1;
    expect_idle = 1;
    core_cycle(6);
    chain_ready = 1'b1;
    core_cycle(12);
    exercise("core reset");

    // AXI RESET WITH A READ OFFERED
    fork
      traffic();
      core_cycle(30);
    join_any
    disable fork;
    idle_tone();
    @(negedge axi_clk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = 16'h0014;
    @(negedge axi_clk);
    axi_rst_n = 1'b0;
    @(negedge axi_clk);
    idle_axi();
    core_cycle(RESET_CYCLES);
    axi_rst_n = 1'b1;
    core_cycle(12);
    exercise("AXI reset");

    // BOTH RESETS, ASSERTED AND RELEASED ON DIFFERENT EDGES
    fork
      traffic();
      core_cycle(30);
    join_any
    disable fork;
    chain_ready = 1'b0;
    core_rst_n = 1'b0;
    idle_tone();
    core_cycle(2);
    axi_rst_n = 1'b0;
    core_cycle(RESET_CYCLES);
    axi_rst_n = 1'b1;
    core_cycle(3);
    core_rst_n = 1'b1;
    expect_idle = 1;
    core_cycle(6);
    chain_ready = 1'b1;
    core_cycle(12);
    exercise("both resets");

    if (errors == 0)
      $display("XRESET RESULT order=%s clean samples=%0d cycles=%0d tones=%0d", order, samples, core_cycles, tones_sent);
    else
      $display("XRESET RESULT order=%s errors=%0d samples=%0d cycles=%0d", order, errors, samples, core_cycles);
    $finish;
  end

endmodule
