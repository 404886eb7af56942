// Receiver low-pass biquad of one lane, four slots interleaved through a four-stage loop.
module jtf_lowpass (
  input  logic clk,
  input  logic signed [23:0] coef_b0,       // LP_B0
  input  logic signed [23:0] coef_b1,       // LP_B1
  input  logic signed [23:0] coef_b2,       // LP_B2
  input  logic signed [23:0] coef_c1,       // LP_C1
  input  logic signed [23:0] coef_c2,       // LP_C2
  input  logic [3:0] shift,                 // LP_SHIFT
  input  logic signed [23:0] sample,        // X2[n] entering stage 1
  input  logic first,                       // X2[n] starts a segment
  input  logic valid,                       // X2[n] is a sample
  input  logic last_valid,                  // the sample in stage 4 is valid
  input  logic next_first,                  // the slot's next sample starts a segment
  output logic signed [23:0] result         // Y2[n], registered with stage 4
);

  // The loop runs on W = 2^S V2 + 2^(20+S), in which the numerator's floor by 2^S becomes
  // the plain truncation of the low S bits. The slot state is then
  // Z = Y2 2^(21+S) + (R2 + 2^20) 2^S, which W gives with its low S bits cleared, and
  // the feedback multiplicand Y2 2^S is bits 59:21 of Z with the residue masked off.
  localparam int WIDTH = 64;
  localparam int DIGITS = 12;
  localparam int STATE_W = 60;
  localparam int MULT_W = 39;
  localparam int MAIN_SPLIT = 6;            // carry-save rows between stages 1 and 2
  localparam int AHEAD_SPLIT = 8;           // carry-save rows between stages 2 and 3
  localparam int LOW_W = 32;                // sum bits added in stage 2

  localparam logic [WIDTH-1:0] FEEDBACK_BIAS = -(WIDTH'(1) << 60);                // sign bit inverted
  localparam logic [WIDTH-1:0] HISTORY_BIAS = -(WIDTH'(1) << 59) + WIDTH'(1);     // complement, sign bit inverted
  localparam logic signed [23:0] STATE_MAX = 24'sh7f_ffff;
  localparam logic signed [23:0] STATE_MIN = 24'sh80_0000;

  // COEFFICIENT DIGITS
  logic [DIGITS-1:0] c1_one;
  logic [DIGITS-1:0] c1_two;
  logic [DIGITS-1:0] c1_neg;
  logic [DIGITS-1:0] c2_one;
  logic [DIGITS-1:0] c2_two;
  logic [DIGITS-1:0] c2_neg;
  logic [DIGITS-1:0] b0_one;
  logic [DIGITS-1:0] b0_two;
  logic [DIGITS-1:0] b0_neg;
  logic [DIGITS-1:0] b1_one;
  logic [DIGITS-1:0] b1_two;
  logic [DIGITS-1:0] b1_neg;
  logic [DIGITS-1:0] b2_one;
  logic [DIGITS-1:0] b2_two;
  logic [DIGITS-1:0] b2_neg;
  logic [DIGITS-1:0] c1_one_q;
  logic [DIGITS-1:0] c1_two_q;
  logic [DIGITS-1:0] c1_neg_q;
  logic [DIGITS-1:0] c2_one_q;
  logic [DIGITS-1:0] c2_two_q;
  logic [DIGITS-1:0] c2_neg_q;
  logic [DIGITS-1:0] b0_one_q;
  logic [DIGITS-1:0] b0_two_q;
  logic [DIGITS-1:0] b0_neg_q;
  logic [DIGITS-1:0] b1_one_q;
  logic [DIGITS-1:0] b1_two_q;
  logic [DIGITS-1:0] b1_neg_q;
  logic [DIGITS-1:0] b2_one_q;
  logic [DIGITS-1:0] b2_two_q;
  logic [DIGITS-1:0] b2_neg_q;

  jtf_booth_encode #(.NEGATE(1'b1)) u_c1_digits (
    .coef(coef_c1),
    .one(c1_one),
    .two(c1_two),
    .neg(c1_neg)
  );

  jtf_booth_encode #(.NEGATE(1'b1)) u_c2_digits (
    .coef(coef_c2),
    .one(c2_one),
    .two(c2_two),
    .neg(c2_neg)
  );

  jtf_booth_encode #(.NEGATE(1'b0)) u_b0_digits (
    .coef(coef_b0),
    .one(b0_one),
    .two(b0_two),
    .neg(b0_neg)
  );

  jtf_booth_encode #(.NEGATE(1'b0)) u_b1_digits (
    .coef(coef_b1),
    .one(b1_one),
    .two(b1_two),
    .neg(b1_neg)
  );

  jtf_booth_encode #(.NEGATE(1'b0)) u_b2_digits (
    .coef(coef_b2),
    .one(b2_one),
    .two(b2_two),
    .neg(b2_neg)
  );

  // STATIC REGISTERS
  logic [STATE_W-1:0] start_state_q;        // Z with Y2 = R2 = 0
  logic [STATE_W-1:0] high_state_q;         // Z at positive saturation
  logic [STATE_W-1:0] low_state_q;          // Z at negative saturation
  logic [14:0] keep_q;                      // bit k of Z stays if k >= S
  logic [15:0] limit_q;                     // bit 44 + k of W takes part in the range check
  logic [3:0] shift_q;

  always_ff @(posedge clk) begin
    c1_one_q <= c1_one;
    c1_two_q <= c1_two;
    c1_neg_q <= c1_neg;
    c2_one_q <= c2_one;
    c2_two_q <= c2_two;
    c2_neg_q <= c2_neg;
    b0_one_q <= b0_one;
    b0_two_q <= b0_two;
    b0_neg_q <= b0_neg;
    b1_one_q <= b1_one;
    b1_two_q <= b1_two;
    b1_neg_q <= b1_neg;
    b2_one_q <= b2_one;
    b2_two_q <= b2_two;
    b2_neg_q <= b2_neg;
    start_state_q <= STATE_W'(1) << (20 + shift);
    high_state_q <= (STATE_W'(STATE_MAX) << (21 + shift)) | (STATE_W'(1) << (20 + shift));
    low_state_q <= (STATE_W'(STATE_MIN) << (21 + shift)) | (STATE_W'(1) << (20 + shift));
    for (int k = 0; k < 15; k++) begin
      keep_q[k] <= k >= int'(shift);
    end
    for (int k = 0; k < 16; k++) begin
      limit_q[k] <= k >= int'(shift);
    end
    shift_q <= shift;
  end

  // SLOT STATE
  logic [STATE_W-1:0] state_z;              // Y2[n-1] 2^(21+S) + (R2[n-1] + 2^20) 2^S
  logic signed [23:0] state_x;              // X2[n-1]
  logic [WIDTH-1:0] state_ahead;            // terms of X2[n] formed one sample ahead

  // LOOP PRODUCTS, STAGE 1
  logic signed [MULT_W-1:0] scaled_y;       // Y2[n-1] 2^S
  logic [DIGITS-1:0][WIDTH-1:0] c1_rows;
  logic [DIGITS-1:0][WIDTH-1:0] b0_rows;
  logic [WIDTH-1:0] c1_offset;
  logic [WIDTH-1:0] b0_offset;
  logic [WIDTH-1:0] feedback_row;
  logic [MAIN_SPLIT-1:0][WIDTH-1:0] main_rows;

  assign scaled_y = {state_z[59:36], state_z[35:21] & keep_q};

  jtf_booth_rows #(.DIGITS(DIGITS), .MULT_W(MULT_W), .SHIFT(0), .WIDTH(WIDTH)) u_c1_rows (
    .one(c1_one_q),
    .two(c1_two_q),
    .neg(c1_neg_q),
    .multiplicand(scaled_y),
    .rows(c1_rows),
    .offset(c1_offset)
  );

  jtf_booth_rows #(.DIGITS(DIGITS), .MULT_W(24), .SHIFT(0), .WIDTH(WIDTH)) u_b0_rows (
    .one(b0_one_q),
    .two(b0_two_q),
    .neg(b0_neg_q),
    .multiplicand(sample),
    .rows(b0_rows),
    .offset(b0_offset)
  );

  // 2 Z
  assign feedback_row = WIDTH'({~state_z[59], state_z[58:0]}) << 1;

  jtf_carry_save #(.ROWS(2 * DIGITS + 2), .WIDTH(WIDTH), .OUT_ROWS(MAIN_SPLIT)) u_main_tree (
    .rows_in({c1_rows, b0_rows, feedback_row, state_ahead}),
    .rows_out(main_rows)
  );

  logic [MAIN_SPLIT-1:0][WIDTH-1:0] main_rows_1;
  logic signed [23:0] previous_1;           // X2[n-1]
  logic [STATE_W-1:0] z_1;
  logic signed [23:0] x_1;
  logic [WIDTH-1:0] ahead_1;

  always_ff @(posedge clk) begin
    main_rows_1 <= main_rows;
    previous_1 <= first ? 24'sd0 : state_x;
    z_1 <= state_z;
    x_1 <= valid ? sample : state_x;
    ahead_1 <= state_ahead;
  end

  // LOW HALF OF THE SUM AND AHEAD PRODUCTS, STAGE 2
  // The ahead terms of a valid sample read X2[n] from x_1, and an empty slot's are dropped.
  logic [1:0][WIDTH-1:0] main_pair;
  logic signed [MULT_W-1:0] scaled_y_1;
  logic [DIGITS-1:0][WIDTH-1:0] c2_rows;
  logic [DIGITS-1:0][WIDTH-1:0] b1_rows;
  logic [DIGITS-1:0][WIDTH-1:0] b2_rows;
  logic [WIDTH-1:0] c2_offset;
  logic [WIDTH-1:0] b1_offset;
  logic [WIDTH-1:0] b2_offset;
  logic [WIDTH-1:0] history_row;
  logic [WIDTH-1:0] ahead_offset_q;         // every left-out constant, added ahead
  logic [WIDTH-1:0] start_ahead_q;          // ahead terms of a segment's first sample
  logic [AHEAD_SPLIT-1:0][WIDTH-1:0] ahead_rows;

  jtf_carry_save #(.ROWS(MAIN_SPLIT), .WIDTH(WIDTH), .OUT_ROWS(2)) u_main_finish (
    .rows_in(main_rows_1),
    .rows_out(main_pair)
  );

  assign scaled_y_1 = {z_1[59:36], z_1[35:21] & keep_q};

  jtf_booth_rows #(.DIGITS(DIGITS), .MULT_W(MULT_W), .SHIFT(0), .WIDTH(WIDTH)) u_c2_rows (
    .one(c2_one_q),
    .two(c2_two_q),
    .neg(c2_neg_q),
    .multiplicand(scaled_y_1),
    .rows(c2_rows),
    .offset(c2_offset)
  );

  jtf_booth_rows #(.DIGITS(DIGITS), .MULT_W(24), .SHIFT(0), .WIDTH(WIDTH)) u_b1_rows (
    .one(b1_one_q),
    .two(b1_two_q),
    .neg(b1_neg_q),
    .multiplicand(x_1),
    .rows(b1_rows),
    .offset(b1_offset)
  );

  jtf_booth_rows #(.DIGITS(DIGITS), .MULT_W(24), .SHIFT(0), .WIDTH(WIDTH)) u_b2_rows (
    .one(b2_one_q),
    .two(b2_two_q),
    .neg(b2_neg_q),
    .multiplicand(previous_1),
    .rows(b2_rows),
    .offset(b2_offset)
  );

  // -Z
  assign history_row = WIDTH'({z_1[59], ~z_1[58:0]});

  always_ff @(posedge clk) begin
    ahead_offset_q <= c1_offset + b0_offset + FEEDBACK_BIAS + c2_offset + b1_offset + b2_offset + HISTORY_BIAS;
    start_ahead_q <= c1_offset + b0_offset + FEEDBACK_BIAS - (WIDTH'(1) << (20 + shift_q));
  end

  jtf_carry_save #(.ROWS(3 * DIGITS + 2), .WIDTH(WIDTH), .OUT_ROWS(AHEAD_SPLIT)) u_ahead_tree (
    .rows_in({c2_rows, b1_rows, b2_rows, history_row, ahead_offset_q}),
    .rows_out(ahead_rows)
  );

  logic [LOW_W:0] low_2;
  logic [1:0][WIDTH-LOW_W-1:0] high_2;
  logic [AHEAD_SPLIT-1:0][WIDTH-1:0] ahead_rows_2;
  logic [STATE_W-1:0] z_2;
  logic signed [23:0] x_2;
  logic [WIDTH-1:0] ahead_2;

  always_ff @(posedge clk) begin
    low_2 <= (LOW_W + 1)'(main_pair[0][LOW_W-1:0]) + (LOW_W + 1)'(main_pair[1][LOW_W-1:0]);
    high_2[0] <= main_pair[0][WIDTH-1:LOW_W];
    high_2[1] <= main_pair[1][WIDTH-1:LOW_W];
    ahead_rows_2 <= ahead_rows;
    z_2 <= z_1;
    x_2 <= x_1;
    ahead_2 <= ahead_1;
  end

  // HIGH HALF OF THE SUM, STAGE 3
  // Y2 fits 24 bits when bits 63 down to 44 + S of W are all equal.
  logic [WIDTH-LOW_W-1:0] high_sum;
  logic [19:0] limit_bits;
  logic [1:0][WIDTH-1:0] ahead_pair;
  logic overflow_3;
  logic negative_3;
  logic [STATE_W-1:0] total_3;
  logic [1:0][WIDTH-1:0] ahead_pair_3;
  logic [STATE_W-1:0] z_3;
  logic signed [23:0] x_3;
  logic [WIDTH-1:0] ahead_3;

  assign high_sum = high_2[0] + high_2[1] + (WIDTH - LOW_W)'(low_2[LOW_W]);
  assign limit_bits = {4'hf, limit_q};

  jtf_carry_save #(.ROWS(AHEAD_SPLIT), .WIDTH(WIDTH), .OUT_ROWS(2)) u_ahead_finish (
    .rows_in(ahead_rows_2),
    .rows_out(ahead_pair)
  );

  always_ff @(posedge clk) begin
    overflow_3 <= !(&(high_sum[31:12] | ~limit_bits) || !(|(high_sum[31:12] & limit_bits)));
    negative_3 <= high_sum[31];
    total_3 <= {high_sum[STATE_W-LOW_W-1:0], low_2[LOW_W-1:0]};
    ahead_pair_3 <= ahead_pair;
    z_3 <= z_2;
    x_3 <= x_2;
    ahead_3 <= ahead_2;
  end

  // SATURATION AND SLOT STATE, STAGE 4
  logic [STATE_W-1:0] z_new;
  logic signed [MULT_W-1:0] scaled_new;
  logic signed [23:0] y_new;
  logic [WIDTH-1:0] ahead_new;

  assign z_new = overflow_3 ? (negative_3 ? low_state_q : high_state_q)
                            : {total_3[59:15], total_3[14:0] & keep_q};
  assign scaled_new = total_3[59:21];
  assign y_new = overflow_3 ? (negative_3 ? STATE_MIN : STATE_MAX) : 24'(scaled_new >>> shift_q);
  assign ahead_new = ahead_pair_3[0] + ahead_pair_3[1];

  always_ff @(posedge clk) begin
    result <= y_new;
    state_x <= x_3;
    if (next_first) begin
      state_z <= start_state_q;
      state_ahead <= start_ahead_q;
    end else if (last_valid) begin
      state_z <= z_new;
      state_ahead <= ahead_new;
    end else begin
      state_z <= z_3;
      state_ahead <= ahead_3;
    end
  end

endmodule
