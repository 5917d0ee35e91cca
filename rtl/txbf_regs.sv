// Control and status registers, store ownership and the host store window.
module txbf_regs #(
  parameter int L = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_t0,
  input  logic         core_rst_t1,
  input  logic         core_rst_t2,
  input  logic         axi_rst_t1,

  input  logic         req_toggle,
  input  logic         req_write,
  input  logic [13:0]  req_addr,
  input  logic [31:0]  req_wdata,
  input  logic         req_strobe_full,
  output logic         ack_toggle,
  output logic [1:0]   ack_resp,
  output logic [31:0]  ack_rdata,

  output logic [1:0]   owner,
  output logic         owner_pending,
  output logic         mapper_open,
  output logic         decoder_open,
  input  logic         mapper_idle,
  input  logic         pipeline_empty,
  input  logic         decoder_busy,

  input  logic         fb_in_report,
  input  logic         fb_held,
  input  logic         fb_decoding,
  input  logic         fb_waiting,
  input  logic [2:0]   fb_error,
  input  logic [15:0]  fb_tag,
  input  logic         fb_decoded,
  input  logic         fb_dropped,

  output logic [10:0]  csd_shift0,
  output logic [10:0]  csd_shift1,
  output logic [10:0]  csd_shift2,
  output logic [10:0]  csd_shift3,

  output logic         ru_wr,
  output logic [6:0]   ru_index,
  output logic [8:0]   ru_base,
  output logic [2:0]   ru_nss,
  output logic [6:0]   ru_read_index,
  input  logic [11:0]  ru_rdata,        // {nss, base} of row ru_read_index

  output logic         host_rd,
  output logic         host_wr,
  output logic [8:0]   host_entry,
  output logic [383:0] host_wdata,
  input  logic [383:0] host_rdata,
  input  logic         host_rd_done
);

  localparam logic [1:0] MAPPER = 2'd0;
  localparam logic [1:0] DECODER = 2'd1;
  localparam logic [1:0] HOST = 2'd2;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  localparam logic [31:0] ID_VALUE = 32'h5458_4246;
  localparam logic [7:0] VERSION = 8'd1;

  typedef enum logic [3:0] {
    SELECT_NONE,
    SELECT_ID,
    SELECT_CONFIG,
    SELECT_OWNER_CTRL,
    SELECT_OWNER_STATUS,
    SELECT_FB_STATUS,
    SELECT_FB_EVENTS,
    SELECT_FB_COUNT,
    SELECT_CSD_SHIFT,
    SELECT_STORE_ENTRY,
    SELECT_STORE_DATA,
    SELECT_RU_MAP
  } select_t;

  // RESETS
  logic reset;
  logic core_block;
  logic axi_reset;

  assign reset = core_rst_t2;
  assign core_block = core_rst_t0 | core_rst_t1 | core_rst_t2;
  assign axi_reset = axi_rst_t1;

  // REQUEST ACCEPT
  logic req_seen;
  logic accept;
  logic respond;
  logic decode_valid;
  logic execute_valid;
  logic read_wait;

  assign accept = (req_toggle != req_seen) & ~decode_valid & ~execute_valid & ~read_wait & ~core_block & ~axi_reset;

  always_ff @(posedge core_clk) begin
    if (reset | axi_reset) begin
      req_seen <= 1'b0;
    end else if (accept) begin
      req_seen <= req_toggle;
    end
  end

  // An AXI reset only withdraws the answer. The access itself runs to its end in the core.
  always_ff @(posedge core_clk) begin
    if (reset | axi_reset) begin
      respond <= 1'b0;
    end else if (accept) begin
      respond <= 1'b1;
    end
  end

  // ADDRESS DECODE
  select_t    decode_select;
  logic [6:0] decode_index;
  logic [6:0] ru_row;

  assign ru_row = req_addr[6:0] - 7'd64;

  always_comb begin
    decode_select = SELECT_NONE;
    decode_index = '0;
    casez (req_addr)
      14'd0: decode_select = SELECT_ID;
      14'd1: decode_select = SELECT_CONFIG;
      14'd4: decode_select = SELECT_OWNER_CTRL;
      14'd5: decode_select = SELECT_OWNER_STATUS;
      14'd8: decode_select = SELECT_FB_STATUS;
      14'd9: decode_select = SELECT_FB_EVENTS;
      14'd10: decode_select = SELECT_FB_COUNT;
      14'b00_0000_0000_11??: begin
        decode_select = SELECT_CSD_SHIFT;
        decode_index = {5'd0, req_addr[1:0]};
      end
      14'd16: decode_select = SELECT_STORE_ENTRY;
      14'b00_0000_0010_????: begin
        if (req_addr[3:0] <= 4'd11) begin
          decode_select = SELECT_STORE_DATA;
          decode_index = {3'd0, req_addr[3:0]};
        end
      end
      default: begin
        if (req_addr >= 14'd64 && req_addr <= 14'd137) begin
          decode_select = SELECT_RU_MAP;
          decode_index = ru_row;
        end
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (core_block) begin
      decode_valid <= 1'b0;
    end else begin
      decode_valid <= accept;
    end
  end

  select_t     execute_select;
  logic [6:0]  execute_index;
  logic [11:0] ru_read;

  // The RU map row is read in the decode cycle, from the held request address, which keeps its
  // 74-row multiplexer out of the read data select. A row written by the previous access has
  // landed by then, because the next request waits for that access's acknowledge.
  assign ru_read_index = ru_row;

  always_ff @(posedge core_clk) begin
    if (decode_valid) begin
      execute_select <= decode_select;
      execute_index <= decode_index;
      ru_read <= ru_rdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_block) begin
      execute_valid <= 1'b0;
    end else begin
      execute_valid <= decode_valid;
    end
  end

  // OWNER STATE
  logic [1:0] owner_target;
  logic       owner_idle;
  logic       owner_write;
  logic       owner_switch;
  logic       host_open;

  assign mapper_open = (owner == MAPPER) & ~owner_pending;
  assign decoder_open = (owner == DECODER) & ~owner_pending;
  assign host_open = (owner == HOST) & ~owner_pending;

  always_comb begin
    case (owner)
      MAPPER: owner_idle = mapper_idle;
      DECODER: owner_idle = ~decoder_busy;
      default: owner_idle = 1'b1;
    endcase
  end

  // STORE WINDOW
  logic [3:0]         store_word;
  logic [10:0][31:0]  write_capture;
  logic               read_capture_valid;
  logic [8:0]         store_entry;
  logic [31:0]        capture_word;

  assign store_word = execute_index[3:0];
  assign host_entry = store_entry;
  assign host_wdata = {req_wdata, write_capture};

  // Words 1 to 11 are read from the store's own host capture, which holds until the next
  // host read. A cleared window reads as zero until word 0 is read again.
  always_comb begin
    capture_word = '0;
    for (int word = 1; word <= 11; word++) begin
      if (store_word == 4'(word) && read_capture_valid) begin
        capture_word = host_rdata[32 * word +: 32];
      end
    end
  end

  // FEEDBACK STATUS
  logic [1:0]  fb_events;
  logic [1:0]  events_clear;
  logic [15:0] decoded_count;
  logic [15:0] dropped_count;

  // RESPONSE
  logic [1:0]  response;
  logic [31:0] read_data;
  logic        execute;
  logic        write_done;
  logic        start_read;
  logic        read_finish;

  always_comb begin
    response = OKAY;
    if (execute_select == SELECT_NONE) begin
      response = DECERR;
    end else if (req_write & ~req_strobe_full) begin
      response = SLVERR;
    end else if (execute_select == SELECT_STORE_DATA && !host_open) begin
      response = SLVERR;
    end else if (req_write) begin
      case (execute_select)
        SELECT_OWNER_CTRL: begin
          if (req_wdata[1:0] == 2'd3) begin
            response = SLVERR;
          end
        end
        SELECT_FB_EVENTS: response = OKAY;
        SELECT_CSD_SHIFT: begin
          if (owner == MAPPER) begin
            response = SLVERR;
          end
        end
        SELECT_STORE_ENTRY: response = OKAY;
        SELECT_STORE_DATA: response = OKAY;
        SELECT_RU_MAP: begin
          if (owner == MAPPER || req_wdata[18:16] > 3'd4) begin
            response = SLVERR;
          end
        end
        default: response = SLVERR;
      endcase
    end
  end

  always_comb begin
    read_data = '0;
    case (execute_select)
      SELECT_ID: read_data = ID_VALUE;
      SELECT_CONFIG: read_data = {VERSION, 20'd0, 4'(L)};
      SELECT_OWNER_CTRL: read_data = {30'd0, owner_target};
      SELECT_OWNER_STATUS: read_data = {22'd0, decoder_busy, pipeline_empty, 3'd0, owner_pending, 2'd0, owner};
      SELECT_FB_STATUS: read_data = {fb_tag, 9'd0, fb_error, fb_waiting, fb_decoding, fb_held, fb_in_report};
      SELECT_FB_EVENTS: read_data = {30'd0, fb_events};
      SELECT_FB_COUNT: read_data = {dropped_count, decoded_count};
      SELECT_CSD_SHIFT: begin
        case (execute_index[1:0])
          2'd0: read_data = {21'd0, csd_shift0};
          2'd1: read_data = {21'd0, csd_shift1};
          2'd2: read_data = {21'd0, csd_shift2};
          default: read_data = {21'd0, csd_shift3};
        endcase
      end
      SELECT_STORE_ENTRY: read_data = {23'd0, store_entry};
      SELECT_STORE_DATA: read_data = capture_word;
      SELECT_RU_MAP: read_data = {13'd0, ru_read[11:9], 7'd0, ru_read[8:0]};
      default: read_data = '0;
    endcase
  end

  // Nothing is executed or acknowledged once a core reset has begun, so an access that the
  // front end answers with SLVERR for that reason has had no effect.
  assign execute = execute_valid & ~core_block;
  assign write_done = execute & req_write & (response == OKAY);
  assign start_read = execute & ~req_write & (response == OKAY) & (execute_select == SELECT_STORE_DATA) & (store_word == 4'd0);
  assign owner_write = write_done & (execute_select == SELECT_OWNER_CTRL);
  assign read_finish = read_wait & host_rd_done & ~core_block;

  always_ff @(posedge core_clk) begin
    if (core_block) begin
      read_wait <= 1'b0;
    end else if (start_read) begin
      read_wait <= 1'b1;
    end else if (host_rd_done) begin
      read_wait <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset | axi_reset) begin
      ack_toggle <= 1'b0;
    end else if (respond & ((execute & ~start_read) | read_finish)) begin
      ack_toggle <= ~ack_toggle;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_finish) begin
      ack_resp <= OKAY;
      ack_rdata <= host_rdata[31:0];
    end else if (execute) begin
      ack_resp <= response;
      ack_rdata <= (response == OKAY) ? read_data : '0;
    end
  end

  // OWNER CHANGE
  // A change completes at an edge where the current owner is idle. It waits one cycle when
  // OWNER_CTRL is written at that edge, so the new request is judged against a settled owner.
  assign owner_switch = owner_pending & owner_idle & ~owner_write;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      owner <= MAPPER;
      owner_target <= MAPPER;
      owner_pending <= 1'b0;
    end else if (owner_write) begin
      owner_target <= req_wdata[1:0];
      owner_pending <= req_wdata[1:0] != owner;
    end else if (owner_switch) begin
      owner <= owner_target;
      owner_pending <= 1'b0;
    end
  end

  // FEEDBACK EVENTS AND COUNTS
  assign events_clear = (write_done & (execute_select == SELECT_FB_EVENTS)) ? req_wdata[1:0] : 2'b00;

  // An event that arrives with the clearing write stays set.
  always_ff @(posedge core_clk) begin
    if (reset) begin
      fb_events <= 2'b00;
    end else begin
      fb_events <= (fb_events & ~events_clear) | {fb_dropped, fb_decoded};
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      decoded_count <= '0;
      dropped_count <= '0;
    end else begin
      decoded_count <= decoded_count + 16'(fb_decoded);
      dropped_count <= dropped_count + 16'(fb_dropped);
    end
  end

  // CSD SHIFTS
  always_ff @(posedge core_clk) begin
    if (reset) begin
      csd_shift0 <= '0;
      csd_shift1 <= '0;
      csd_shift2 <= '0;
      csd_shift3 <= '0;
    end else if (write_done & (execute_select == SELECT_CSD_SHIFT)) begin
      case (execute_index[1:0])
        2'd0: csd_shift0 <= req_wdata[10:0];
        2'd1: csd_shift1 <= req_wdata[10:0];
        2'd2: csd_shift2 <= req_wdata[10:0];
        default: csd_shift3 <= req_wdata[10:0];
      endcase
    end
  end

  // RU MAP
  // Base and Nss come straight from the held request, which does not change before the
  // front end has seen the acknowledge.
  assign ru_index = execute_index;
  assign ru_base = req_wdata[8:0];
  assign ru_nss = req_wdata[18:16];

  always_ff @(posedge core_clk) begin
    if (reset) begin
      ru_wr <= 1'b0;
    end else begin
      ru_wr <= write_done & (execute_select == SELECT_RU_MAP);
    end
  end

  // STORE WINDOW CONTROL
  logic commit;

  assign commit = write_done & (execute_select == SELECT_STORE_DATA) & (store_word == 4'd11);

  always_ff @(posedge core_clk) begin
    if (reset) begin
      host_wr <= 1'b0;
      host_rd <= 1'b0;
    end else begin
      host_wr <= commit;
      host_rd <= start_read;
    end
  end

  // The entry advances in the cycle after the commit, while host_entry still addresses it.
  // An AXI reset that meets a commit clears the window one edge later, so the store takes the
  // whole new word at the entry it was written for.
  always_ff @(posedge core_clk) begin
    if (reset | (axi_reset & ~commit)) begin
      store_entry <= '0;
    end else if (write_done & (execute_select == SELECT_STORE_ENTRY)) begin
      store_entry <= req_wdata[8:0];
    end else if (host_wr) begin
      store_entry <= store_entry + 9'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset | (axi_reset & ~commit) | owner_switch) begin
      write_capture <= '0;
    end else if (write_done & (execute_select == SELECT_STORE_DATA)) begin
      for (int word = 0; word <= 10; word++) begin
        if (store_word == 4'(word)) begin
          write_capture[word] <= req_wdata;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset | axi_reset) begin
      read_capture_valid <= 1'b0;
    end else if (read_finish) begin
      read_capture_valid <= 1'b1;
    end
  end

endmodule
