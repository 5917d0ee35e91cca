// Spatial mapper: L complex multiply-accumulate lanes, rounding and saturation.
module txbf_mapper #(
  parameter int L = 4
) (
  input  logic         core_clk,
  input  logic         scan_en,
  input  logic         core_rst,
  input  logic         advance,

  input  logic         read_load,
  output logic         read_shift,
  input  logic [383:0] read_data,
  input  logic [95:0]  tone_samples,
  input  logic [10:0]  tone_number,
  input  logic [2:0]   tone_nss,

  output logic         product_last,
  output logic [10:0]  product_index,
  output logic         result_valid,
  output logic [111:0] result,
  output logic         busy
);

  localparam int PERIOD = (16 + L - 1) / L;                  // product cycles per tone
  localparam int PHASE_BITS = (PERIOD > 2) ? $clog2(PERIOD) : 1;
  localparam int WIDTH = 27;                                 // full-precision sum of four products
  localparam int DIGITS = 6;                                 // radix-4 digits of a 12-bit sample
  localparam int LANE_ROWS = 2 * DIGITS + 1;
  localparam int SUM_ROWS = 1 + 2 * L;

  // Inverting the sign bit of a row adds 2^12 at the row's weight in place of a sign extension.
  // The constant takes the offsets of all twelve rows back out.
  localparam logic [WIDTH-1:0] SIGN_CONSTANT = WIDTH'(-2 * (1 << 12) * (((1 << (2 * DIGITS)) - 1) / 3));

  // Radix-4 Booth digits of a 12-bit sample, each as negate, two and one
  function automatic logic [DIGITS-1:0][2:0] booth_digits(logic [11:0] value);
    logic [12:0]            padded;
    logic [DIGITS-1:0][2:0] digits;
    padded = {value, 1'b0};
    for (int i = 0; i < DIGITS; i++) begin
      logic [2:0] bits;
      bits = padded[2 * i +: 3];
      digits[i] = {bits[2],
                   (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]),
                   bits[1] ^ bits[0]};
    end
    return digits;
  endfunction

  // One Booth row of a 12-bit coefficient, in ones' complement when negated. The negate bit that
  // completes the two's complement is added by the tree at the row's own weight.
  function automatic logic [WIDTH-1:0] booth_row(logic [11:0] multiplicand, logic [2:0] digit,
                                                 int shift);
    logic [12:0] magnitude;
    logic [12:0] row;
    magnitude = ({13{digit[0]}} & {multiplicand[11], multiplicand}) | ({13{digit[1]}} & {multiplicand, 1'b0});
    row = magnitude ^ {13{digit[2]}};
    return WIDTH'({~row[12], row[11:0]}) << shift;
  endfunction

  // Rows of a + b, digits of a first. The two weights below a row's own are free, so the
  // negate bit of each row is placed in the row above it. The two top negate bits are
  // half-added into the constant row.
  function automatic logic [LANE_ROWS-1:0][WIDTH-1:0] product_rows(
      logic [11:0] multiplicand_a, logic [DIGITS-1:0][2:0] digits_a,
      logic [11:0] multiplicand_b, logic [DIGITS-1:0][2:0] digits_b);
    logic [LANE_ROWS-1:0][WIDTH-1:0] rows;
    logic                            top_a;
    logic                            top_b;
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

  // READ STAGE
  logic                  r_valid;
  logic [PHASE_BITS-1:0] phase;
  logic [95:0]           r_samples;
  logic [10:0]           r_index;
  logic [2:0]            r_nss;
  logic                  r_clk;

  txbf_clock_gate u_read_gate (
    .clk       (core_clk),
    .enable    (read_load | core_rst),
    .scan_en   (scan_en),
    .gated_clk (r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_samples <= tone_samples;
    r_index <= tone_number;
    r_nss <= tone_nss;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      r_valid <= 1'b0;
      phase <= '0;
    end else if (read_load) begin
      r_valid <= 1'b1;
      phase <= '0;
    end else if (advance && r_valid) begin
      if (phase == PHASE_BITS'(PERIOD - 1)) begin
        r_valid <= 1'b0;
        phase <= '0;
      end else begin
        phase <= phase + 1'b1;
      end
    end
  end

  // LANE OPERANDS
  // Lane l takes product 4s + c = phase * L + l. The store shifts its read register after each
  // product cycle, so the coefficient sits at index l. The sample is picked one cycle ahead, the
  // first stream of a tone from the sequencer and the later ones from the read stage.
  logic [23:0] coefficient [L];
  logic [23:0] load_sample [L];
  logic [23:0] next_sample [L];

  assign read_shift = advance & r_valid;

  always_comb begin
    for (int lane = 0; lane < L; lane++) begin
      coefficient[lane] = (lane < 16) ? read_data[24 * (lane % 16) +: 24] : '0;
      load_sample[lane] = '0;
      if (lane < 16 && 3'(lane / 4) < tone_nss)
        load_sample[lane] = tone_samples[24 * ((lane / 4) % 4) +: 24];
      next_sample[lane] = '0;
      for (int slot = 1; slot < PERIOD; slot++) begin
        if (phase == PHASE_BITS'(slot - 1) && slot * L + lane < 16 && 3'((slot * L + lane) / 4) < r_nss)
          next_sample[lane] = r_samples[24 * (((slot * L + lane) / 4) % 4) +: 24];
      end
    end
  end

  // PRODUCT STAGE
  logic                  p_valid;
  logic                  p_first [L];
  logic                  p_last;
  logic [PHASE_BITS-1:0] p_phase;
  logic [WIDTH-1:0]      p_sum_i [L];
  logic [WIDTH-1:0]      p_carry_i [L];
  logic [WIDTH-1:0]      p_sum_q [L];
  logic [WIDTH-1:0]      p_carry_q [L];

  for (genvar lane = 0; lane < L; lane++) begin : g_lane
    logic [11:0]                     vi;
    logic [11:0]                     vq;
    logic [DIGITS-1:0][2:0]          xi_load;
    logic [DIGITS-1:0][2:0]          xq_load;
    logic [DIGITS-1:0][2:0]          xi_next;
    logic [DIGITS-1:0][2:0]          xq_next;
    logic [DIGITS-1:0][2:0]          xi_digits;
    logic [DIGITS-1:0][2:0]          xq_digits;
    logic [DIGITS-1:0][2:0]          xq_negated;
    logic [LANE_ROWS-1:0][WIDTH-1:0] rows_i;
    logic [LANE_ROWS-1:0][WIDTH-1:0] rows_q;
    logic [WIDTH-1:0]                sum_i;
    logic [WIDTH-1:0]                carry_i;
    logic [WIDTH-1:0]                sum_q;
    logic [WIDTH-1:0]                carry_q;
    logic [WIDTH-1:0]                held_sum_i;
    logic [WIDTH-1:0]                held_carry_i;
    logic [WIDTH-1:0]                held_sum_q;
    logic [WIDTH-1:0]                held_carry_q;
    logic                            held_first;
    logic                            lane_clk;

    assign vi = coefficient[lane][11:0];
    assign vq = coefficient[lane][23:12];

    // Sample digits, and those of -xQ for the I sum
    // The sample is recoded rather than the coefficient, and a cycle early, so that the product
    // stage starts from registered digits. Each lane keeps its own copy behind its own gate.
    assign xi_load = booth_digits(load_sample[lane][11:0]);
    assign xq_load = booth_digits(load_sample[lane][23:12]);
    assign xi_next = booth_digits(next_sample[lane][11:0]);
    assign xq_next = booth_digits(next_sample[lane][23:12]);

    always_comb begin
      for (int i = 0; i < DIGITS; i++)
        xq_negated[i] = xq_digits[i] ^ 3'b100;
    end

    // I = VI xI - VQ xQ, Q = VI xQ + VQ xI
    assign rows_i = product_rows(vi, xi_digits, vq, xq_negated);
    assign rows_q = product_rows(vi, xq_digits, vq, xi_digits);

    txbf_csa #(.WIDTH(WIDTH), .ROWS(LANE_ROWS)) u_csa_i (
      .rows  (rows_i),
      .sum   (sum_i),
      .carry (carry_i)
    );

    txbf_csa #(.WIDTH(WIDTH), .ROWS(LANE_ROWS)) u_csa_q (
      .rows  (rows_q),
      .sum   (sum_q),
      .carry (carry_q)
    );

    // The lane clock also runs on a tone load, for the first digits. The product registers then
    // take a value that nothing reads, because the accumulator follows p_valid.
    txbf_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (read_load | read_shift | core_rst),
      .scan_en   (scan_en),
      .gated_clk (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      if (read_load) begin
        xi_digits <= xi_load;
        xq_digits <= xq_load;
      end else begin
        xi_digits <= xi_next;
        xq_digits <= xq_next;
      end
    end

    always_ff @(posedge lane_clk) begin
      held_sum_i <= sum_i;
      held_carry_i <= carry_i;
      held_sum_q <= sum_q;
      held_carry_q <= carry_q;
      held_first <= phase == '0;
    end

    assign p_sum_i[lane] = held_sum_i;
    assign p_carry_i[lane] = held_carry_i;
    assign p_sum_q[lane] = held_sum_q;
    assign p_carry_q[lane] = held_carry_q;
    assign p_first[lane] = held_first;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst)
      p_valid <= 1'b0;
    else if (advance)
      p_valid <= r_valid;
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      p_last <= phase == PHASE_BITS'(PERIOD - 1);
      p_phase <= phase;
    end
    if (advance && r_valid && phase == PHASE_BITS'(PERIOD - 1))
      product_index <= r_index;
  end

  assign product_last = p_valid & p_last;

  // ACCUMULATE STAGE
  // With L a multiple of four every lane stays on one chain, so the routing below is fixed wiring.
  logic             done;
  logic [WIDTH-1:0] acc_i [4];
  logic [WIDTH-1:0] acc_q [4];

  for (genvar chain = 0; chain < 4; chain++) begin : g_chain
    logic [SUM_ROWS-1:0][WIDTH-1:0] rows_i;
    logic [SUM_ROWS-1:0][WIDTH-1:0] rows_q;
    logic [WIDTH-1:0]               sum_i;
    logic [WIDTH-1:0]               carry_i;
    logic [WIDTH-1:0]               sum_q;
    logic [WIDTH-1:0]               carry_q;
    logic [WIDTH-1:0]               total_i;
    logic [WIDTH-1:0]               total_q;
    logic                           chain_clk;

    // The first-product flag comes from a lane of this chain, so that no one flop drives the
    // masks of all four chains.
    always_comb begin
      rows_i[0] = p_first[chain % L] ? '0 : acc_i[chain];
      rows_q[0] = p_first[chain % L] ? '0 : acc_q[chain];
      for (int lane = 0; lane < L; lane++) begin
        logic selected;
        selected = 1'b0;
        if (L % 4 == 0) begin
          selected = lane % 4 == chain;
        end else begin
          for (int slot = 0; slot < PERIOD; slot++) begin
            if (slot * L + lane < 16 && (slot * L + lane) % 4 == chain && p_phase == PHASE_BITS'(slot))
              selected = 1'b1;
          end
        end
        rows_i[1 + 2 * lane] = selected ? p_sum_i[lane] : '0;
        rows_i[2 + 2 * lane] = selected ? p_carry_i[lane] : '0;
        rows_q[1 + 2 * lane] = selected ? p_sum_q[lane] : '0;
        rows_q[2 + 2 * lane] = selected ? p_carry_q[lane] : '0;
      end
    end

    txbf_csa #(.WIDTH(WIDTH), .ROWS(SUM_ROWS)) u_csa_i (
      .rows  (rows_i),
      .sum   (sum_i),
      .carry (carry_i)
    );

    txbf_csa #(.WIDTH(WIDTH), .ROWS(SUM_ROWS)) u_csa_q (
      .rows  (rows_q),
      .sum   (sum_q),
      .carry (carry_q)
    );

    txbf_clock_gate u_gate (
      .clk       (core_clk),
      .enable    ((advance & p_valid) | core_rst),
      .scan_en   (scan_en),
      .gated_clk (chain_clk)
    );

    always_ff @(posedge chain_clk) begin
      total_i <= sum_i + carry_i;
      total_q <= sum_q + carry_q;
    end

    assign acc_i[chain] = total_i;
    assign acc_q[chain] = total_q;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst)
      done <= 1'b0;
    else if (advance)
      done <= p_valid & p_last;
  end

  // ROUND STAGE
  // Round half to even on the ten dropped bits, then clamp to 14 bits.
  function automatic logic [13:0] round_saturate(logic [WIDTH-1:0] value);
    logic        round_up;
    logic [17:0] rounded;
    round_up = value[9] & ((|value[8:0]) | value[10]);
    rounded = 18'($signed(value[WIDTH-1:10])) + 18'(round_up);
    if ($signed(rounded) > 18'sd8191)
      return 14'h1fff;
    if ($signed(rounded) < -18'sd8192)
      return 14'h2000;
    return rounded[13:0];
  endfunction

  logic round_clk;

  txbf_clock_gate u_round_gate (
    .clk       (core_clk),
    .enable    ((advance & done) | core_rst),
    .scan_en   (scan_en),
    .gated_clk (round_clk)
  );

  always_ff @(posedge round_clk) begin
    for (int chain = 0; chain < 4; chain++) begin
      result[28 * chain +: 14] <= round_saturate(acc_i[chain]);
      result[28 * chain + 14 +: 14] <= round_saturate(acc_q[chain]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst)
      result_valid <= 1'b0;
    else if (advance)
      result_valid <= done;
  end

  assign busy = r_valid | p_valid | done | result_valid;

endmodule
