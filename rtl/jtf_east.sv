// Packs lane samples into east beats and buffers them, with the window results, for the east ports.
module jtf_east #(
  parameter int LANES = 2
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [LANES-1:0][15:0] lane_sample,
  input  jtf_pkg::tag_t [LANES-1:0] lane_tag,
  input  logic [LANES-1:0] result_valid,
  input  logic [LANES-1:0][63:0] result_data,
  input  logic issue,
  input  logic issue_beat,
  input  logic issue_window_end,
  output logic credit,
  output logic idle,
  output logic ftie_valid,
  input  logic ftie_ready,
  output logic [127:0] ftie_data,
  output logic win_valid,
  input  logic win_ready,
  output logic [63:0] win_data
);

  localparam int SLOTS = 4;
  localparam int BEAT_DEPTH = 8;
  localparam int RESULT_DEPTH = 16;
  localparam int BEAT_ROOM = BEAT_DEPTH + 1;   // storage and output register
  localparam int RESULT_ROOM = RESULT_DEPTH + 1;
  localparam int BURST = SLOTS * LANES;        // results of one window end
  localparam int BEAT_COUNT_W = $clog2(BEAT_ROOM + 1);
  localparam int RESULT_COUNT_W = $clog2(RESULT_ROOM + 1);

  // The beat layout of the east port is defined for two lanes only.
  if (LANES != 2) begin : g_lanes_check
    $error("jtf_east packs beats for LANES = 2 only");
  end

  // LANE STATION
  logic station_valid;
  logic [1:0] station_slot;
  logic [LANES-1:0][15:0] station_sample;

  always_ff @(posedge clk) begin
    if (rst) begin
      station_valid <= 1'b0;
    end
    else begin
      station_valid <= lane_tag[0].valid && !lane_tag[0].warmup;
    end
  end

  always_ff @(posedge clk) begin
    station_slot <= lane_tag[0].slot;
    station_sample <= lane_sample;
  end

  // BEAT PACKER
  // Slots 0 to 2 wait here, and the beat is written as slot 3 leaves the station.
  logic [SLOTS-2:0][LANES-1:0][15:0] packed_words;
  logic beat_write;
  logic [127:0] beat_data;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS - 1; slot++) begin
      if (station_valid && station_slot == 2'(slot)) begin
        packed_words[slot] <= station_sample;
      end
    end
  end

  assign beat_write = station_valid && station_slot == 2'd3;
  assign beat_data = {station_sample, packed_words};

  jtf_fifo #(
    .WIDTH(128),
    .DEPTH(BEAT_DEPTH)
  ) u_beat_fifo (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .write(beat_write),
    .write_data(beat_data),
    .out_valid(ftie_valid),
    .out_ready(ftie_ready),
    .out_data(ftie_data)
  );

  // RESULT STATION
  // Lanes deliver in the same cycle, and the results leave one per cycle, lowest lane first.
  logic [LANES-1:0] result_held;
  logic [LANES-1:0][63:0] held_data;
  logic result_write;
  logic [$clog2(LANES)-1:0] write_lane;

  always_comb begin
    result_write = 1'b0;
    write_lane = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (result_held[lane]) begin
        result_write = 1'b1;
        write_lane = lane[$clog2(LANES)-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_held <= '0;
    end
    else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (result_valid[lane]) begin
          result_held[lane] <= 1'b1;
        end
        else if (result_write && write_lane == $clog2(LANES)'(lane)) begin
          result_held[lane] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (result_valid[lane]) begin
        held_data[lane] <= result_data[lane];
      end
    end
  end

  jtf_fifo #(
    .WIDTH(64),
    .DEPTH(RESULT_DEPTH)
  ) u_result_fifo (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .write(result_write),
    .write_data(held_data[write_lane]),
    .out_valid(win_valid),
    .out_ready(win_ready),
    .out_data(win_data)
  );

  // CREDIT
  // An index reserves its beat and, at a window end, its results when it is
  // issued. A reservation ends when the entry leaves at the port.
  logic [BEAT_COUNT_W-1:0] beats_reserved;
  logic [BEAT_COUNT_W-1:0] beats_next;
  logic [RESULT_COUNT_W-1:0] results_reserved;
  logic [RESULT_COUNT_W-1:0] results_next;
  logic [RESULT_COUNT_W-1:0] results_added;

  assign results_added = issue && issue_window_end ? RESULT_COUNT_W'(BURST) : '0;
  assign beats_next = beats_reserved + BEAT_COUNT_W'(issue && issue_beat) - BEAT_COUNT_W'(ftie_valid && ftie_ready);
  assign results_next = results_reserved + results_added - RESULT_COUNT_W'(win_valid && win_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      beats_reserved <= '0;
      results_reserved <= '0;
      credit <= 1'b0;
      idle <= 1'b1;
    end
    else begin
      beats_reserved <= beats_next;
      results_reserved <= results_next;
      credit <= beats_next < BEAT_COUNT_W'(BEAT_ROOM) && results_next <= RESULT_COUNT_W'(RESULT_ROOM - BURST);
      idle <= beats_next == '0 && results_next == '0;
    end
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

  lanes_in_step: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_done)
    lane_tag[LANES-1].valid == lane_tag[0].valid && (!lane_tag[0].valid || lane_tag[LANES-1].slot == lane_tag[0].slot));
  result_spacing: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_done)
    |(result_valid & result_held & ~(LANES'(result_write) << write_lane)) == 1'b0);
  beats_within_room: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_done)
    beats_reserved <= BEAT_COUNT_W'(BEAT_ROOM) && !(beats_reserved == '0 && ftie_valid));
  results_within_room: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_done)
    results_reserved <= RESULT_COUNT_W'(RESULT_ROOM) && !(results_reserved == '0 && win_valid));
  issue_with_credit: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_done)
    issue |-> credit);
`endif

endmodule
