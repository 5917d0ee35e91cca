// Feedback report ingest: header checks, angle unpacking and staging writes.
module txbf_ingest (
  input  logic         core_clk,
  input  logic         core_rst_t1,
  input  logic         core_rst_t2,

  input  logic         fb_valid,
  output logic         fb_ready,
  input  logic [63:0]  fb_data,
  input  logic         fb_first,
  input  logic         fb_last,

  output logic         stage0_ce,
  output logic         stage0_we,
  output logic [7:0]   stage0_addr,
  output logic         stage1_ce,
  output logic         stage1_we,
  output logic [7:0]   stage1_addr,
  output logic [127:0] stage_wdata,

  input  logic         stage_rd,
  input  logic [8:0]   stage_rd_group,
  output logic         report_valid,
  output logic [9:0]   report_groups,
  output logic [8:0]   report_base,
  output logic [2:0]   report_nc,
  input  logic         report_done,

  output logic         fb_in_report,
  output logic         fb_held,
  output logic [2:0]   fb_error,
  output logic [15:0]  fb_tag,
  output logic         fb_dropped
);

  typedef enum logic [1:0] {
    HUNT,
    DATA,
    HELD
  } state_t;

  localparam logic [2:0] ERR_GROUPS   = 3'd1;
  localparam logic [2:0] ERR_RANGE    = 3'd2;
  localparam logic [2:0] ERR_NC       = 3'd3;
  localparam logic [2:0] ERR_CODEBOOK = 3'd4;
  localparam logic [2:0] ERR_SHORT    = 3'd5;
  localparam logic [2:0] ERR_LONG     = 3'd6;
  localparam logic [2:0] ERR_HEADER   = 3'd7;

  // Record slots that hold a phi, slot 0 in bit 0
  localparam logic [11:0] PHI_SLOTS = 12'b0100_1100_0111;

  // Field width: bpsi is 2, 4, 5 or 7 by codebook, and bphi is always bpsi + 2
  function automatic int field_width(logic [1:0] codebook, logic [3:0] slot);
    int width;
    case (codebook)
      2'd0:    width = 2;
      2'd1:    width = 4;
      2'd2:    width = 5;
      default: width = 7;
    endcase
    if (PHI_SLOTS[slot])
      width += 2;
    return width;
  endfunction

  function automatic int field_offset(logic [1:0] codebook, logic [3:0] slot);
    int offset;
    offset = 0;
    for (int index = 0; index < 12; index++) begin
      if (index < slot)
        offset += field_width(codebook, 4'(index));
    end
    return offset;
  endfunction

  // Bits per group Bg for a codebook and Nc
  function automatic logic [6:0] group_width(logic [1:0] codebook, logic [2:0] nc);
    logic [4:0] pair;
    logic [6:0] bits;
    case (codebook)
      2'd0:    pair = 5'd6;
      2'd1:    pair = 5'd10;
      2'd2:    pair = 5'd12;
      default: pair = 5'd16;
    endcase
    case (nc)
      3'd1:    bits = 7'(3 * pair);
      3'd2:    bits = 7'(5 * pair);
      default: bits = 7'(6 * pair);
    endcase
    return bits;
  endfunction

  state_t       state;
  state_t       state_next;

  // PORT REGISTERS
  logic         beat_valid;
  logic [63:0]  beat_data;
  logic         beat_first;
  logic         beat_last;

  always_ff @(posedge core_clk) begin
    if (core_rst_t2)
      beat_valid <= 1'b0;
    else
      beat_valid <= fb_valid & fb_ready;
  end

  always_ff @(posedge core_clk) begin
    beat_data <= fb_data;
    beat_first <= fb_first;
    beat_last <= fb_last;
  end

  // HEADER CHECK
  logic [9:0]   header_groups;
  logic [8:0]   header_base;
  logic [2:0]   header_nc;
  logic [2:0]   header_codebook;
  logic [10:0]  header_end;
  logic [2:0]   header_error;
  logic [6:0]   header_bits;
  logic [1:0]   header_spacing;
  logic         header_one_beat;
  logic [13:0]  header_pair_bits;

  assign header_groups = beat_data[9:0];
  assign header_base = beat_data[24:16];
  assign header_nc = beat_data[34:32];
  assign header_codebook = beat_data[38:36];
  assign header_end = 11'(header_base) + 11'(header_groups);

  always_comb begin
    if (header_groups == 10'd0 || header_groups > 10'd512)
      header_error = ERR_GROUPS;
    else if (header_end > 11'd512)
      header_error = ERR_RANGE;
    else if (header_nc == 3'd0 || header_nc > 3'd4)
      header_error = ERR_NC;
    else if (header_codebook > 3'd3)
      header_error = ERR_CODEBOOK;
    else
      header_error = 3'd0;
  end

  assign header_bits = group_width(header_codebook[1:0], header_nc);

  // A report with groups narrower than a beat is paced at one beat every spacing + 1 cycles, so
  // that one record per cycle keeps the 128-bit buffer from overflowing (at most 128 bits held).
  always_comb begin
    if (header_bits >= 7'd64)
      header_spacing = 2'd0;
    else if (header_bits > 7'd31)
      header_spacing = 2'd1;
    else if (header_bits > 7'd21)
      header_spacing = 2'd2;
    else
      header_spacing = 2'd3;
  end

  // Beat 1 is checked before the beat count is ready, from G <= 64 / Bg
  always_comb begin
    if (header_bits > 7'd64)
      header_one_beat = 1'b0;
    else if (header_bits > 7'd32)
      header_one_beat = header_groups == 10'd1;
    else if (header_bits > 7'd21)
      header_one_beat = header_groups <= 10'd2;
    else
      header_one_beat = header_groups <= 10'd3;
  end

  // G times the bits of one phi and one psi
  always_comb begin
    case (header_codebook[1:0])
      2'd0:    header_pair_bits = 14'({header_groups, 2'b0}) + 14'({header_groups, 1'b0});
      2'd1:    header_pair_bits = 14'({header_groups, 3'b0}) + 14'({header_groups, 1'b0});
      2'd2:    header_pair_bits = 14'({header_groups, 3'b0}) + 14'({header_groups, 2'b0});
      default: header_pair_bits = 14'({header_groups, 4'b0});
    endcase
  end

  // REPORT FIELDS
  logic         take_header;
  logic [6:0]   report_bits;
  logic [9:0]   report_last_group;
  logic [1:0]   report_spacing;
  logic         report_one_beat;
  logic [13:0]  report_pair_bits;
  logic [2:0]   report_pairs;
  logic [1:0]   report_codebook;

  assign take_header = beat_valid & beat_first;

  always_ff @(posedge core_clk) begin
    if (take_header) begin
      report_groups <= header_groups;
      report_last_group <= header_groups - 10'd1;
      report_base <= header_base;
      report_nc <= header_nc;
      report_bits <= header_bits;
      report_spacing <= header_spacing;
      report_one_beat <= header_one_beat;
      report_pair_bits <= header_pair_bits;
      report_codebook <= header_codebook[1:0];
      if (header_nc == 3'd1)
        report_pairs <= 3'd3;
      else if (header_nc == 3'd2)
        report_pairs <= 3'd5;
      else
        report_pairs <= 3'd6;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst_t2)
      fb_tag <= '0;
    else if (take_header)
      fb_tag <= beat_data[63:48];
  end

  // BEAT COUNT
  // Index of the last data beat, D - 1 = (G * Bg - 1) >> 6, ready two cycles after the header.
  logic [15:0]  term_low;
  logic [15:0]  term_high;
  logic [15:0]  report_last_bit;
  logic [9:0]   last_beat;

  assign term_low = (report_pairs == 3'd6) ? {1'b0, report_pair_bits, 1'b0} : {2'b0, report_pair_bits};
  assign term_high = (report_pairs == 3'd3) ? {1'b0, report_pair_bits, 1'b0} : {report_pair_bits, 2'b0};
  assign report_last_bit = term_low + term_high - 16'd1;

  always_ff @(posedge core_clk) begin
    last_beat <= 10'(report_last_bit >> 6);
  end

  logic [9:0]   data_beats;
  logic         data_beat;
  logic         expected_last;

  assign data_beat = beat_valid & ~beat_first & (state == DATA);
  assign expected_last = (data_beats == 10'd0) ? report_one_beat : (data_beats == last_beat);

  always_ff @(posedge core_clk) begin
    if (core_rst_t2)
      data_beats <= '0;
    else if (take_header)
      data_beats <= '0;
    else if (data_beat)
      data_beats <= data_beats + 10'd1;
  end

  // FRAMING
  logic         drop_header_inside;
  logic         drop_short;
  logic         drop_long;
  logic         report_complete;
  logic         header_fails;

  assign drop_header_inside = take_header & (state == DATA);
  assign drop_short = data_beat & beat_last & ~expected_last;
  assign drop_long = data_beat & ~beat_last & expected_last;
  assign report_complete = data_beat & beat_last & expected_last;
  assign header_fails = take_header & ((header_error != 3'd0) | beat_last);

  always_comb begin
    state_next = state;
    if (take_header) begin
      if (header_fails)
        state_next = HUNT;
      else
        state_next = DATA;
    end else if (drop_short | drop_long) begin
      state_next = HUNT;
    end else if (report_complete) begin
      state_next = HELD;
    end else if (state == HELD && report_done) begin
      state_next = HUNT;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst_t2)
      state <= HUNT;
    else
      state <= state_next;
  end

  assign fb_in_report = state == DATA;
  assign fb_held = state == HELD;

  // DROP EVENTS
  // A failed header is reported one cycle late, because the same beat can also end the report
  // before it with code 7, and the status takes one event per cycle.
  logic         header_drop;
  logic [2:0]   header_code;
  logic         drop_now;
  logic [2:0]   drop_code;

  always_ff @(posedge core_clk) begin
    if (core_rst_t2)
      header_drop <= 1'b0;
    else
      header_drop <= header_fails;
  end

  always_ff @(posedge core_clk) begin
    if (header_error != 3'd0)
      header_code <= header_error;
    else
      header_code <= ERR_SHORT;
  end

  assign drop_now = drop_header_inside | drop_short | drop_long;

  always_comb begin
    if (drop_header_inside)
      drop_code = ERR_HEADER;
    else if (drop_short)
      drop_code = ERR_SHORT;
    else
      drop_code = ERR_LONG;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst_t2) begin
      fb_dropped <= 1'b0;
      fb_error <= 3'd0;
    end else begin
      fb_dropped <= drop_now | header_drop;
      if (drop_now)
        fb_error <= drop_code;
      else if (header_drop)
        fb_error <= header_code;
    end
  end

  // BIT BUFFER
  // The fill less Bg and the test against Bg are kept in registers, so the beat shifter starts
  // from a two-way select instead of a subtraction.
  logic [127:0] buffer;
  logic [7:0]   fill;
  logic [7:0]   fill_low;
  logic         fill_enough;
  logic [9:0]   extracted;
  logic         groups_left;
  logic         final_group;
  logic         extract;
  logic         append;
  logic [7:0]   position;
  logic [7:0]   fill_next;
  logic [127:0] buffer_kept;
  logic [127:0] buffer_added;

  assign extract = (state != HUNT) & groups_left & fill_enough;
  assign append = data_beat & groups_left;
  assign position = extract ? fill_low : fill;
  assign fill_next = append ? position + 8'd64 : position;
  assign buffer_kept = extract ? buffer >> report_bits : buffer;
  assign buffer_added = append ? {64'b0, beat_data} << position : '0;

  always_ff @(posedge core_clk) begin
    if (take_header)
      buffer <= '0;
    else
      buffer <= buffer_kept | buffer_added;
  end

  assign final_group = extracted == report_last_group;

  always_ff @(posedge core_clk) begin
    if (core_rst_t2)
      groups_left <= 1'b0;
    else if (take_header)
      groups_left <= 1'b1;
    else if (extract & final_group)
      groups_left <= 1'b0;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst_t2 | take_header) begin
      fill <= '0;
      fill_enough <= 1'b0;
      extracted <= '0;
    end else begin
      fill <= fill_next;
      fill_enough <= fill_next >= {1'b0, report_bits};
      if (extract)
        extracted <= extracted + 10'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    fill_low <= fill_next - {1'b0, report_bits};
  end

  logic         group_valid;
  logic [8:0]   group_index;
  logic [95:0]  group_fields;

  always_ff @(posedge core_clk) begin
    if (core_rst_t2)
      group_valid <= 1'b0;
    else
      group_valid <= extract;
  end

  always_ff @(posedge core_clk) begin
    group_index <= extracted[8:0];
    group_fields <= buffer[95:0];
  end

  // ANGLE CONVERSION
  logic [9:0]   slot_code [4][12];
  logic [119:0] record_fields;
  logic [3:0]   slot_count;

  for (genvar codebook = 0; codebook < 4; codebook++) begin : g_codebook
    for (genvar slot = 0; slot < 12; slot++) begin : g_slot
      localparam int WIDTH = field_width(2'(codebook), 4'(slot));
      localparam int OFFSET = field_offset(2'(codebook), 4'(slot));
      localparam int SHIFT = (PHI_SLOTS[slot] ? 9 : 7) - WIDTH;

      assign slot_code[codebook][slot] = 10'({group_fields[OFFSET +: WIDTH], 1'b1}) << SHIFT;
    end
  end

  always_comb begin
    if (report_nc == 3'd1)
      slot_count = 4'd6;
    else if (report_nc == 3'd2)
      slot_count = 4'd10;
    else
      slot_count = 4'd12;
  end

  always_comb begin
    for (int slot = 0; slot < 12; slot++) begin
      if (slot < slot_count)
        record_fields[10 * slot +: 10] = slot_code[report_codebook][slot];
      else
        record_fields[10 * slot +: 10] = '0;
    end
  end

  // STAGING WRITE
  logic         record_we;
  logic [8:0]   record_group;
  logic [127:0] record_data;

  always_ff @(posedge core_clk) begin
    if (core_rst_t2)
      record_we <= 1'b0;
    else
      record_we <= group_valid;
  end

  always_ff @(posedge core_clk) begin
    record_group <= group_index;
    record_data <= {8'b0, record_fields};
  end

  assign report_valid = (state == HELD) & ~groups_left & ~group_valid & ~record_we;

  // STAGING PORTS
  // The ingest writes only before report_valid and the decoder reads only after it, so the two
  // requests never meet and a plain OR and address select are enough.
  assign stage0_ce = (record_we & ~record_group[8]) | (stage_rd & ~stage_rd_group[8]);
  assign stage0_we = record_we & ~record_group[8];
  assign stage0_addr = record_we ? record_group[7:0] : stage_rd_group[7:0];
  assign stage1_ce = (record_we & record_group[8]) | (stage_rd & stage_rd_group[8]);
  assign stage1_we = record_we & record_group[8];
  assign stage1_addr = record_we ? record_group[7:0] : stage_rd_group[7:0];
  assign stage_wdata = record_data;

  // READY
  logic [1:0]   gap;
  logic [1:0]   gap_next;
  logic [1:0]   spacing;
  logic         last_taken;

  assign spacing = take_header ? header_spacing : report_spacing;
  assign gap_next = fb_ready ? spacing : ((gap != 2'd0) ? gap - 2'd1 : 2'd0);

  // The last beat is seen at the port, so fb_ready is low from the edge that takes it
  assign last_taken = fb_valid & fb_ready & fb_last;

  always_ff @(posedge core_clk) begin
    if (core_rst_t2 || state_next != DATA)
      gap <= '0;
    else
      gap <= gap_next;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst_t1 | core_rst_t2)
      fb_ready <= 1'b0;
    else
      fb_ready <= ~last_taken & ((state_next == HUNT) | ((state_next == DATA) & (gap_next == 2'd0)));
  end

endmodule
