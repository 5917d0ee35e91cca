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
  localparam int LANE_ROWS = 26;
  localparam int SUM_ROWS = 1 + 2 * L;

  // Sum of the constants that the sign rows of 24 partial products leave behind
  localparam logic [WIDTH-1:0] SIGN_CONSTANT = WIDTH'(-(1 << 24) + (1 << 12));

  // One partial-product row of a 12x12 signed product. The sign bit of the row is inverted and
  // its weight moved into SIGN_CONSTANT, so the rows need no sign extension.
  function automatic logic [WIDTH-1:0] product_row(logic [11:0] multiplicand, logic bit_set,
                                                   logic invert, int shift);
    logic [11:0] row;
    row = bit_set ? (invert ? ~multiplicand : multiplicand) : 12'd0;
    return WIDTH'({~row[11], row[10:0]}) << shift;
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
  // product cycle, so the coefficient sits at index l, and only the stream follows the phase.
  logic [23:0] coefficient [L];
  logic [23:0] sample [L];

  assign read_shift = advance & r_valid;

  always_comb begin
    for (int lane = 0; lane < L; lane++) begin
      coefficient[lane] = (lane < 16) ? read_data[24 * (lane % 16) +: 24] : '0;
      sample[lane] = '0;
      for (int slot = 0; slot < PERIOD; slot++) begin
        if (phase == PHASE_BITS'(slot) && slot * L + lane < 16 && 3'((slot * L + lane) / 4) < r_nss)
          sample[lane] = r_samples[24 * (((slot * L + lane) / 4) % 4) +: 24];
      end
    end
  end

  // PRODUCT STAGE
  logic                  p_valid;
  logic                  p_first;
  logic                  p_last;
  logic [PHASE_BITS-1:0] p_phase;
  logic [WIDTH-1:0]      p_sum_i [L];
  logic [WIDTH-1:0]      p_carry_i [L];
  logic [WIDTH-1:0]      p_sum_q [L];
  logic [WIDTH-1:0]      p_carry_q [L];

  for (genvar lane = 0; lane < L; lane++) begin : g_lane
    logic [11:0]                     vi;
    logic [11:0]                     vq;
    logic [11:0]                     xi;
    logic [11:0]                     xq;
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
    logic                            lane_clk;

    assign vi = coefficient[lane][11:0];
    assign vq = coefficient[lane][23:12];
    assign xi = sample[lane][11:0];
    assign xq = sample[lane][23:12];

    // I = VI xI - VQ xQ, Q = VI xQ + VQ xI
    always_comb begin
      for (int j = 0; j < 12; j++) begin
        rows_i[j] = product_row(vi, xi[j], j == 11, j);
        rows_i[12 + j] = product_row(vq, xq[j], j != 11, j);
        rows_q[j] = product_row(vi, xq[j], j == 11, j);
        rows_q[12 + j] = product_row(vq, xi[j], j == 11, j);
      end
      rows_i[24] = SIGN_CONSTANT | (WIDTH'(xi[11]) << 11) | WIDTH'(xq[10:0]);
      rows_i[25] = '0;
      rows_q[24] = SIGN_CONSTANT | (WIDTH'(xq[11]) << 11);
      rows_q[25] = WIDTH'(xi[11]) << 11;
    end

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

    txbf_clock_gate u_gate (
      .clk       (core_clk),
      .enable    ((advance & r_valid) | core_rst),
      .scan_en   (scan_en),
      .gated_clk (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      held_sum_i <= sum_i;
      held_carry_i <= carry_i;
      held_sum_q <= sum_q;
      held_carry_q <= carry_q;
    end

    assign p_sum_i[lane] = held_sum_i;
    assign p_carry_i[lane] = held_carry_i;
    assign p_sum_q[lane] = held_sum_q;
    assign p_carry_q[lane] = held_carry_q;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst)
      p_valid <= 1'b0;
    else if (advance)
      p_valid <= r_valid;
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      p_first <= phase == '0;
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

    always_comb begin
      rows_i[0] = p_first ? '0 : acc_i[chain];
      rows_q[0] = p_first ? '0 : acc_q[chain];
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
