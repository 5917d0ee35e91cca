// AXI4-Lite slave front end that hands one access at a time to the register block.
module txbf_axi (
  input  logic        axi_clk,
  input  logic        axi_rst_t0,
  input  logic        axi_rst_t1,
  input  logic        core_rst_t0,
  input  logic        core_rst_t1,
  input  logic        core_rst_t2,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] s_axi_awaddr,   // bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] s_axi_araddr,   // bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        req_toggle,
  output logic        req_write,
  output logic [13:0] req_addr,
  output logic [31:0] req_wdata,
  output logic        req_strobe_full,
  input  logic        ack_toggle,
  input  logic [1:0]  ack_resp,
  input  logic [31:0] ack_rdata
);

  localparam logic [1:0] SLVERR = 2'b10;

  // RESETS
  logic reset;
  logic core_reset;
  logic refuse;

  assign reset = axi_rst_t1;
  assign core_reset = core_rst_t0 | core_rst_t1 | core_rst_t2;
  assign refuse = axi_rst_t0 | axi_rst_t1 | core_reset;

  // CHANNEL CAPTURE
  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        aw_full;
  logic        w_full;
  logic        ar_full;
  logic        aw_full_next;
  logic        w_full_next;
  logic        ar_full_next;
  logic [13:0] aw_addr;
  logic [13:0] ar_addr;
  logic [31:0] w_data;
  logic [3:0]  w_strb;

  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_take = s_axi_wvalid & s_axi_wready;
  assign ar_take = s_axi_arvalid & s_axi_arready;

  always_ff @(posedge axi_clk) begin
    if (aw_take) begin
      aw_addr <= s_axi_awaddr[15:2];
    end
  end

  always_ff @(posedge axi_clk) begin
    if (w_take) begin
      w_data <= s_axi_wdata;
      w_strb <= s_axi_wstrb;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (ar_take) begin
      ar_addr <= s_axi_araddr[15:2];
    end
  end

  // ISSUE TO CORE
  logic pending;
  logic write_ready;
  logic read_ready;
  logic issue_allowed;
  logic issue_write;
  logic issue_read;

  // A new access is held back during the first AXI reset stage as well, so the register
  // block never sees a request toggle that the front end is about to clear.
  assign write_ready = aw_full & w_full & (~s_axi_bvalid | s_axi_bready);
  assign read_ready = ar_full & (~s_axi_rvalid | s_axi_rready);
  assign issue_allowed = ~pending & ~refuse;
  assign issue_write = issue_allowed & write_ready;
  assign issue_read = issue_allowed & read_ready & ~write_ready;

  assign aw_full_next = aw_take | (aw_full & ~issue_write);
  assign w_full_next = w_take | (w_full & ~issue_write);
  assign ar_full_next = ar_take | (ar_full & ~issue_read);

  always_ff @(posedge axi_clk) begin
    if (reset) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ar_full <= 1'b0;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      ar_full <= ar_full_next;
    end
  end

  // The readies drop from the first stage of either reset, so no address or data
  // handshake completes once the logic behind the port is being reset.
  always_ff @(posedge axi_clk) begin
    if (reset) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      s_axi_awready <= ~refuse & ~aw_full_next;
      s_axi_wready <= ~refuse & ~w_full_next;
      s_axi_arready <= ~refuse & ~ar_full_next;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (issue_write) begin
      req_write <= 1'b1;
      req_addr <= aw_addr;
      req_wdata <= w_data;
      req_strobe_full <= &w_strb;
    end else if (issue_read) begin
      req_write <= 1'b0;
      req_addr <= ar_addr;
    end
  end

  // The toggle returns to zero during a core reset because the register block clears its
  // own copy then.
  always_ff @(posedge axi_clk) begin
    if (reset | core_reset) begin
      req_toggle <= 1'b0;
    end else if (issue_write | issue_read) begin
      req_toggle <= ~req_toggle;
    end
  end

  // RESPONSE
  // An acknowledge that arrives together with a core reset still gives its own response,
  // because the register block acknowledges only an access that took effect.
  logic acknowledged;
  logic abort;
  logic finish;

  assign acknowledged = pending & (ack_toggle == req_toggle);
  assign abort = pending & core_reset;
  assign finish = acknowledged | abort;

  always_ff @(posedge axi_clk) begin
    if (reset) begin
      pending <= 1'b0;
    end else if (issue_write | issue_read) begin
      pending <= 1'b1;
    end else if (finish) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (reset) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= 2'b00;
    end else if (finish & req_write) begin
      s_axi_bvalid <= 1'b1;
      s_axi_bresp <= acknowledged ? ack_resp : SLVERR;
    end else if (s_axi_bready) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (reset) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= 2'b00;
    end else if (finish & ~req_write) begin
      s_axi_rvalid <= 1'b1;
      s_axi_rresp <= acknowledged ? ack_resp : SLVERR;
    end else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (finish & ~req_write) begin
      s_axi_rdata <= acknowledged ? ack_rdata : '0;
    end
  end

endmodule
