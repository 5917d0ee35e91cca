// HE transmit beamforming steering engine for one 4x4 radio.
module txbf #(
  parameter int L = 4
) (
  input  logic         core_clk,
  input  logic         axi_clk,
  input  logic         core_rst_n,
  input  logic         axi_rst_n,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         tone_valid,
  output logic         tone_ready,
  input  logic [95:0]  tone_data,
  input  logic [10:0]  tone_index,

  input  logic         fb_valid,
  output logic         fb_ready,
  input  logic [63:0]  fb_data,
  input  logic         fb_first,
  input  logic         fb_last,

  output logic         chain_valid,
  output logic [111:0] chain_data,
  input  logic         chain_ready,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [15:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp
);

  // SCAN
  // The chains are stitched after placement, so the scan ports only stand in the netlist here.
  assign scan_out = '0;

  // RESETS
  logic core_rst_t0;
  logic core_rst_t1;
  logic core_rst_t2;
  logic axi_rst_t0;
  logic axi_rst_t1;

  txbf_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .reset     (core_rst_t0)
  );

  always_ff @(posedge core_clk) begin
    core_rst_t1 <= core_rst_t0;
    core_rst_t2 <= core_rst_t1;
  end

  txbf_reset_sync u_axi_reset_sync (
    .clk       (axi_clk),
    .rst_n     (axi_rst_n),
    .scan_mode (scan_mode),
    .reset     (axi_rst_t0)
  );

  always_ff @(posedge axi_clk) begin
    axi_rst_t1 <= axi_rst_t0;
  end

  // CONTROL
  logic         req_toggle;
  logic         req_write;
  logic [13:0]  req_addr;
  logic [31:0]  req_wdata;
  logic         req_strobe_full;
  logic         ack_toggle;
  logic [1:0]   ack_resp;
  logic [31:0]  ack_rdata;
  logic [1:0]   owner;
  logic         mapper_open;
  logic         decoder_open;
  logic         mapper_idle;
  logic         pipeline_empty;
  logic         decoder_busy;
  logic         fb_in_report;
  logic         fb_held;
  logic         fb_decoding;
  logic         fb_waiting;
  logic [2:0]   fb_error;
  logic [15:0]  fb_tag;
  logic         fb_decoded;
  logic         fb_dropped;
  logic [10:0]  csd_shift0;
  logic [10:0]  csd_shift1;
  logic [10:0]  csd_shift2;
  logic [10:0]  csd_shift3;
  logic         ru_wr;
  logic [6:0]   ru_index;
  logic [8:0]   ru_base;
  logic [2:0]   ru_nss;
  logic [6:0]   ru_read_index;
  logic [11:0]  ru_rdata;
  logic         host_rd;
  logic         host_wr;
  logic [8:0]   host_entry;
  logic [383:0] host_wdata;
  logic [383:0] host_rdata;
  logic         host_rd_done;

  txbf_axi u_axi (
    .axi_clk         (axi_clk),
    .axi_rst_t0      (axi_rst_t0),
    .axi_rst_t1      (axi_rst_t1),
    .core_rst_t0     (core_rst_t0),
    .core_rst_t1     (core_rst_t1),
    .core_rst_t2     (core_rst_t2),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .req_toggle      (req_toggle),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .req_strobe_full (req_strobe_full),
    .ack_toggle      (ack_toggle),
    .ack_resp        (ack_resp),
    .ack_rdata       (ack_rdata)
  );

  txbf_regs #(.L(L)) u_regs (
    .core_clk        (core_clk),
    .core_rst_t0     (core_rst_t0),
    .core_rst_t1     (core_rst_t1),
    .core_rst_t2     (core_rst_t2),
    .axi_rst_t1      (axi_rst_t1),
    .req_toggle      (req_toggle),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .req_strobe_full (req_strobe_full),
    .ack_toggle      (ack_toggle),
    .ack_resp        (ack_resp),
    .ack_rdata       (ack_rdata),
    .owner           (owner),
    .owner_pending   (),
    .mapper_open     (mapper_open),
    .decoder_open    (decoder_open),
    .mapper_idle     (mapper_idle),
    .pipeline_empty  (pipeline_empty),
    .decoder_busy    (decoder_busy),
    .fb_in_report    (fb_in_report),
    .fb_held         (fb_held),
    .fb_decoding     (fb_decoding),
    .fb_waiting      (fb_waiting),
    .fb_error        (fb_error),
    .fb_tag          (fb_tag),
    .fb_decoded      (fb_decoded),
    .fb_dropped      (fb_dropped),
    .csd_shift0      (csd_shift0),
    .csd_shift1      (csd_shift1),
    .csd_shift2      (csd_shift2),
    .csd_shift3      (csd_shift3),
    .ru_wr           (ru_wr),
    .ru_index        (ru_index),
    .ru_base         (ru_base),
    .ru_nss          (ru_nss),
    .ru_read_index   (ru_read_index),
    .ru_rdata        (ru_rdata),
    .host_rd         (host_rd),
    .host_wr         (host_wr),
    .host_entry      (host_entry),
    .host_wdata      (host_wdata),
    .host_rdata      (host_rdata),
    .host_rd_done    (host_rd_done)
  );

  // FEEDBACK AND STAGING
  logic         stage0_ce;
  logic         stage0_we;
  logic [7:0]   stage0_addr;
  logic         stage1_ce;
  logic         stage1_we;
  logic [7:0]   stage1_addr;
  logic [127:0] stage_wdata;
  logic [127:0] stage0_rdata;
  logic [127:0] stage1_rdata;
  logic         stage_rd;
  logic [8:0]   stage_rd_group;
  logic         report_valid;
  logic [9:0]   report_groups;
  logic [8:0]   report_base;
  logic [2:0]   report_nc;
  logic         report_done;
  logic         dec_wr;
  logic [8:0]   dec_entry;
  logic [383:0] dec_wdata;

  txbf_ingest u_ingest (
    .core_clk       (core_clk),
    .core_rst_t1    (core_rst_t1),
    .core_rst_t2    (core_rst_t2),
    .fb_valid       (fb_valid),
    .fb_ready       (fb_ready),
    .fb_data        (fb_data),
    .fb_first       (fb_first),
    .fb_last        (fb_last),
    .stage0_ce      (stage0_ce),
    .stage0_we      (stage0_we),
    .stage0_addr    (stage0_addr),
    .stage1_ce      (stage1_ce),
    .stage1_we      (stage1_we),
    .stage1_addr    (stage1_addr),
    .stage_wdata    (stage_wdata),
    .stage_rd       (stage_rd),
    .stage_rd_group (stage_rd_group),
    .report_valid   (report_valid),
    .report_groups  (report_groups),
    .report_base    (report_base),
    .report_nc      (report_nc),
    .report_done    (report_done),
    .fb_in_report   (fb_in_report),
    .fb_held        (fb_held),
    .fb_error       (fb_error),
    .fb_tag         (fb_tag),
    .fb_dropped     (fb_dropped)
  );

  txbf_sram u_staging_bank0 (
    .clk   (core_clk),
    .ce    (stage0_ce),
    .we    (stage0_we),
    .addr  (stage0_addr),
    .wdata (stage_wdata),
    .rdata (stage0_rdata)
  );

  txbf_sram u_staging_bank1 (
    .clk   (core_clk),
    .ce    (stage1_ce),
    .we    (stage1_we),
    .addr  (stage1_addr),
    .wdata (stage_wdata),
    .rdata (stage1_rdata)
  );

  txbf_decoder u_decoder (
    .core_clk       (core_clk),
    .core_rst_t2    (core_rst_t2),
    .decoder_open   (decoder_open),
    .report_valid   (report_valid),
    .report_groups  (report_groups),
    .report_base    (report_base),
    .report_nc      (report_nc),
    .report_done    (report_done),
    .stage_rd       (stage_rd),
    .stage_rd_group (stage_rd_group),
    .stage0_rdata   (stage0_rdata),
    .stage1_rdata   (stage1_rdata),
    .dec_wr         (dec_wr),
    .dec_entry      (dec_entry),
    .dec_wdata      (dec_wdata),
    .decoder_busy   (decoder_busy),
    .fb_decoding    (fb_decoding),
    .fb_waiting     (fb_waiting),
    .fb_decoded     (fb_decoded)
  );

  // TONE PIPELINE
  logic         advance;
  logic         mapper_busy;
  logic         csd_busy;
  logic         map_load;
  logic [8:0]   map_base;
  logic [3:0]   map_offset;
  logic         map_ce;
  logic         read_load;
  logic         read_shift;
  logic [383:0] read_data;
  logic [95:0]  tone_samples;
  logic [10:0]  tone_number;
  logic [2:0]   tone_nss;
  logic         product_last;
  logic [10:0]  product_index;
  logic         result_valid;
  logic [111:0] result;

  txbf_seq #(.L(L)) u_seq (
    .core_clk       (core_clk),
    .scan_en        (scan_en),
    .core_rst_t1    (core_rst_t1),
    .core_rst_t2    (core_rst_t2),
    .advance        (advance),
    .tone_valid     (tone_valid),
    .tone_ready     (tone_ready),
    .tone_data      (tone_data),
    .tone_index     (tone_index),
    .mapper_open    (mapper_open),
    .mapper_idle    (mapper_idle),
    .pipeline_empty (pipeline_empty),
    .mapper_busy    (mapper_busy),
    .csd_busy       (csd_busy),
    .ru_wr          (ru_wr),
    .ru_index       (ru_index),
    .ru_base        (ru_base),
    .ru_nss         (ru_nss),
    .ru_read_index  (ru_read_index),
    .ru_rdata       (ru_rdata),
    .map_load       (map_load),
    .map_base       (map_base),
    .map_offset     (map_offset),
    .map_ce         (map_ce),
    .read_load      (read_load),
    .tone_samples   (tone_samples),
    .tone_number    (tone_number),
    .tone_nss       (tone_nss)
  );

  txbf_store #(.L(L)) u_store (
    .core_clk     (core_clk),
    .scan_en      (scan_en),
    .core_rst     (core_rst_t2),
    .owner        (owner),
    .map_load     (map_load),
    .map_base     (map_base),
    .map_offset   (map_offset),
    .map_ce       (map_ce),
    .read_load    (read_load),
    .read_shift   (read_shift),
    .read_data    (read_data),
    .dec_wr       (dec_wr),
    .dec_entry    (dec_entry),
    .dec_wdata    (dec_wdata),
    .host_rd      (host_rd),
    .host_wr      (host_wr),
    .host_entry   (host_entry),
    .host_wdata   (host_wdata),
    .host_rdata   (host_rdata),
    .host_rd_done (host_rd_done)
  );

  txbf_mapper #(.L(L)) u_mapper (
    .core_clk      (core_clk),
    .scan_en       (scan_en),
    .core_rst      (core_rst_t2),
    .advance       (advance),
    .read_load     (read_load),
    .read_shift    (read_shift),
    .read_data     (read_data),
    .tone_samples  (tone_samples),
    .tone_number   (tone_number),
    .tone_nss      (tone_nss),
    .product_last  (product_last),
    .product_index (product_index),
    .result_valid  (result_valid),
    .result        (result),
    .busy          (mapper_busy)
  );

  txbf_csd u_csd (
    .core_clk      (core_clk),
    .scan_en       (scan_en),
    .core_rst      (core_rst_t2),
    .product_last  (product_last),
    .product_index (product_index),
    .csd_shift0    (csd_shift0),
    .csd_shift1    (csd_shift1),
    .csd_shift2    (csd_shift2),
    .csd_shift3    (csd_shift3),
    .result_valid  (result_valid),
    .result        (result),
    .chain_ready   (chain_ready),
    .chain_valid   (chain_valid),
    .chain_data    (chain_data),
    .advance       (advance),
    .busy          (csd_busy)
  );

endmodule
