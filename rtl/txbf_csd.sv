// CSD rotator with the output register, skid and pipeline stall.
module txbf_csd (
  input  logic         core_clk,
  input  logic         scan_en,
  input  logic         core_rst,

  input  logic         product_last,
  input  logic [10:0]  product_index,
  input  logic [10:0]  csd_shift0,
  input  logic [10:0]  csd_shift1,
  input  logic [10:0]  csd_shift2,
  input  logic [10:0]  csd_shift3,
  input  logic         result_valid,
  input  logic [111:0] result,

  input  logic         chain_ready,
  output logic         chain_valid,
  output logic [111:0] chain_data,

  output logic         advance,
  output logic         busy
);

  import txbf_csd_table::*;

  localparam int WIDTH = 28;
  localparam int ROWS = 28;

  // Sum of the constants that the sign rows of 26 partial products leave behind
  localparam logic [WIDTH-1:0] SIGN_CONSTANT = WIDTH'(-(1 << 27) + (1 << 14));

  // One partial-product row of a signed 14-bit sample times an unsigned 13-bit magnitude
  function automatic logic [WIDTH-1:0] product_row(logic [13:0] multiplicand, logic bit_set,
                                                   logic invert, int shift);
    logic [13:0] row;
    row = bit_set ? (invert ? ~multiplicand : multiplicand) : 14'd0;
    return WIDTH'({~row[13], row[12:0]}) << shift;
  endfunction

  function automatic logic [13:0] saturate(logic [15:0] value);
    if ($signed(value) > 16'sd8191)
      return 14'h1fff;
    if ($signed(value) < -16'sd8192)
      return 14'h2000;
    return value[13:0];
  endfunction

  // Compound adder: the three possible upper sums are formed beside the low half, which then
  // picks one, so rounding adds no carry chain after the final add.
  function automatic logic [13:0] round_saturate(logic [WIDTH-1:0] sum, logic [WIDTH-1:0] carry);
    logic [12:0] low;
    logic [15:0] high;
    logic [15:0] high_plus_one;
    logic [15:0] high_plus_two;
    logic        bit12;
    logic        round_up;
    low = {1'b0, sum[11:0]} + {1'b0, carry[11:0]};
    high = sum[27:12] + carry[27:12];
    high_plus_one = sum[27:12] + carry[27:12] + 16'd1;
    high_plus_two = sum[27:12] + carry[27:12] + 16'd2;
    bit12 = sum[12] ^ carry[12] ^ low[12];
    round_up = low[11] & ((|low[10:0]) | bit12);
    if (low[12] & round_up)
      return saturate(high_plus_two);
    if (low[12] | round_up)
      return saturate(high_plus_one);
    return saturate(high);
  endfunction

  logic [10:0] shift [4];

  assign shift[0] = csd_shift0;
  assign shift[1] = csd_shift1;
  assign shift[2] = csd_shift2;
  assign shift[3] = csd_shift3;

  // PHASE
  logic        phase_valid;
  logic [10:0] phase [4];
  logic        phase_clk;

  txbf_clock_gate u_phase_gate (
    .clk       (core_clk),
    .enable    ((advance & product_last) | core_rst),
    .scan_en   (scan_en),
    .gated_clk (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    for (int chain = 0; chain < 4; chain++)
      phase[chain] <= 11'(product_index * shift[chain]);
  end

  always_ff @(posedge core_clk) begin
    if (core_rst)
      phase_valid <= 1'b0;
    else if (advance)
      phase_valid <= product_last;
  end

  // TABLE LOOK-UP
  logic [12:0] sine_magnitude [4];
  logic [12:0] cosine_magnitude [4];
  logic        sine_negative [4];
  logic        cosine_negative [4];
  logic        table_clk;

  txbf_clock_gate u_table_gate (
    .clk       (core_clk),
    .enable    ((advance & phase_valid) | core_rst),
    .scan_en   (scan_en),
    .gated_clk (table_clk)
  );

  always_ff @(posedge table_clk) begin
    for (int chain = 0; chain < 4; chain++) begin
      sine_magnitude[chain] <= phase[chain][9] ? sine_high(phase[chain][8:0]) : sine_low(phase[chain][8:0]);
      cosine_magnitude[chain] <= phase[chain][9] ? sine_low(phase[chain][8:0]) : sine_high(phase[chain][8:0]);
      sine_negative[chain] <= phase[chain][10];
      cosine_negative[chain] <= phase[chain][10] ^ phase[chain][9];
    end
  end

  // MULTIPLIER STAGE
  logic             rotate_valid;
  logic [WIDTH-1:0] rotate_sum_i [4];
  logic [WIDTH-1:0] rotate_carry_i [4];
  logic [WIDTH-1:0] rotate_sum_q [4];
  logic [WIDTH-1:0] rotate_carry_q [4];

  for (genvar chain = 0; chain < 4; chain++) begin : g_chain
    logic [13:0]                in_i;
    logic [13:0]                in_q;
    logic [12:0]                cosine;
    logic [12:0]                sine;
    logic [ROWS-1:0][WIDTH-1:0] rows_i;
    logic [ROWS-1:0][WIDTH-1:0] rows_q;
    logic [WIDTH-1:0]           sum_i;
    logic [WIDTH-1:0]           carry_i;
    logic [WIDTH-1:0]           sum_q;
    logic [WIDTH-1:0]           carry_q;
    logic [WIDTH-1:0]           held_sum_i;
    logic [WIDTH-1:0]           held_carry_i;
    logic [WIDTH-1:0]           held_sum_q;
    logic [WIDTH-1:0]           held_carry_q;
    logic                       chain_clk;

    assign in_i = result[28 * chain +: 14];
    assign in_q = result[28 * chain + 14 +: 14];
    assign cosine = cosine_magnitude[chain];
    assign sine = sine_magnitude[chain];

    // I' = I cos + Q sin, Q' = Q cos - I sin, with each sign applied by inverting the rows
    always_comb begin
      for (int j = 0; j < 13; j++) begin
        rows_i[j] = product_row(in_i, cosine[j], cosine_negative[chain], j);
        rows_i[13 + j] = product_row(in_q, sine[j], sine_negative[chain], j);
        rows_q[j] = product_row(in_q, cosine[j], cosine_negative[chain], j);
        rows_q[13 + j] = product_row(in_i, sine[j], ~sine_negative[chain], j);
      end
      rows_i[26] = SIGN_CONSTANT | (cosine_negative[chain] ? WIDTH'(cosine) : '0);
      rows_i[27] = sine_negative[chain] ? WIDTH'(sine) : '0;
      rows_q[26] = SIGN_CONSTANT | (cosine_negative[chain] ? WIDTH'(cosine) : '0);
      rows_q[27] = sine_negative[chain] ? '0 : WIDTH'(sine);
    end

    txbf_csa #(.WIDTH(WIDTH), .ROWS(ROWS)) u_csa_i (
      .rows  (rows_i),
      .sum   (sum_i),
      .carry (carry_i)
    );

    txbf_csa #(.WIDTH(WIDTH), .ROWS(ROWS)) u_csa_q (
      .rows  (rows_q),
      .sum   (sum_q),
      .carry (carry_q)
    );

    txbf_clock_gate u_gate (
      .clk       (core_clk),
      .enable    ((advance & result_valid) | core_rst),
      .scan_en   (scan_en),
      .gated_clk (chain_clk)
    );

    always_ff @(posedge chain_clk) begin
      held_sum_i <= sum_i;
      held_carry_i <= carry_i;
      held_sum_q <= sum_q;
      held_carry_q <= carry_q;
    end

    assign rotate_sum_i[chain] = held_sum_i;
    assign rotate_carry_i[chain] = held_carry_i;
    assign rotate_sum_q[chain] = held_sum_q;
    assign rotate_carry_q[chain] = held_carry_q;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst)
      rotate_valid <= 1'b0;
    else if (advance)
      rotate_valid <= result_valid;
  end

  // FINAL ADD
  logic [111:0] rotated;

  always_comb begin
    for (int chain = 0; chain < 4; chain++) begin
      rotated[28 * chain +: 14] = round_saturate(rotate_sum_i[chain], rotate_carry_i[chain]);
      rotated[28 * chain + 14 +: 14] = round_saturate(rotate_sum_q[chain], rotate_carry_q[chain]);
    end
  end

  // OUTPUT REGISTER AND SKID
  // The raw chain_ready steers these two registers, because the stall from its port register
  // acts one edge late. At most one sample arrives after a refusal, and the skid holds it.
  logic         ready_q;
  logic         push;
  logic         output_free;
  logic         skid_valid;
  logic [111:0] skid_data;

  assign push = advance & rotate_valid;
  assign output_free = ~chain_valid | chain_ready;

  always_ff @(posedge core_clk) begin
    ready_q <= chain_ready;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      chain_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_free) begin
      chain_valid <= skid_valid | push;
      skid_valid <= skid_valid & push;
    end else begin
      skid_valid <= skid_valid | push;
    end
  end

  always_ff @(posedge core_clk) begin
    if (output_free && skid_valid)
      chain_data <= skid_data;
    else if (output_free && push)
      chain_data <= rotated;
    if (push && (skid_valid || !output_free))
      skid_data <= rotated;
  end

  assign advance = ready_q | ~chain_valid;
  assign busy = phase_valid | rotate_valid | chain_valid | skid_valid;

endmodule
