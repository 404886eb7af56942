// Golden-PLL high-pass biquad of one lane, four slots interleaved through a four-stage loop.
module jtf_highpass (
  input  logic clk,
  input  logic signed [23:0] coef_b0,       // HP_B0
  input  logic signed [23:0] coef_c1,       // HP_C1
  input  logic signed [23:0] coef_c2,       // HP_C2
  input  logic signed [15:0] sample,        // x[n] entering stage 1
  input  logic first,                       // x[n] starts a segment
  input  logic valid,                       // x[n] is a sample
  input  logic last_valid,                  // the sample in stage 4 is valid
  input  logic next_first,                  // the slot's next sample starts a segment
  output logic signed [23:0] result         // Y1[n], registered with stage 4
);

  // The residue is kept as U = R1 + 2^29. Its offsets cancel the rounding constant, so the
  // sum formed below is V1 + 2^29, with the rounded state in bits 56:30 and the next U in 29:0.
  localparam int WIDTH = 57;
  localparam int DIGITS = 12;
  localparam int MAIN_SPLIT = 6;            // carry-save rows between stages 1 and 2
  localparam int AHEAD_SPLIT = 6;           // carry-save rows between stages 2 and 3
  localparam int LOW_W = 30;                // sum bits added in stage 2

  localparam logic [WIDTH-1:0] FEEDBACK_BIAS = -(WIDTH'(1) << 54);                // sign bit inverted
  localparam logic [WIDTH-1:0] HISTORY_BIAS = -(WIDTH'(1) << 53) + WIDTH'(1);     // complement, sign bit inverted
  localparam logic [29:0] ZERO_RESIDUE = 30'h2000_0000;
  localparam logic signed [23:0] STATE_MAX = 24'sh7f_ffff;
  localparam logic signed [23:0] STATE_MIN = 24'sh80_0000;

  // COEFFICIENT DIGITS
  // The coefficients are static during a run, so their digits and the constants that the
  // rows leave out are registered here and no loop path starts at the configuration.
  logic [DIGITS-1:0] c1_one;
  logic [DIGITS-1:0] c1_two;
  logic [DIGITS-1:0] c1_neg;
  logic [DIGITS-1:0] c2_one;
  logic [DIGITS-1:0] c2_two;
  logic [DIGITS-1:0] c2_neg;
  logic [DIGITS-1:0] b0_one;
  logic [DIGITS-1:0] b0_two;
  logic [DIGITS-1:0] b0_neg;
  logic [DIGITS-1:0] c1_one_q;
  logic [DIGITS-1:0] c1_two_q;
  logic [DIGITS-1:0] c1_neg_q;
  logic [DIGITS-1:0] c2_one_q;
  logic [DIGITS-1:0] c2_two_q;
  logic [DIGITS-1:0] c2_neg_q;
  logic [DIGITS-1:0] b0_one_q;
  logic [DIGITS-1:0] b0_two_q;
  logic [DIGITS-1:0] b0_neg_q;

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
  end

  // SLOT STATE
  logic signed [23:0] state_y;              // Y1[n-1]
  logic [29:0] state_u;                     // R1[n-1] + 2^29
  logic signed [15:0] state_x;              // x[n-1]
  logic [WIDTH-1:0] state_ahead;            // terms of x[n] formed one sample ahead

  // LOOP PRODUCTS, STAGE 1
  logic signed [15:0] loop_sample;
  logic signed [15:0] previous_sample;
  logic [DIGITS-1:0][WIDTH-1:0] c1_rows;
  logic [DIGITS-1:0][WIDTH-1:0] b0_rows;
  logic [WIDTH-1:0] c1_offset;
  logic [WIDTH-1:0] b0_offset;
  logic [WIDTH-1:0] feedback_row;
  logic [MAIN_SPLIT-1:0][WIDTH-1:0] main_rows;

  // A first sample sees x[n-1] = x[n-2] = x[n], so its numerator is zero.
  assign loop_sample = first ? 16'sd0 : sample;
  assign previous_sample = first ? sample : state_x;

  jtf_booth_rows #(.DIGITS(DIGITS), .MULT_W(24), .SHIFT(0), .WIDTH(WIDTH)) u_c1_rows (
    .one(c1_one_q),
    .two(c1_two_q),
    .neg(c1_neg_q),
    .multiplicand(state_y),
    .rows(c1_rows),
    .offset(c1_offset)
  );

  jtf_booth_rows #(.DIGITS(DIGITS), .MULT_W(16), .SHIFT(14), .WIDTH(WIDTH)) u_b0_rows (
    .one(b0_one_q),
    .two(b0_two_q),
    .neg(b0_neg_q),
    .multiplicand(loop_sample),
    .rows(b0_rows),
    .offset(b0_offset)
  );

  // 2 (Y1 2^30 + U)
  assign feedback_row = WIDTH'({~state_y[23], state_y[22:0], state_u}) << 1;

  jtf_carry_save #(.ROWS(2 * DIGITS + 2), .WIDTH(WIDTH), .OUT_ROWS(MAIN_SPLIT)) u_main_tree (
    .rows_in({c1_rows, b0_rows, feedback_row, state_ahead}),
    .rows_out(main_rows)
  );

  logic [MAIN_SPLIT-1:0][WIDTH-1:0] main_rows_1;
  logic signed [17:0] difference_1;         // x[n-1] - 2 x[n]
  logic signed [23:0] y_1;
  logic [29:0] u_1;
  logic signed [15:0] x_1;
  logic [WIDTH-1:0] ahead_1;

  always_ff @(posedge clk) begin
    main_rows_1 <= main_rows;
    difference_1 <= 18'(previous_sample) - 18'(sample) * 18'sd2;
    y_1 <= state_y;
    u_1 <= state_u;
    x_1 <= valid ? sample : state_x;
    ahead_1 <= state_ahead;
  end

  // LOW HALF OF THE SUM AND AHEAD PRODUCTS, STAGE 2
  logic [1:0][WIDTH-1:0] main_pair;
  logic [DIGITS-1:0][WIDTH-1:0] c2_rows;
  logic [DIGITS-1:0][WIDTH-1:0] b0_ahead_rows;
  logic [WIDTH-1:0] c2_offset;
  logic [WIDTH-1:0] b0_ahead_offset;
  logic [WIDTH-1:0] history_row;
  logic [WIDTH-1:0] ahead_offset_q;         // every left-out constant, added ahead
  logic [WIDTH-1:0] start_ahead_q;          // ahead terms of a segment's first sample
  logic [AHEAD_SPLIT-1:0][WIDTH-1:0] ahead_rows;

  jtf_carry_save #(.ROWS(MAIN_SPLIT), .WIDTH(WIDTH), .OUT_ROWS(2)) u_main_finish (
    .rows_in(main_rows_1),
    .rows_out(main_pair)
  );

  jtf_booth_rows #(.DIGITS(DIGITS), .MULT_W(24), .SHIFT(0), .WIDTH(WIDTH)) u_c2_rows (
    .one(c2_one_q),
    .two(c2_two_q),
    .neg(c2_neg_q),
    .multiplicand(y_1),
    .rows(c2_rows),
    .offset(c2_offset)
  );

  jtf_booth_rows #(.DIGITS(DIGITS), .MULT_W(18), .SHIFT(14), .WIDTH(WIDTH)) u_b0_ahead_rows (
    .one(b0_one_q),
    .two(b0_two_q),
    .neg(b0_neg_q),
    .multiplicand(difference_1),
    .rows(b0_ahead_rows),
    .offset(b0_ahead_offset)
  );

  // -(Y1 2^30 + U)
  assign history_row = WIDTH'({y_1[23], ~y_1[22:0], ~u_1});

  always_ff @(posedge clk) begin
    ahead_offset_q <= c1_offset + b0_offset + FEEDBACK_BIAS + c2_offset + b0_ahead_offset + HISTORY_BIAS;
    start_ahead_q <= c1_offset + b0_offset + FEEDBACK_BIAS - WIDTH'(ZERO_RESIDUE);
  end

  jtf_carry_save #(.ROWS(2 * DIGITS + 2), .WIDTH(WIDTH), .OUT_ROWS(AHEAD_SPLIT)) u_ahead_tree (
    .rows_in({c2_rows, b0_ahead_rows, history_row, ahead_offset_q}),
    .rows_out(ahead_rows)
  );

  logic [LOW_W:0] low_2;
  logic [1:0][WIDTH-LOW_W-1:0] high_2;
  logic [AHEAD_SPLIT-1:0][WIDTH-1:0] ahead_rows_2;
  logic signed [23:0] y_2;
  logic [29:0] u_2;
  logic signed [15:0] x_2;
  logic [WIDTH-1:0] ahead_2;

  always_ff @(posedge clk) begin
    low_2 <= (LOW_W + 1)'(main_pair[0][LOW_W-1:0]) + (LOW_W + 1)'(main_pair[1][LOW_W-1:0]);
    high_2[0] <= main_pair[0][WIDTH-1:LOW_W];
    high_2[1] <= main_pair[1][WIDTH-1:LOW_W];
    ahead_rows_2 <= ahead_rows;
    y_2 <= y_1;
    u_2 <= u_1;
    x_2 <= x_1;
    ahead_2 <= ahead_1;
  end

  // HIGH HALF OF THE SUM, STAGE 3
  logic [WIDTH-LOW_W-1:0] high_sum;
  logic [3:0] top_bits;
  logic [1:0][WIDTH-1:0] ahead_pair;
  logic overflow_3;
  logic negative_3;
  logic signed [23:0] rounded_3;
  logic [29:0] residue_3;
  logic [1:0][WIDTH-1:0] ahead_pair_3;
  logic signed [23:0] y_3;
  logic [29:0] u_3;
  logic signed [15:0] x_3;
  logic [WIDTH-1:0] ahead_3;

  assign high_sum = high_2[0] + high_2[1] + (WIDTH - LOW_W)'(low_2[LOW_W]);
  assign top_bits = high_sum[26:23];

  jtf_carry_save #(.ROWS(AHEAD_SPLIT), .WIDTH(WIDTH), .OUT_ROWS(2)) u_ahead_finish (
    .rows_in(ahead_rows_2),
    .rows_out(ahead_pair)
  );

  always_ff @(posedge clk) begin
    overflow_3 <= !(&top_bits || !(|top_bits));
    negative_3 <= high_sum[26];
    rounded_3 <= high_sum[23:0];
    residue_3 <= low_2[29:0];
    ahead_pair_3 <= ahead_pair;
    y_3 <= y_2;
    u_3 <= u_2;
    x_3 <= x_2;
    ahead_3 <= ahead_2;
  end

  // SATURATION AND SLOT STATE, STAGE 4
  logic signed [23:0] y_new;
  logic [29:0] u_new;
  logic [WIDTH-1:0] ahead_new;

  assign y_new = overflow_3 ? (negative_3 ? STATE_MIN : STATE_MAX) : rounded_3;
  assign u_new = overflow_3 ? ZERO_RESIDUE : residue_3;
  assign ahead_new = ahead_pair_3[0] + ahead_pair_3[1];

  always_ff @(posedge clk) begin
    result <= y_new;
    state_x <= x_3;
    if (next_first) begin
      state_y <= '0;
      state_u <= ZERO_RESIDUE;
      state_ahead <= start_ahead_q;
    end else if (last_valid) begin
      state_y <= y_new;
      state_u <= u_new;
      state_ahead <= ahead_new;
    end else begin
      state_y <= y_3;
      state_u <= u_3;
      state_ahead <= ahead_3;
    end
  end

endmodule
