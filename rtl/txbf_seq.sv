// Tone sequencer: input port, pacing, RU look-up and store address.
module txbf_seq #(
  parameter int L = 4
) (
  input  logic         core_clk,
  input  logic         scan_en,
  input  logic         core_rst_t1,
  input  logic         core_rst_t2,
  input  logic         advance,

  input  logic         tone_valid,
  output logic         tone_ready,
  input  logic [95:0]  tone_data,
  input  logic [10:0]  tone_index,

  input  logic         mapper_open,
  output logic         mapper_idle,
  output logic         pipeline_empty,
  input  logic         mapper_busy,
  input  logic         csd_busy,

  input  logic         ru_wr,
  input  logic [6:0]   ru_index,
  input  logic [8:0]   ru_base,
  input  logic [2:0]   ru_nss,
  input  logic [6:0]   ru_read_index,
  output logic [11:0]  ru_rdata,

  output logic         map_load,
  output logic [8:0]   map_base,
  output logic [3:0]   map_offset,
  output logic         map_ce,
  output logic         read_load,

  output logic [95:0]  tone_samples,
  output logic [10:0]  tone_number,
  output logic [2:0]   tone_nss
);

  localparam int PERIOD = (16 + L - 1) / L;                  // product cycles per tone
  localparam int WAIT_BITS = (PERIOD > 2) ? $clog2(PERIOD) : 1;
  localparam int RU_COUNT = 74;

  // First tone of each 26-tone RU of HE160, last RU first, where the RU that starts a larger RU
  // takes its first tone
  localparam logic [RU_COUNT*11-1:0] START = {
    11'sd986, 11'sd960, 11'sd932, 11'sd906, 11'sd879, 11'sd852, 11'sd826, 11'sd798,
    11'sd771, 11'sd744, 11'sd718, 11'sd690, 11'sd664, 11'sd637, 11'sd610, 11'sd584,
    11'sd556, 11'sd529, 11'sd496, 11'sd469, 11'sd443, 11'sd415, 11'sd389, 11'sd362,
    11'sd335, 11'sd309, 11'sd281, 11'sd254, 11'sd227, 11'sd201, 11'sd173, 11'sd147,
    11'sd120, 11'sd93, 11'sd67, 11'sd39, 11'sd12, -11'sd38, -11'sd64, -11'sd92,
    -11'sd118, -11'sd145, -11'sd172, -11'sd198, -11'sd226, -11'sd253, -11'sd280, -11'sd306,
    -11'sd334, -11'sd360, -11'sd387, -11'sd414, -11'sd440, -11'sd468, -11'sd495, -11'sd528,
    -11'sd555, -11'sd581, -11'sd609, -11'sd635, -11'sd662, -11'sd689, -11'sd715, -11'sd743,
    -11'sd770, -11'sd797, -11'sd823, -11'sd851, -11'sd877, -11'sd904, -11'sd931, -11'sd957,
    -11'sd985, -11'sd1012
  };

  function automatic int report_group(int tone);
    if (tone < 0)
      return (tone + 1012) >>> 2;
    return 251 + ((tone - 12) >>> 2);
  endfunction

  logic core_rst;

  assign core_rst = core_rst_t2;

  // INPUT PORT REGISTER
  // The port register also holds a tone that a stalled edge or the pacing keeps out of stage 1.
  logic                 in_valid;
  logic [10:0]          in_index;
  logic [95:0]          in_samples;
  logic [WAIT_BITS-1:0] wait_count;
  logic                 enter;
  logic                 in_valid_next;
  logic [WAIT_BITS-1:0] wait_next;

  assign enter = advance & in_valid & (wait_count == '0);

  always_comb begin
    if (tone_ready)
      in_valid_next = tone_valid;
    else
      in_valid_next = in_valid & ~enter;
    if (enter)
      wait_next = WAIT_BITS'(PERIOD - 1);
    else if (advance && wait_count != '0)
      wait_next = wait_count - 1'b1;
    else
      wait_next = wait_count;
  end

  always_ff @(posedge core_clk) begin
    if (tone_ready) begin
      in_index <= tone_index;
      in_samples <= tone_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      in_valid <= 1'b0;
      wait_count <= '0;
    end else begin
      in_valid <= in_valid_next;
      wait_count <= wait_next;
    end
  end

  // Ready rises one edge ahead of the slot, so that a tone arriving on it enters stage 1 at once
  always_ff @(posedge core_clk) begin
    if (core_rst_t1 || core_rst_t2)
      tone_ready <= 1'b0;
    else
      tone_ready <= mapper_open & ~in_valid_next & (wait_next <= WAIT_BITS'(1));
  end

  // STAGE 1: RU SEARCH AND GROUP OFFSET
  // The offset of a tone within its RU is at most 9 groups, so only its low four bits are kept.
  // Tones below the band have no RU and read an arbitrary entry, which Nss = 0 masks.
  logic [RU_COUNT-1:0] at_or_above;
  logic [RU_COUNT-1:0] ru_hit;
  logic [8:0]          start_group;
  logic [3:0]          group_offset;
  logic                unused;

  always_comb begin
    for (int ru = 0; ru < RU_COUNT; ru++)
      at_or_above[ru] = $signed(in_index) >= $signed(START[11 * ru +: 11]);
    for (int ru = 0; ru < RU_COUNT - 1; ru++)
      ru_hit[ru] = at_or_above[ru] & ~at_or_above[ru + 1];
    ru_hit[RU_COUNT - 1] = at_or_above[RU_COUNT - 1];
    start_group = '0;
    for (int ru = 0; ru < RU_COUNT; ru++)
      start_group = start_group | ({9{ru_hit[ru]}} & 9'(report_group(int'($signed(START[11 * ru +: 11])))));
  end

  assign group_offset = 4'(report_group(int'($signed(in_index)))) - start_group[3:0];
  assign unused = ($signed(in_index) < -11'sd1012) | ($signed(in_index) > 11'sd1012)
                | (($signed(in_index) > -11'sd12) & ($signed(in_index) < 11'sd12));

  logic                s1_valid;
  logic [RU_COUNT-1:0] s1_ru;
  logic [3:0]          s1_offset;
  logic                s1_unused;
  logic [10:0]         s1_index;
  logic [95:0]         s1_samples;
  logic                s1_clk;

  txbf_clock_gate u_s1_gate (
    .clk       (core_clk),
    .enable    (enter | core_rst),
    .scan_en   (scan_en),
    .gated_clk (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_ru <= ru_hit;
    s1_offset <= group_offset;
    s1_unused <= unused;
    s1_index <= in_index;
    s1_samples <= in_samples;
  end

  // STAGE 2: RU MAP ROW
  // Base and offset go to the store apart, which adds them on the way to the macros.
  logic [8:0] base_table [RU_COUNT];
  logic [2:0] nss_table [RU_COUNT];
  logic [8:0] ru_base_read;
  logic [2:0] ru_nss_read;

  always_ff @(posedge core_clk) begin
    if (ru_wr && ru_index < 7'(RU_COUNT))
      base_table[ru_index] <= ru_base;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      for (int ru = 0; ru < RU_COUNT; ru++)
        nss_table[ru] <= '0;
    end else if (ru_wr && ru_index < 7'(RU_COUNT)) begin
      nss_table[ru_index] <= ru_nss;
    end
  end

  always_comb begin
    ru_base_read = '0;
    ru_nss_read = '0;
    for (int ru = 0; ru < RU_COUNT; ru++) begin
      ru_base_read = ru_base_read | ({9{s1_ru[ru]}} & base_table[ru]);
      ru_nss_read = ru_nss_read | ({3{s1_ru[ru]}} & nss_table[ru]);
    end
    ru_rdata = '0;
    for (int ru = 0; ru < RU_COUNT; ru++) begin
      if (ru_read_index == 7'(ru))
        ru_rdata = {nss_table[ru], base_table[ru]};
    end
  end

  assign map_base = ru_base_read;
  assign map_offset = s1_offset;
  assign map_load = advance & s1_valid;

  logic        s2_valid;
  logic [2:0]  s2_nss;
  logic [10:0] s2_index;
  logic [95:0] s2_samples;
  logic        s2_clk;

  txbf_clock_gate u_s2_gate (
    .clk       (core_clk),
    .enable    (map_load | core_rst),
    .scan_en   (scan_en),
    .gated_clk (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_nss <= s1_unused ? 3'd0 : ru_nss_read;
    s2_index <= s1_index;
    s2_samples <= s1_samples;
  end

  // STAGE 3: MACRO READ
  logic        s3_valid;
  logic [2:0]  s3_nss;
  logic [10:0] s3_index;
  logic [95:0] s3_samples;
  logic        s3_clk;

  txbf_clock_gate u_s3_gate (
    .clk       (core_clk),
    .enable    ((advance & s2_valid) | core_rst),
    .scan_en   (scan_en),
    .gated_clk (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_nss <= s2_nss;
    s3_index <= s2_index;
    s3_samples <= s2_samples;
  end

  // Chip enable stays high from the read until the read register has taken the word, so a
  // stalled read is repeated. The address holds meanwhile because tones are PERIOD edges apart.
  assign map_ce = s2_valid | s3_valid;
  assign read_load = advance & s3_valid;
  assign tone_samples = s3_samples;
  assign tone_number = s3_index;
  assign tone_nss = s3_nss;

  // STAGE VALIDS
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= in_valid & (wait_count == '0);
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  // OWNER HAND-OVER
  logic quiet;

  always_ff @(posedge core_clk) begin
    if (core_rst)
      quiet <= 1'b0;
    else
      quiet <= ~tone_ready;
  end

  assign pipeline_empty = ~(in_valid | s1_valid | s2_valid | s3_valid | mapper_busy | csd_busy);
  assign mapper_idle = quiet & ~tone_ready & pipeline_empty;

endmodule
