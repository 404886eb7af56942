// Window peak-to-peak, rms and error flag for the four slots of one lane.
module jtf_reduce (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic enable,                         // the lane advanced, so its outputs are a new sample
  input  logic [1:0] window,
  input  logic signed [15:0] in_sample,
  input  jtf_pkg::tag_t in_tag,
  input  logic in_error,
  output logic result_valid,
  output logic [63:0] result_data
);

  localparam int SLOTS = 4;
  localparam int SUM_W = 45;
  localparam int RADICAND_W = 40;
  localparam int ROOT_W = RADICAND_W / 2;

  // INPUT REGISTER
  logic accept;
  logic input_clk;
  logic input_valid;
  logic signed [15:0] input_sample;
  logic input_first;
  logic input_warmup;
  logic input_window_end;
  logic [1:0] input_slot;
  logic [3:0] input_segment;
  logic input_error;

  assign accept = enable && in_tag.valid;

  jtf_clock_gate u_input_gate (
    .clk(clk),
    .enable(accept || rst),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end
    else begin
      input_valid <= accept;
    end
  end

  always_ff @(posedge input_clk) begin
    input_sample <= in_sample;
    input_first <= in_tag.first;
    input_warmup <= in_tag.warmup;
    input_window_end <= in_tag.window_end;
    input_slot <= in_tag.slot;
    input_segment <= in_tag.segment;
    input_error <= in_error;
  end

  // PARTIAL SQUARES
  // The square is split on the byte boundary so that each stage has an 8-bit
  // multiply or a three-input add, which keeps both stages short at the slow corner.
  logic square_clk;
  logic square_valid;
  logic signed [15:0] square_sample;
  logic square_first;
  logic square_warmup;
  logic square_window_end;
  logic [1:0] square_slot;
  logic [3:0] square_segment;
  logic square_error;
  logic signed [7:0] high_byte;
  logic [7:0] low_byte;
  logic [14:0] high_product;
  logic [15:0] low_product;
  logic [13:0] high_square;                    // high byte squared, without bit 1
  logic signed [15:0] cross_product;           // high byte times low byte
  logic [14:0] low_square;                     // low byte squared, without bit 1

  assign high_byte = input_sample[15:8];
  assign low_byte = input_sample[7:0];
  assign high_product = 15'(high_byte * high_byte);
  assign low_product = low_byte * low_byte;

  jtf_clock_gate u_square_gate (
    .clk(clk),
    .enable(input_valid || rst),
    .test_enable(scan_en),
    .gated_clk(square_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      square_valid <= 1'b0;
    end
    else begin
      square_valid <= input_valid;
    end
  end

  always_ff @(posedge square_clk) begin
    square_sample <= input_sample;
    square_first <= input_first;
    square_warmup <= input_warmup;
    square_window_end <= input_window_end;
    square_slot <= input_slot;
    square_segment <= input_segment;
    square_error <= input_error;
    // Bit 1 of a square is always zero, so it is not stored.
    high_square <= {high_product[14:2], high_product[0]};
    low_square <= {low_product[15:2], low_product[0]};
    cross_product <= 16'(high_byte * $signed({1'b0, low_byte}));
  end

  // SLOT ACCUMULATORS
  logic [1:0] slot;
  logic measured;                              // valid and past the warm-up
  logic restart;
  logic closes;
  logic signed [15:0] slot_max [SLOTS];
  logic signed [15:0] slot_min [SLOTS];
  logic [SUM_W-1:0] slot_sum [SLOTS];
  logic slot_error [SLOTS];
  logic slot_fresh [SLOTS];                    // next output sample opens a window
  logic [2:0] slot_window [SLOTS];
  logic signed [15:0] max_next;
  logic signed [15:0] min_next;
  logic [SUM_W-1:0] byte_squares;
  logic [SUM_W-1:0] cross_term;
  logic [SUM_W-1:0] sum_base;
  logic [SUM_W-1:0] sum_next;
  logic error_next;

  assign slot = square_slot;
  assign measured = square_valid && !square_warmup;
  assign restart = square_first || slot_fresh[slot];
  assign closes = measured && square_window_end;

  assign max_next = (restart || square_sample > slot_max[slot]) ? square_sample : slot_max[slot];
  assign min_next = (restart || square_sample < slot_min[slot]) ? square_sample : slot_min[slot];
  assign sum_base = restart ? '0 : slot_sum[slot];
  assign byte_squares = {14'b0, high_square[13:1], 1'b0, high_square[0], low_square[14:1], 1'b0, low_square[0]};
  assign cross_term = {{20{cross_product[15]}}, cross_product, 9'b0};
  assign sum_next = sum_base + byte_squares + cross_term;
  assign error_next = square_error || (slot_error[slot] && !square_first);

  for (genvar index = 0; index < SLOTS; index++) begin : g_slot
    logic slot_clk;
    logic signed [15:0] max_value;
    logic signed [15:0] min_value;
    logic [SUM_W-1:0] sum_value;

    jtf_clock_gate u_slot_gate (
      .clk(clk),
      .enable((measured && slot == index) || rst),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      max_value <= max_next;
      min_value <= min_next;
      sum_value <= sum_next;
    end

    assign slot_max[index] = max_value;
    assign slot_min[index] = min_value;
    assign slot_sum[index] = sum_value;

    // Warm-up samples restart the flags and carry read errors, so these bits
    // follow every valid sample of the slot.
    always_ff @(posedge clk) begin
      if (square_valid && slot == index) begin
        slot_error[index] <= error_next;
        if (square_warmup) begin
          slot_fresh[index] <= slot_fresh[index] || square_first;
        end
        else begin
          slot_fresh[index] <= square_window_end;
        end
        if (square_first) begin
          slot_window[index] <= '0;
        end
        else if (closes) begin
          slot_window[index] <= slot_window[index] + 1'b1;
        end
      end
    end
  end

  // WINDOW SNAPSHOTS
  // Slots close their windows in four consecutive cycles, so every slot keeps
  // its totals here until the one square root of the reducer has taken them.
  logic [SLOTS-1:0] waiting;
  logic signed [15:0] held_max [SLOTS];
  logic signed [15:0] held_min [SLOTS];
  logic [SUM_W-3:0] held_sum [SLOTS];          // two low bits are always shifted out
  logic held_error [SLOTS];
  logic [2:0] held_window [SLOTS];
  logic [3:0] held_segment [SLOTS];

  for (genvar index = 0; index < SLOTS; index++) begin : g_held
    logic held_clk;
    logic signed [15:0] max_value;
    logic signed [15:0] min_value;
    logic [SUM_W-3:0] sum_value;
    logic error_value;
    logic [2:0] window_value;
    logic [3:0] segment_value;

    jtf_clock_gate u_held_gate (
      .clk(clk),
      .enable((closes && slot == index) || rst),
      .test_enable(scan_en),
      .gated_clk(held_clk)
    );

    always_ff @(posedge held_clk) begin
      max_value <= max_next;
      min_value <= min_next;
      sum_value <= sum_next[SUM_W-1:2];
      error_value <= error_next;
      window_value <= slot_window[index];
      segment_value <= square_segment;
    end

    assign held_max[index] = max_value;
    assign held_min[index] = min_value;
    assign held_sum[index] = sum_value;
    assign held_error[index] = error_value;
    assign held_window[index] = window_value;
    assign held_segment[index] = segment_value;
  end

  // ROOT SEQUENCE
  logic root_start;
  logic root_active;
  logic [1:0] next_slot;
  logic [1:0] root_slot;
  logic [RADICAND_W-1:0] radicand;
  logic root_busy;
  logic root_done;
  logic [ROOT_W-1:0] root;

  always_comb begin
    next_slot = 2'd3;
    for (int index = SLOTS - 2; index >= 0; index--) begin
      if (waiting[index]) begin
        next_slot = 2'(index);
      end
    end
  end

  assign root_start = !root_active && |waiting;

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= '0;
      root_active <= 1'b0;
      root_slot <= '0;
    end
    else begin
      for (int index = 0; index < SLOTS; index++) begin
        if (closes && slot == 2'(index)) begin
          waiting[index] <= 1'b1;
        end
        else if (root_start && next_slot == 2'(index)) begin
          waiting[index] <= 1'b0;
        end
      end
      if (root_start) begin
        root_active <= 1'b1;
        root_slot <= next_slot;
      end
      else if (root_done) begin
        root_active <= 1'b0;
      end
    end
  end

  // The mean square times 256 is SUMSQ >> (2 + window).
  assign radicand = RADICAND_W'(held_sum[next_slot] >> window);

  jtf_isqrt #(
    .WIDTH(RADICAND_W)
  ) u_isqrt (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .start(root_start),
    .radicand(radicand),
    .busy(root_busy),
    .done(root_done),
    .root(root)
  );

  // RESULT
  logic result_clk;

  jtf_clock_gate u_result_gate (
    .clk(clk),
    .enable(root_done || rst),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end
    else begin
      result_valid <= root_done;
    end
  end

  // The root of a 16-bit signal with four fraction bits fits in 20 bits.
  assign result_data[39:36] = '0;

  always_ff @(posedge result_clk) begin
    result_data[15:0] <= held_max[root_slot] - held_min[root_slot];
    result_data[35:16] <= root;
    result_data[43:40] <= held_segment[root_slot];
    result_data[46:44] <= held_window[root_slot];
    result_data[47] <= held_error[root_slot];
    result_data[63:48] <= held_max[root_slot];
  end

  // CHECKS
`ifndef SYNTHESIS
  // A random start state need not be reachable, so the checks wait for the first reset to end.
  // rst counts as a reset once it has held for 32 cycles. A random start can raise it for one
  // pclk period and the synchronizer stages at most, and the shortest reset holds it for five
  // pclk periods.
  int unsigned reset_cycles;
  logic reset_done;

  initial begin
    reset_cycles = 0;
    reset_done = 1'b0;
  end

  always @(posedge clk) begin
    if (rst === 1'b1) begin
      reset_cycles <= reset_cycles + 1;
    end else begin
      reset_cycles <= 0;
    end
    if (reset_cycles >= 32) begin
      reset_done <= 1'b1;
    end
  end

  no_overwrite: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_done)
    closes |-> !waiting[slot] && !(root_active && root_slot == slot));
  no_early_start: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_done)
    root_start |-> !root_busy);
  square_bit_one: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_done)
    input_valid |-> !high_product[1] && !low_product[1]);
`endif

endmodule
