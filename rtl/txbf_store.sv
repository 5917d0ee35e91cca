// Steering store: six macros in two banks of three slices, with owner and bank muxes.
module txbf_store #(
  parameter int L = 4
) (
  input  logic         core_clk,
  input  logic         scan_en,
  input  logic         core_rst,
  input  logic [1:0]   owner,

  input  logic         map_load,
  input  logic [8:0]   map_base,
  input  logic [3:0]   map_offset,
  input  logic         map_ce,
  input  logic         read_load,
  input  logic         read_shift,
  output logic [383:0] read_data,

  input  logic         dec_wr,
  input  logic [8:0]   dec_entry,
  input  logic [383:0] dec_wdata,

  input  logic         host_rd,
  input  logic         host_wr,
  input  logic [8:0]   host_entry,
  input  logic [383:0] host_wdata,
  output logic [383:0] host_rdata,
  output logic         host_rd_done
);

  localparam logic [1:0] MAPPER = 2'd0;
  localparam logic [1:0] DECODER = 2'd1;
  localparam logic [1:0] HOST = 2'd2;

  // OWNER MUX
  logic       mapper_take;
  logic       decoder_take;
  logic       host_take;
  logic       write_take;
  logic       address_load;
  logic [8:0] base_next;
  logic [3:0] offset_next;
  logic       access;
  logic       write;
  logic       host_reading;
  logic       host_captured;

  assign mapper_take = map_load & (owner == MAPPER);
  assign decoder_take = dec_wr & (owner == DECODER);
  assign host_take = (host_rd | host_wr) & (owner == HOST);
  assign write_take = decoder_take | (host_wr & (owner == HOST));
  assign address_load = mapper_take | decoder_take | host_take;

  always_comb begin
    offset_next = '0;
    if (owner == MAPPER) begin
      base_next = map_base;
      offset_next = map_offset;
    end else if (owner == DECODER) begin
      base_next = dec_entry;
    end else begin
      base_next = host_entry;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      access <= 1'b0;
      write <= 1'b0;
      host_reading <= 1'b0;
      host_captured <= 1'b0;
      host_rd_done <= 1'b0;
    end else begin
      access <= decoder_take | host_take;
      write <= write_take;
      host_reading <= host_rd & (owner == HOST);
      host_captured <= host_reading;
      host_rd_done <= host_captured;
    end
  end

  // SLICE CHANNELS
  logic [383:0] read_word;
  logic [8:0]   address [3];
  logic [127:0] write_data [3];
  logic         ce [3];
  logic [127:0] bank0_data [3];
  logic [127:0] bank1_data [3];

  for (genvar slice = 0; slice < 3; slice++) begin : g_channel
    logic [8:0]   held_base;
    logic [3:0]   held_offset;
    logic [8:0]   entry;
    logic [127:0] held_write_data;
    logic [127:0] selected;
    logic [127:0] host_word;
    logic         address_clk;
    logic         write_clk;
    logic         host_clk;

    txbf_clock_gate u_address_gate (
      .clk       (core_clk),
      .enable    (address_load | core_rst),
      .scan_en   (scan_en),
      .gated_clk (address_clk)
    );

    always_ff @(posedge address_clk) begin
      held_base <= base_next;
      held_offset <= offset_next;
    end

    // The entry add runs between the channel register and the macro pins, where the stage is
    // short. It keeps the add out of the RU map stage.
    assign entry = held_base + 9'(held_offset);

    txbf_clock_gate u_write_gate (
      .clk       (core_clk),
      .enable    (write_take | core_rst),
      .scan_en   (scan_en),
      .gated_clk (write_clk)
    );

    always_ff @(posedge write_clk) begin
      held_write_data <= (owner == DECODER) ? dec_wdata[128 * slice +: 128] : host_wdata[128 * slice +: 128];
    end

    assign address[slice] = entry;
    assign write_data[slice] = held_write_data;

    // The mapper's chip enable comes from its own stage valids, the others' from the access flop
    assign ce[slice] = (map_ce & (owner == MAPPER)) | access;

    assign selected = entry[8] ? bank1_data[slice] : bank0_data[slice];

    txbf_clock_gate u_host_gate (
      .clk       (core_clk),
      .enable    (host_captured | core_rst),
      .scan_en   (scan_en),
      .gated_clk (host_clk)
    );

    always_ff @(posedge host_clk) begin
      host_word <= selected;
    end

    assign read_word[128 * slice +: 128] = selected;
    assign host_rdata[128 * slice +: 128] = host_word;
  end

  // READ REGISTER
  // The word moves down by one product cycle of coefficients after each cycle, so every lane
  // finds its coefficient at a fixed place and needs no multiplexer.
  logic read_clk;

  txbf_clock_gate u_read_gate (
    .clk       (core_clk),
    .enable    (read_load | read_shift | core_rst),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (read_load)
      read_data <= read_word;
    else
      read_data <= read_data >> (24 * L);
  end

  // MACROS
  txbf_sram u_slice0_bank0 (
    .clk   (core_clk),
    .ce    (ce[0] & ~address[0][8]),
    .we    (write),
    .addr  (address[0][7:0]),
    .wdata (write_data[0]),
    .rdata (bank0_data[0])
  );

  txbf_sram u_slice0_bank1 (
    .clk   (core_clk),
    .ce    (ce[0] & address[0][8]),
    .we    (write),
    .addr  (address[0][7:0]),
    .wdata (write_data[0]),
    .rdata (bank1_data[0])
  );

  txbf_sram u_slice1_bank0 (
    .clk   (core_clk),
    .ce    (ce[1] & ~address[1][8]),
    .we    (write),
    .addr  (address[1][7:0]),
    .wdata (write_data[1]),
    .rdata (bank0_data[1])
  );

  txbf_sram u_slice1_bank1 (
    .clk   (core_clk),
    .ce    (ce[1] & address[1][8]),
    .we    (write),
    .addr  (address[1][7:0]),
    .wdata (write_data[1]),
    .rdata (bank1_data[1])
  );

  txbf_sram u_slice2_bank0 (
    .clk   (core_clk),
    .ce    (ce[2] & ~address[2][8]),
    .we    (write),
    .addr  (address[2][7:0]),
    .wdata (write_data[2]),
    .rdata (bank0_data[2])
  );

  txbf_sram u_slice2_bank1 (
    .clk   (core_clk),
    .ce    (ce[2] & address[2][8]),
    .we    (write),
    .addr  (address[2][7:0]),
    .wdata (write_data[2]),
    .rdata (bank1_data[2])
  );

endmodule
