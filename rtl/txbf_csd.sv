// CSD rotator with the output register and pipeline stall.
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
  localparam int DIGITS = 7;                                 // radix-4 digits of a 13-bit magnitude
  localparam int ROWS = 2 * DIGITS + 1;

  // Inverting the sign bit of a row adds 2^14 at the row's weight in place of a sign extension.
  // The constant takes the offsets of all fourteen rows back out.
  localparam logic [WIDTH-1:0] SIGN_CONSTANT = WIDTH'(-2 * (1 << 14) * (((1 << (2 * DIGITS)) - 1) / 3));

  // Radix-4 Booth digits of a signed trig value, each as negate, two and one. The magnitude is
  // recoded and a negative value flips every negate bit, which needs no adder.
  function automatic logic [DIGITS-1:0][2:0] booth_digits(logic [12:0] magnitude, logic negative);
    logic [14:0]            padded;
    logic [DIGITS-1:0][2:0] digits;
    padded = {1'b0, magnitude, 1'b0};
    for (int i = 0; i < DIGITS; i++) begin
      logic [2:0] bits;
      bits = padded[2 * i +: 3];
      digits[i] = {bits[2] ^ negative,
                   (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]),
                   bits[1] ^ bits[0]};
    end
    return digits;
  endfunction

  // One Booth row of a 14-bit sample, in ones' complement when negated. The negate bit that
  // completes the two's complement is added by the tree at the row's own weight.
  function automatic logic [WIDTH-1:0] booth_row(logic [13:0] multiplicand, logic [2:0] digit,
                                                 int shift);
    logic [14:0] magnitude;
    logic [14:0] row;
    magnitude = ({15{digit[0]}} & {multiplicand[13], multiplicand}) | ({15{digit[1]}} & {multiplicand, 1'b0});
    row = magnitude ^ {15{digit[2]}};
    return WIDTH'({~row[14], row[13:0]}) << shift;
  endfunction

  // Rows of a + b, digits of a first. The two weights below a row's own are free, so the
  // negate bit of each row is placed in the row above it. The two top negate bits are
  // half-added into the constant row.
  function automatic logic [ROWS-1:0][WIDTH-1:0] product_rows(
      logic [13:0] multiplicand_a, logic [DIGITS-1:0][2:0] digits_a,
      logic [13:0] multiplicand_b, logic [DIGITS-1:0][2:0] digits_b);
    logic [ROWS-1:0][WIDTH-1:0] rows;
    logic                       top_a;
    logic                       top_b;
    for (int i = 0; i < DIGITS; i++) begin
      rows[i] = booth_row(multiplicand_a, digits_a[i], 2 * i);
      rows[DIGITS + i] = booth_row(multiplicand_b, digits_b[i], 2 * i);
    end
    for (int i = 1; i < DIGITS; i++) begin
      logic [2:0] digit_a;
      logic [2:0] digit_b;
      digit_a = digits_a[i - 1];
      digit_b = digits_b[i - 1];
      rows[i] = rows[i] | (WIDTH'(digit_a[2]) << (2 * i - 2));
      rows[DIGITS + i] = rows[DIGITS + i] | (WIDTH'(digit_b[2]) << (2 * i - 2));
    end
    top_a = digits_a[DIGITS - 1][2];
    top_b = digits_b[DIGITS - 1][2];
    rows[2 * DIGITS] = SIGN_CONSTANT;
    rows[2 * DIGITS][2 * DIGITS - 2] = top_a ^ top_b;
    rows[2 * DIGITS][2 * DIGITS - 1] = top_a & top_b;
    return rows;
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
  // The registers hold the Booth digits of the signed cosine and sine, so that the multiplier
  // stage starts its rows straight from flops.
  logic [DIGITS-1:0][2:0] cosine_digits [4];
  logic [DIGITS-1:0][2:0] sine_digits [4];
  logic                   table_clk;

  txbf_clock_gate u_table_gate (
    .clk       (core_clk),
    .enable    ((advance & phase_valid) | core_rst),
    .scan_en   (scan_en),
    .gated_clk (table_clk)
  );

  always_ff @(posedge table_clk) begin
    for (int chain = 0; chain < 4; chain++) begin
      logic [12:0] sine_magnitude;
      logic [12:0] cosine_magnitude;
      sine_magnitude = phase[chain][9] ? sine_high(phase[chain][8:0]) : sine_low(phase[chain][8:0]);
      cosine_magnitude = phase[chain][9] ? sine_low(phase[chain][8:0]) : sine_high(phase[chain][8:0]);
      sine_digits[chain] <= booth_digits(sine_magnitude, phase[chain][10]);
      cosine_digits[chain] <= booth_digits(cosine_magnitude, phase[chain][10] ^ phase[chain][9]);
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
    logic [DIGITS-1:0][2:0]     sine_negated;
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

    always_comb begin
      for (int i = 0; i < DIGITS; i++)
        sine_negated[i] = sine_digits[chain][i] ^ 3'b100;
    end

    // I' = I cos + Q sin, Q' = Q cos - I sin
    assign rows_i = product_rows(in_i, cosine_digits[chain], in_q, sine_digits[chain]);
    assign rows_q = product_rows(in_q, cosine_digits[chain], in_i, sine_negated);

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

  // OUTPUT REGISTER
  // A tone takes at least two product cycles, so samples reach this register at least two
  // advancing edges apart. A refused sample therefore leaves at the first edge with chain_ready
  // high, and the stall from the port register holds the next one back until then. No skid is
  // needed behind the output register for any L from 3 to 8.
  logic ready_q;
  logic push;

  assign push = advance & rotate_valid;

  always_ff @(posedge core_clk) begin
    ready_q <= chain_ready;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst)
      chain_valid <= 1'b0;
    else if (push)
      chain_valid <= 1'b1;
    else if (chain_ready)
      chain_valid <= 1'b0;
  end

  always_ff @(posedge core_clk) begin
    if (push)
      chain_data <= rotated;
  end

  assign advance = ready_q | ~chain_valid;
  assign busy = phase_valid | rotate_valid | chain_valid;

endmodule
