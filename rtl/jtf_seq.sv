// Segment sequencer: capture and filter phases, read schedule, sample tags and run counters.
module jtf_seq #(
  parameter int LANES = 2
) (
  input  logic clk,
  input  logic rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  jtf_pkg::config_t cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic start,
  output logic done,
  input  logic tie_valid,
  output logic tie_ready,
  output logic [LANES-1:0][jtf_pkg::BANKS/4-1:0] request_column,     // one-hot, zero for an empty slot
  output logic [LANES-1:0][1:0] request_bank,                        // bank within the column
  output logic [LANES-1:0][jtf_pkg::BANK_ADDR_W-1:0] request_address,
  output logic [LANES-1:0] request_high,
  output jtf_pkg::tag_t [LANES-1:0] request_tag,
  input  logic credit,
  input  logic idle,
  output logic issue,
  output logic issue_beat,
  output logic issue_window_end,
  output logic filter_active,
  input  logic [LANES-1:0] corrected,
  input  logic [LANES-1:0] uncorrectable,
  input  logic [LANES-1:0] saturated,
  output logic [31:0] corrected_count,
  output logic [31:0] uncorrected_count,
  output logic [31:0] run_cycles,
  output logic [jtf_pkg::SATURATED_W-1:0] saturated_count
);

  localparam int COLUMNS = jtf_pkg::BANKS / 4;
  localparam int ADDR_W = jtf_pkg::BANK_ADDR_W;
  localparam int BEAT_W = $clog2(jtf_pkg::CAPTURE_BEATS);
  localparam int ROUNDS = (jtf_pkg::SEGMENTS + 4 * LANES - 1) / (4 * LANES);
  localparam int ROUND_W = (ROUNDS > 1) ? $clog2(ROUNDS) : 1;

  // Both drains wait longer than the write pipeline and the read pipeline to the east station.
  localparam int DRAIN_CYCLES = 32;

  typedef enum logic [2:0] {
    IDLE,
    CAPTURING,
    WRITE_DRAIN,
    FILTERING,
    READ_DRAIN
  } state_t;

  state_t state;
  logic accept_start;
  logic filter_end;
  logic drain_over;

  assign accept_start = start && state == IDLE;

  // SLOT COUNTER
  // It runs freely, so the slot of every tag, empty or not, is the cycle modulo four.
  logic [1:0] slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= '0;
    end
    else begin
      slot <= slot + 1'b1;
    end
  end

  // CAPTURE COUNTER
  // The west inputs arrive late in the cycle. The count therefore runs one edge behind the port,
  // and only the last-beat flag meets tie_valid.
  logic [BEAT_W-1:0] beat_count;
  logic beat_taken;
  logic last_pending;

  assign last_pending = beat_taken ? beat_count == BEAT_W'(jtf_pkg::CAPTURE_BEATS - 2)
                                   : beat_count == BEAT_W'(jtf_pkg::CAPTURE_BEATS - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_taken <= 1'b0;
      beat_count <= '0;
    end
    else if (accept_start) begin
      beat_taken <= 1'b0;
      beat_count <= '0;
    end
    else begin
      beat_taken <= tie_valid & tie_ready;
      beat_count <= beat_count + BEAT_W'(beat_taken);
    end
  end

  // DRAIN COUNTER
  localparam int DRAIN_W = $clog2(DRAIN_CYCLES + 1);

  logic [DRAIN_W-1:0] drain_count;

  assign drain_over = drain_count == DRAIN_W'(DRAIN_CYCLES);

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_count <= '0;
    end
    else if (state != WRITE_DRAIN && state != READ_DRAIN) begin
      drain_count <= '0;
    end
    else if (!drain_over) begin
      drain_count <= drain_count + 1'b1;
    end
  end

  // PHASES
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      tie_ready <= 1'b0;
      done <= 1'b0;
    end
    else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (accept_start && cfg.capture) begin
            state <= CAPTURING;
            tie_ready <= 1'b1;
          end
          else if (accept_start && cfg.filter) begin
            state <= FILTERING;
          end
          else if (accept_start) begin
            done <= 1'b1;
          end
        end
        CAPTURING: begin
          if (tie_valid && last_pending) begin
            tie_ready <= 1'b0;
          end
          if (!tie_ready) begin
            state <= WRITE_DRAIN;
          end
        end
        WRITE_DRAIN: begin
          if (drain_over && cfg.filter) begin
            state <= FILTERING;
          end
          else if (drain_over) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end
        FILTERING: begin
          if (filter_end) begin
            state <= READ_DRAIN;
          end
        end
        READ_DRAIN: begin
          if (drain_over && idle) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      filter_active <= 1'b0;
    end
    else begin
      filter_active <= state == FILTERING || state == READ_DRAIN;
    end
  end

  // SAMPLE INDEX
  // Credit is sampled in slot 0 only, and an issued index keeps all four of its slots.
  logic credit_seen;
  logic live;
  logic issuing;
  logic index_start;
  logic last_index;
  logic signed [13:0] index;
  logic signed [13:0] first_index;
  logic [ROUND_W-1:0] round;
  logic at_first;
  logic window_end;
  logic [12:0] window_mask;

  assign first_index = 14'(-$signed({1'b0, cfg.warmup}));
  assign index_start = slot == 2'd0;
  assign issuing = state == FILTERING && (index_start ? credit_seen : live);
  assign last_index = index == 14'sd8191;
  assign filter_end = issuing && slot == 2'd3 && last_index && round == ROUND_W'(ROUNDS - 1);
  assign window_mask = {cfg.window == 2'd3, cfg.window >= 2'd2, cfg.window >= 2'd1, 10'h3ff};
  assign window_end = !index[13] && (index[12:0] & window_mask) == window_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_seen <= 1'b0;
      live <= 1'b0;
      index <= '0;
      round <= '0;
      at_first <= 1'b0;
    end
    else if (state != FILTERING) begin
      credit_seen <= credit;
      live <= 1'b0;
      index <= first_index;
      round <= '0;
      at_first <= 1'b1;
    end
    else begin
      credit_seen <= credit;
      live <= issuing;
      if (issuing && slot == 2'd3 && last_index) begin
        index <= first_index;
        round <= round + 1'b1;
        at_first <= 1'b1;
      end
      else if (issuing && slot == 2'd3) begin
        index <= index + 1'b1;
        at_first <= 1'b0;
      end
    end
  end

  // ISSUE TO THE EAST CREDIT
  always_ff @(posedge clk) begin
    if (rst) begin
      issue <= 1'b0;
      issue_beat <= 1'b0;
      issue_window_end <= 1'b0;
    end
    else begin
      issue <= issuing && index_start;
      issue_beat <= issuing && index_start && !index[13];
      issue_window_end <= issuing && index_start && window_end;
    end
  end

  // READ REQUESTS
  // Segment s at index n reads sample 8192 s + n, and segment 0 reads sample 0 through its warm-up.
  logic [4:0] segment_base;
  logic [LANES-1:0] next_valid;
  logic [LANES-1:0][COLUMNS-1:0] next_column;
  logic [LANES-1:0][16:0] next_sample;
  jtf_pkg::tag_t [LANES-1:0] next_tag;

  assign segment_base = 5'(round * 5'(4 * LANES));

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [4:0] segment;
      logic [3:0] source;
      segment = segment_base + 5'(4 * lane) + 5'(slot);
      source = index[13] ? segment[3:0] - 1'b1 : segment[3:0];
      next_valid[lane] = issuing && segment < 5'(jtf_pkg::SEGMENTS);
      next_sample[lane] = (index[13] && segment[3:0] == 4'd0) ? '0 : {source, index[12:0]};
      next_column[lane] = next_valid[lane] ? COLUMNS'(1) << next_sample[lane][16:14] : '0;
      next_tag[lane].valid = next_valid[lane];
      next_tag[lane].first = next_valid[lane] && at_first;
      next_tag[lane].warmup = next_valid[lane] && index[13];
      next_tag[lane].window_end = next_valid[lane] && window_end;
      next_tag[lane].slot = slot;
      next_tag[lane].segment = segment[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_column <= '0;
    end
    else begin
      request_column <= next_column;
    end
  end

  always_ff @(posedge clk) begin
    request_tag <= next_tag;
    for (int lane = 0; lane < LANES; lane++) begin
      request_bank[lane] <= next_sample[lane][2:1];
      request_address[lane] <= next_sample[lane][ADDR_W+2:3];
      request_high[lane] <= next_sample[lane][0];
    end
    if (rst) begin
      for (int lane = 0; lane < LANES; lane++) begin
        request_tag[lane].valid <= 1'b0;
      end
    end
  end

  // RUN COUNTERS
  // A filter phase reads at most 16 x 16,384 samples, so 19 bits hold either error count.
  localparam int ERROR_COUNT_W = 19;

  logic [LANES-1:0] corrected_seen;
  logic [LANES-1:0] uncorrectable_seen;
  logic [ERROR_COUNT_W-1:0] corrected_total;
  logic [ERROR_COUNT_W-1:0] uncorrected_total;

  assign corrected_count = 32'(corrected_total);
  assign uncorrected_count = 32'(uncorrected_total);

  always_ff @(posedge clk) begin
    if (rst) begin
      corrected_seen <= '0;
      uncorrectable_seen <= '0;
    end
    else begin
      corrected_seen <= corrected;
      uncorrectable_seen <= uncorrectable;
    end
  end

  // The totals are cleared by a start and never by reset, so they stay stable while the APB side copies them
  always_ff @(posedge clk) begin
    if (accept_start) begin
      corrected_total <= '0;
      uncorrected_total <= '0;
      run_cycles <= 32'd1;
    end
    else begin
      if (filter_active) begin
        corrected_total <= corrected_total + ERROR_COUNT_W'($countones(corrected_seen));
        uncorrected_total <= uncorrected_total + ERROR_COUNT_W'($countones(uncorrectable_seen));
      end
      if (state != IDLE && run_cycles != '1) begin
        run_cycles <= run_cycles + 1'b1;
      end
    end
  end

  // SATURATION COUNTER
  // saturated flags the lane outputs that are valid, outside the warm-up and limited at the lane
  // output. Like the error totals, the count is cleared by a start and never by reset.
  logic [LANES-1:0] saturated_seen;
  logic [jtf_pkg::SATURATED_W-1:0] saturated_total;

  assign saturated_count = saturated_total;

  always_ff @(posedge clk) begin
    if (rst) begin
      saturated_seen <= '0;
    end
    else begin
      saturated_seen <= saturated;
    end
  end

  always_ff @(posedge clk) begin
    if (accept_start) begin
      saturated_total <= '0;
    end
    else if (filter_active) begin
      saturated_total <= saturated_total + jtf_pkg::SATURATED_W'($countones(saturated_seen));
    end
  end

endmodule
