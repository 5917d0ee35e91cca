// Angle decoder: rebuilds V from the staged angles and writes one store entry per group.
module txbf_decoder
  import txbf_decoder_table::*;
(
  input  logic         core_clk,
  input  logic         core_rst_t2,
  input  logic         decoder_open,

  input  logic         report_valid,
  input  logic [9:0]   report_groups,
  input  logic [8:0]   report_base,
  input  logic [2:0]   report_nc,
  output logic         report_done,

  output logic         stage_rd,
  output logic [8:0]   stage_rd_group,
  input  logic [127:0] stage0_rdata,
  input  logic [127:0] stage1_rdata,

  output logic         dec_wr,
  output logic [8:0]   dec_entry,
  output logic [383:0] dec_wdata,

  output logic         decoder_busy,
  output logic         fb_decoding,
  output logic         fb_waiting,
  output logic         fb_decoded
);

  // ROTATOR TABLE
  // Column elements are numbered re0..re3 as 0..3 and im0..im3 as 4..7. Rotation k of a stage
  // multiplies at phase k and turns (x, y) into (c x - s y, s x + c y) with the angle of its
  // record slot. G43 acts on a unit column, so it needs no multiplier and is applied as the
  // column is loaded. The other fifteen rotations share five rotators. Rotations on disjoint
  // rows commute exactly, so G41 runs ahead of D2, and the phases of D2 and D1 are taken in the
  // order that has every operand written two cycles before it is used:
  //   stage 0: D3 (phi33), G42 re, G42 im
  //   stage 1: G32 re, G32 im, G41 re, G41 im
  //   stage 2: D2 (phi32), D2 (phi22), G31 re, G31 im
  //   stage 3: G21 re, G21 im, D1 (phi31), D1 (phi11)
  //   stage 4: D1 (phi21)
  // One hexadecimal digit per rotation, rotation 0 and stage 0 on the right
  localparam int STAGES = 5;
  localparam logic [STAGES * 4 - 1:0] ROTATIONS = 20'h1_4_4_4_3;
  localparam logic [STAGES * 16 - 1:0] X_ELEMENT = 80'h1111_0240_4012_4051_2512;
  localparam logic [STAGES * 16 - 1:0] Y_ELEMENT = 80'h5555_4651_6256_7362_6736;
  localparam logic [STAGES * 16 - 1:0] ANGLE_SLOT = 80'h1111_0233_4467_5588_A99A;

  function automatic int digit(logic [STAGES * 16 - 1:0] table_bits, int index);
    return int'(table_bits[4 * index +: 4]);
  endfunction

  function automatic int rotations(int stage);
    return int'(ROTATIONS[4 * stage +: 4]);
  endfunction

  function automatic int x_element(int stage, int k);
    return digit(X_ELEMENT, 4 * stage + k);
  endfunction

  function automatic int y_element(int stage, int k);
    return digit(Y_ELEMENT, 4 * stage + k);
  endfunction

  function automatic int rotation_slot(int stage, int k);
    return digit(ANGLE_SLOT, 4 * stage + k);
  endfunction

  // Rotation among k = low..high of a stage that writes an element, or -1
  function automatic int writer(int stage, int element, int low, int high);
    int found;
    found = -1;
    if (stage >= 0 && stage < STAGES) begin
      for (int k = low; k <= high; k++) begin
        if (k < rotations(stage) && (x_element(stage, k) == element || y_element(stage, k) == element))
          found = k;
      end
    end
    return found;
  endfunction

  // Whether rotation k of a stage writes the element as its x operand
  function automatic bit writes_x(int stage, int element, int k);
    if (stage < 0 || stage >= STAGES || k < 0)
      return 1'b0;
    return x_element(stage, k) == element;
  endfunction

  // Stage whose result the operand register of rotation k must take for an element, because it
  // is written at the same edge, or -1. The rotation writing it is forward_rotation(k).
  function automatic int forward_rotation(int k);
    return (k == 1) ? 3 : k - 2;
  endfunction

  function automatic int forward_stage(int stage, int k, int element);
    if (k == 1)
      return (writer(stage - 1, element, 3, 3) == 3) ? stage - 1 : -1;
    if (k >= 2)
      return (writer(stage, element, k - 2, k - 2) == k - 2) ? stage : -1;
    return -1;
  endfunction

  // ANGLE READ SCHEDULE
  // Each phase of a 16-cycle frame reads one record slot, for the group that enters stage 0 in
  // this frame or in the next. The angle reaches its cosine and sine registers four cycles after
  // the read, after its last use for the previous group and before its first use for the next.
  // A use is the cycle before the rotation, when the operand registers are loaded. Phase 0 is
  // on the right, with one bit or one hexadecimal digit per phase.
  localparam logic [15:0] READ_ON = 16'b1101_0111_1111_0101;
  localparam logic [63:0] READ_SLOT = 64'h7508_091A_B023_0406;
  localparam logic [15:0] READ_NEXT_GROUP = 16'b1101_0101_1000_0000;

  // ROTATOR ARITHMETIC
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

  // One Booth row of a 14-bit element, in ones' complement when negated. The negate bit that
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

  // Compound adder: the upper sums for each carry out of the low 12 bits are formed beside the
  // low half, so the rounding constant adds no carry chain after the final add.
  function automatic logic signed [13:0] round_q12(logic [WIDTH-1:0] sum, logic [WIDTH-1:0] carry);
    logic [1:0]         low_carry;
    logic [15:0]        high;
    logic [15:0]        high_plus_one;
    logic [15:0]        high_plus_two;
    logic signed [15:0] shifted;
    low_carry = 2'(({2'b0, sum[11:0]} + {2'b0, carry[11:0]} + 14'd2048) >> 12);
    high = sum[27:12] + carry[27:12];
    high_plus_one = sum[27:12] + carry[27:12] + 16'd1;
    high_plus_two = sum[27:12] + carry[27:12] + 16'd2;
    case (low_carry)
      2'd0:    shifted = $signed(high);
      2'd1:    shifted = $signed(high_plus_one);
      default: shifted = $signed(high_plus_two);
    endcase
    if (shifted > 16'sd8191)
      return 14'sd8191;
    else if (shifted < -16'sd8192)
      return -14'sd8192;
    else
      return 14'(shifted);
  endfunction

  function automatic logic [11:0] round_q10(logic signed [13:0] value);
    logic signed [14:0] biased;
    logic signed [12:0] shifted;
    biased = 15'(value) + 15'sd2;
    shifted = 13'(biased >>> 2);
    if (shifted > 13'sd2047)
      return 12'h7FF;
    else
      return 12'(shifted);
  endfunction

  // RUN CONTROL
  logic         running;
  logic         start;
  logic [3:0]   phase;
  logic [3:0]   phase_next;
  logic [1:0]   issue_next;
  logic [9:0]   frame;
  logic         advance;

  assign start = report_valid & decoder_open & ~running;
  assign advance = running & (phase[1:0] == 2'd3);

  always_ff @(posedge core_clk) begin
    if (core_rst_t2)
      running <= 1'b0;
    else if (start)
      running <= 1'b1;
    else if (report_done)
      running <= 1'b0;
  end

  // The run starts at phase 7 of frame -1, in time to read the first angles of group 0, whose
  // first column enters stage 0 at frame 0.
  always_comb begin
    if (start)
      phase_next = 4'd7;
    else if (running)
      phase_next = phase + 4'd1;
    else
      phase_next = phase;
  end

  assign issue_next = phase_next[1:0];

  always_ff @(posedge core_clk) begin
    if (core_rst_t2) begin
      phase <= 4'd7;
      frame <= '1;
    end else begin
      phase <= phase_next;
      if (start)
        frame <= '1;
      else if (running && phase == 4'd15)
        frame <= frame + 10'd1;
    end
  end

  assign decoder_busy = running;
  assign fb_decoding = running;
  assign fb_waiting = report_valid & ~running & ~decoder_open;

  // ANGLE READS
  logic [3:0]   read_slot;
  logic         read_bank;
  logic [3:0]   read_slot_late;
  logic         read_late;
  logic [9:0]   angle_early;
  logic [3:0]   angle_slot_early;
  logic         angle_early_valid;
  logic [9:0]   angle;
  logic [3:0]   angle_slot;
  logic         angle_valid;
  logic [127:0] read_word;

  always_ff @(posedge core_clk) begin
    if (core_rst_t2) begin
      stage_rd <= 1'b0;
      read_late <= 1'b0;
      angle_early_valid <= 1'b0;
      angle_valid <= 1'b0;
    end else begin
      stage_rd <= running & READ_ON[phase];
      read_late <= stage_rd;
      angle_early_valid <= read_late;
      angle_valid <= angle_early_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    stage_rd_group <= 9'(frame + 10'(READ_NEXT_GROUP[phase]));
    read_slot <= READ_SLOT[4 * phase +: 4];
    read_bank <= stage_rd_group[8];
    read_slot_late <= read_slot;
  end

  assign read_word = read_bank ? stage1_rdata : stage0_rdata;

  // The macro output only goes through the bank and slot select before its register. Synthesis
  // folds the second register into the trig table, so the table then starts from a flop too.
  always_ff @(posedge core_clk) begin
    angle_early <= read_word[10 * read_slot_late +: 10];
    angle_slot_early <= read_slot_late;
    angle <= angle_early;
    angle_slot <= angle_slot_early;
  end

  // TRIG LOOK-UP
  // Cosine and sine are kept as magnitude and sign, which is all that the rotator rows need.
  // A psi slot holds w with its upper two bits zero, so it takes the first quadrant of phi.
  logic [12:0] angle_sine;
  logic [12:0] angle_cosine;
  logic [12:0] cosine [12];
  logic [12:0] sine [12];
  logic        cosine_negative [12];
  logic        sine_negative [12];

  assign angle_sine = angle[8] ? COSINE[13 * angle[7:0] +: 13] : SINE[13 * angle[7:0] +: 13];
  assign angle_cosine = angle[8] ? SINE[13 * angle[7:0] +: 13] : COSINE[13 * angle[7:0] +: 13];

  for (genvar slot = 0; slot < 12; slot++) begin : g_angle
    always_ff @(posedge core_clk) begin
      if (angle_valid && angle_slot == 4'(slot)) begin
        cosine[slot] <= angle_cosine;
        sine[slot] <= angle_sine;
        cosine_negative[slot] <= angle[9] ^ angle[8];
        sine_negative[slot] <= angle[9];
      end
    end
  end

  // COLUMN PIPELINE
  // Column register s is the working register of stage s and register 5 holds the finished
  // column. A stage takes a column every four cycles. Rotation k writes its result at the end
  // of phase k + 1: into its own register for k = 0 and 1, into the next register as the column
  // moves for k = 2, and into the next register one cycle after the move for k = 3.
  logic signed [13:0] element [STAGES + 1][8];
  logic signed [13:0] element_next [STAGES + 1][8];
  logic signed [13:0] incoming [STAGES + 1][8];
  logic               column_valid [STAGES + 1];
  logic [1:0]         column_index [STAGES + 1];
  logic signed [13:0] first [STAGES];
  logic signed [13:0] second [STAGES];
  logic               feed_valid;
  logic [1:0]         feed_index;
  logic [9:0]         feed_group;
  logic signed [13:0] unit [8];

  assign feed_group = frame + 10'(phase == 4'd15);
  assign feed_index = phase[3:2] + 2'd1;
  assign feed_valid = feed_group < report_groups;

  // Unit column after G43
  always_comb begin
    for (int index = 0; index < 8; index++)
      unit[index] = '0;
    case (feed_index)
      2'd0: unit[0] = 14'sd4096;
      2'd1: unit[1] = 14'sd4096;
      2'd2: begin
        unit[2] = cosine_negative[11] ? -$signed({1'b0, cosine[11]}) : $signed({1'b0, cosine[11]});
        unit[3] = sine_negative[11] ? -$signed({1'b0, sine[11]}) : $signed({1'b0, sine[11]});
      end
      default: begin
        unit[2] = sine_negative[11] ? $signed({1'b0, sine[11]}) : -$signed({1'b0, sine[11]});
        unit[3] = cosine_negative[11] ? -$signed({1'b0, cosine[11]}) : $signed({1'b0, cosine[11]});
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (core_rst_t2 | start) begin
      for (int column = 0; column <= STAGES; column++)
        column_valid[column] <= 1'b0;
    end else if (advance) begin
      column_valid[0] <= feed_valid;
      for (int column = 1; column <= STAGES; column++)
        column_valid[column] <= column_valid[column - 1];
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      column_index[0] <= feed_index;
      for (int column = 1; column <= STAGES; column++)
        column_index[column] <= column_index[column - 1];
    end
  end

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic [13:0]                x;
    logic [13:0]                y;
    logic [12:0]                next_cosine;
    logic [12:0]                next_sine;
    logic                       next_cosine_negative;
    logic                       next_sine_negative;
    logic [DIGITS-1:0][2:0]     cosine_digits;
    logic [DIGITS-1:0][2:0]     sine_digits;
    logic [DIGITS-1:0][2:0]     sine_negated;
    logic [ROWS-1:0][WIDTH-1:0] rows_first;
    logic [ROWS-1:0][WIDTH-1:0] rows_second;
    logic [WIDTH-1:0]           sum_first;
    logic [WIDTH-1:0]           carry_first;
    logic [WIDTH-1:0]           sum_second;
    logic [WIDTH-1:0]           carry_second;
    logic [WIDTH-1:0]           held_sum_first;
    logic [WIDTH-1:0]           held_carry_first;
    logic [WIDTH-1:0]           held_sum_second;
    logic [WIDTH-1:0]           held_carry_second;

    // Operand registers
    // They are loaded one cycle ahead with each operand as it will be at the rotation. Where a
    // result is written at that same edge it is forwarded, so the rotator starts from flops.
    logic signed [13:0] operand_x [4];
    logic signed [13:0] operand_y [4];

    for (genvar k = 0; k < 4; k++) begin : g_operand
      localparam int X_INDEX = x_element(stage, k);
      localparam int Y_INDEX = y_element(stage, k);
      localparam int X_STAGE = forward_stage(stage, k, X_INDEX);
      localparam int Y_STAGE = forward_stage(stage, k, Y_INDEX);
      localparam bit X_FIRST = writes_x(X_STAGE, X_INDEX, forward_rotation(k));
      localparam bit Y_FIRST = writes_x(Y_STAGE, Y_INDEX, forward_rotation(k));

      if (k == 0) begin : g_move
        assign operand_x[k] = incoming[stage][X_INDEX];
        assign operand_y[k] = incoming[stage][Y_INDEX];
      end else begin : g_hold
        if (X_STAGE >= 0) begin : g_forward_x
          assign operand_x[k] = X_FIRST ? first[(X_STAGE >= 0) ? X_STAGE : 0] : second[(X_STAGE >= 0) ? X_STAGE : 0];
        end else begin : g_read_x
          assign operand_x[k] = element[stage][X_INDEX];
        end
        if (Y_STAGE >= 0) begin : g_forward_y
          assign operand_y[k] = Y_FIRST ? first[(Y_STAGE >= 0) ? Y_STAGE : 0] : second[(Y_STAGE >= 0) ? Y_STAGE : 0];
        end else begin : g_read_y
          assign operand_y[k] = element[stage][Y_INDEX];
        end
      end
    end

    // Angle of the next rotation
    // Its Booth digits are registered, so the recoding stays out of the multiplier stage.
    always_comb begin
      case (issue_next)
        2'd0: begin
          next_cosine = cosine[rotation_slot(stage, 0)];
          next_sine = sine[rotation_slot(stage, 0)];
          next_cosine_negative = cosine_negative[rotation_slot(stage, 0)];
          next_sine_negative = sine_negative[rotation_slot(stage, 0)];
        end
        2'd1: begin
          next_cosine = cosine[rotation_slot(stage, 1)];
          next_sine = sine[rotation_slot(stage, 1)];
          next_cosine_negative = cosine_negative[rotation_slot(stage, 1)];
          next_sine_negative = sine_negative[rotation_slot(stage, 1)];
        end
        2'd2: begin
          next_cosine = cosine[rotation_slot(stage, 2)];
          next_sine = sine[rotation_slot(stage, 2)];
          next_cosine_negative = cosine_negative[rotation_slot(stage, 2)];
          next_sine_negative = sine_negative[rotation_slot(stage, 2)];
        end
        default: begin
          next_cosine = cosine[rotation_slot(stage, 3)];
          next_sine = sine[rotation_slot(stage, 3)];
          next_cosine_negative = cosine_negative[rotation_slot(stage, 3)];
          next_sine_negative = sine_negative[rotation_slot(stage, 3)];
        end
      endcase
    end

    always_ff @(posedge core_clk) begin
      x <= operand_x[issue_next];
      y <= operand_y[issue_next];
      cosine_digits <= booth_digits(next_cosine, next_cosine_negative);
      sine_digits <= booth_digits(next_sine, next_sine_negative);
    end

    always_comb begin
      for (int i = 0; i < DIGITS; i++)
        sine_negated[i] = sine_digits[i] ^ 3'b100;
    end

    // c x - s y and s x + c y
    assign rows_first = product_rows(x, cosine_digits, y, sine_negated);
    assign rows_second = product_rows(x, sine_digits, y, cosine_digits);

    txbf_csa #(.WIDTH(WIDTH), .ROWS(ROWS)) u_csa_first (
      .rows  (rows_first),
      .sum   (sum_first),
      .carry (carry_first)
    );

    txbf_csa #(.WIDTH(WIDTH), .ROWS(ROWS)) u_csa_second (
      .rows  (rows_second),
      .sum   (sum_second),
      .carry (carry_second)
    );

    always_ff @(posedge core_clk) begin
      held_sum_first <= sum_first;
      held_carry_first <= carry_first;
      held_sum_second <= sum_second;
      held_carry_second <= carry_second;
    end

    // Final add, round and saturate
    assign first[stage] = round_q12(held_sum_first, held_carry_first);
    assign second[stage] = round_q12(held_sum_second, held_carry_second);
  end

  // Column registers
  for (genvar column = 0; column <= STAGES; column++) begin : g_column
    for (genvar index = 0; index < 8; index++) begin : g_element
      localparam int FROM_K = writer(column - 1, index, 2, 3);
      localparam int OWN_K = writer(column, index, 0, 1);
      localparam bit FROM_X = writes_x(column - 1, index, FROM_K);
      localparam bit OWN_X = writes_x(column, index, OWN_K);

      logic signed [13:0] late;
      logic signed [13:0] own;
      logic               late_write;
      logic               own_write;

      if (column == 0) begin : g_unit
        assign incoming[column][index] = unit[index];
      end else if (FROM_K == 2) begin : g_bypass
        assign incoming[column][index] = FROM_X ? first[column - 1] : second[column - 1];
      end else begin : g_pass
        assign incoming[column][index] = element[(column > 0) ? column - 1 : 0][index];
      end

      if (FROM_K == 3) begin : g_late
        assign late = FROM_X ? first[column - 1] : second[column - 1];
        assign late_write = phase[1:0] == 2'd0;
      end else begin : g_no_late
        assign late = incoming[column][index];
        assign late_write = 1'b0;
      end

      if (OWN_K == 0 || OWN_K == 1) begin : g_own
        assign own = OWN_X ? first[column] : second[column];
        assign own_write = phase[1:0] == 2'(OWN_K + 1);
      end else begin : g_no_own
        assign own = incoming[column][index];
        assign own_write = 1'b0;
      end

      always_comb begin
        if (advance)
          element_next[column][index] = incoming[column][index];
        else if (late_write)
          element_next[column][index] = late;
        else if (own_write)
          element_next[column][index] = own;
        else
          element_next[column][index] = element[column][index];
      end

      always_ff @(posedge core_clk) begin
        element[column][index] <= element_next[column][index];
      end
    end
  end

  // ENTRY ASSEMBLY
  logic         emit;
  logic [95:0]  column_word;
  logic [9:0]   out_group;

  assign emit = running & (phase[1:0] == 2'd0) & column_valid[STAGES];

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      column_word[24 * row +: 12] = round_q10(element[STAGES][row]);
      column_word[24 * row + 12 +: 12] = round_q10(element[STAGES][row + 4]);
    end
    if ({1'b0, column_index[STAGES]} >= report_nc)
      column_word = '0;
  end

  always_ff @(posedge core_clk) begin
    if (emit) begin
      for (int column = 0; column < 4; column++) begin
        if (column_index[STAGES] == 2'(column))
          dec_wdata[96 * column +: 96] <= column_word;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst_t2) begin
      dec_wr <= 1'b0;
      report_done <= 1'b0;
      out_group <= '0;
    end else begin
      dec_wr <= emit & (column_index[STAGES] == 2'd3);
      report_done <= emit & (column_index[STAGES] == 2'd3) & (out_group == report_groups - 10'd1);
      if (start)
        out_group <= '0;
      else if (emit && column_index[STAGES] == 2'd3)
        out_group <= out_group + 10'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (emit && column_index[STAGES] == 2'd3)
      dec_entry <= report_base + out_group[8:0];
  end

  assign fb_decoded = report_done;

endmodule
