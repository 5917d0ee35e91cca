`timescale 1ns/1ps

module scan_shift_tb;

  localparam int MAX_CYCLES = 65536;

  // DUT PORTS
  logic         core_clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         axi_rst_n = 1'b1;
  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         tone_valid = 1'b0;
  logic         tone_ready;
  logic [95:0]  tone_data = '0;
  logic [10:0]  tone_index = '0;
  logic         fb_valid = 1'b0;
  logic         fb_ready;
  logic [63:0]  fb_data = '0;
  logic         fb_first = 1'b0;
  logic         fb_last = 1'b0;
  logic         chain_valid;
  logic [111:0] chain_data;
  logic         chain_ready = 1'b0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [15:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [15:0]  s_axi_araddr = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  txbf dut (.*);

  // STIMULUS
  logic [7:0] stimulus [0:MAX_CYCLES-1];
  string      stimulus_file;
  int         cycles;

  // SHIFT
  // Both clock ports carry the 100 MHz shift clock. scan_in changes on the falling edge and
  // scan_out is sampled on the falling edge after each shift.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN ERROR: +stimulus and +cycles are required");
      $finish;
    end
    if (cycles > MAX_CYCLES) begin
      $display("SCAN ERROR: %0d cycles is more than the bench holds", cycles);
      $finish;
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    scan_in = stimulus[0];
    #5;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      core_clk = 1'b1;
      axi_clk = 1'b1;
      #5;
      core_clk = 1'b0;
      axi_clk = 1'b0;
      $display("SCAN %0d %b", cycle, scan_out);
      if (cycle + 1 < cycles)
        scan_in = stimulus[cycle + 1];
      #5;
    end
    $display("SCAN DONE %0d", cycles);
    $finish;
  end

endmodule
