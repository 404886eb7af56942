// Bank crossbar: column read requests, column clocks, read stations and lane select.
module jtf_xbar #(
  parameter int LANES = 2
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic enable,                                                  // filter phase
  input  logic [LANES-1:0][jtf_pkg::BANKS/4-1:0] request_column,
  input  logic [LANES-1:0][1:0] request_bank,
  input  logic [LANES-1:0][jtf_pkg::BANK_ADDR_W-1:0] request_address,
  input  logic [LANES-1:0] request_high,
  input  jtf_pkg::tag_t [LANES-1:0] request_tag,
  input  logic [jtf_pkg::BANKS/4-1:0] write_strobe,
  output logic [jtf_pkg::BANKS/4-1:0] port_clk,
  output logic [jtf_pkg::BANKS/4-1:0] sram_clk,
  output logic [jtf_pkg::BANKS-1:0] read_enable,
  output logic [jtf_pkg::BANKS/4-1:0][jtf_pkg::BANK_ADDR_W-1:0] read_address,
  input  logic [jtf_pkg::BANKS-1:0][jtf_pkg::CODE_W-1:0] read_data,
  output logic [LANES-1:0][jtf_pkg::CODE_W-1:0] lane_code,
  output logic [LANES-1:0] lane_high,
  output jtf_pkg::tag_t [LANES-1:0] lane_tag
);

  localparam int COLUMNS = jtf_pkg::BANKS / 4;
  localparam int COLUMN_W = $clog2(COLUMNS);
  localparam int ADDR_W = jtf_pkg::BANK_ADDR_W;
  localparam int CODE_W = jtf_pkg::CODE_W;

  localparam int TAG_STAGES = 5;             // column request to column register

  logic [COLUMNS-1:0][CODE_W-1:0] band_data;

  // COLUMNS
  for (genvar column = 0; column < COLUMNS; column++) begin : gen_column
    logic [LANES-1:0] hit;
    logic [3:0] next_read;
    logic [ADDR_W-1:0] next_address;
    logic [3:0] column_read;
    logic [3:0] bank_read;
    logic [3:0] data_bank;
    logic south_select;
    logic capture_valid;
    logic column_valid;
    logic sram_enable;
    logic station_clk;
    logic [CODE_W-1:0] north_capture;
    logic [CODE_W-1:0] south_capture;
    logic [CODE_W-1:0] column_data;
    logic [CODE_W-1:0] band_station;

    // REQUEST
    always_comb begin
      next_read = '0;
      next_address = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        hit[lane] = request_column[lane][column];
        next_read = next_read | (hit[lane] ? 4'b0001 << request_bank[lane] : 4'b0000);
        next_address = next_address | (hit[lane] ? request_address[lane] : '0);
      end
    end

    // COLUMN CONTROL
    always_ff @(posedge clk) begin
      if (rst) begin
        column_read <= '0;
        bank_read <= '0;
        data_bank <= '0;
        south_select <= 1'b0;
        capture_valid <= 1'b0;
        column_valid <= 1'b0;
        sram_enable <= 1'b0;
      end
      else begin
        column_read <= next_read;
        bank_read <= column_read;
        data_bank <= bank_read;
        south_select <= data_bank[2] | data_bank[3];
        capture_valid <= |data_bank;
        column_valid <= capture_valid;
        sram_enable <= (|column_read) | write_strobe[column];
      end
    end

    always_ff @(posedge clk) begin
      read_address[column] <= next_address;
    end

    assign read_enable[4 * column +: 4] = column_read;

    // COLUMN CLOCKS
    jtf_clock_gate u_port_gate (
      .clk(clk),
      .enable((|column_read) | write_strobe[column] | rst),
      .test_enable(scan_en),
      .gated_clk(port_clk[column])
    );

    jtf_clock_gate u_sram_gate (
      .clk(clk),
      .enable(sram_enable | rst),
      .test_enable(scan_en),
      .gated_clk(sram_clk[column])
    );

    jtf_clock_gate u_station_gate (
      .clk(clk),
      .enable((|data_bank) | capture_valid | column_valid | rst),
      .test_enable(scan_en),
      .gated_clk(station_clk)
    );

    // READ STATIONS
    always_ff @(posedge station_clk) begin
      north_capture <= data_bank[1] ? read_data[4 * column + 1] : read_data[4 * column];
      south_capture <= data_bank[3] ? read_data[4 * column + 3] : read_data[4 * column + 2];
      column_data <= south_select ? south_capture : north_capture;
      band_station <= column_data;
    end

    assign band_data[column] = band_station;
  end

  // LANE PIPELINE
  logic lane_clk;
  logic [LANES-1:0][COLUMN_W-1:0] request_index;
  jtf_pkg::tag_t [TAG_STAGES-1:0][LANES-1:0] tag_stage;
  logic [TAG_STAGES-1:0][LANES-1:0] high_stage;
  logic [TAG_STAGES-1:0][LANES-1:0][COLUMN_W-1:0] index_stage;
  logic [LANES-1:0][COLUMNS-1:0] select;
  logic [LANES-1:0] select_high;
  jtf_pkg::tag_t [LANES-1:0] select_tag;

  jtf_clock_gate u_lane_gate (
    .clk(clk),
    .enable(enable | rst),
    .test_enable(scan_en),
    .gated_clk(lane_clk)
  );

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      request_index[lane] = '0;
      for (int column = 0; column < COLUMNS; column++) begin
        request_index[lane] = request_index[lane] | (request_column[lane][column] ? COLUMN_W'(column) : '0);
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    tag_stage[0] <= request_tag;
    high_stage[0] <= request_high;
    index_stage[0] <= request_index;
    for (int stage = 1; stage < TAG_STAGES; stage++) begin
      tag_stage[stage] <= tag_stage[stage - 1];
      high_stage[stage] <= high_stage[stage - 1];
      index_stage[stage] <= index_stage[stage - 1];
    end
    if (rst) begin
      for (int stage = 0; stage < TAG_STAGES; stage++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          tag_stage[stage][lane].valid <= 1'b0;
        end
      end
    end
  end

  // LANE SELECT
  // The column select is decoded one stage ahead, which leaves an AND-OR of the band stations
  // in front of the lane register.
  always_ff @(posedge lane_clk) begin
    select_tag <= tag_stage[TAG_STAGES - 1];
    select_high <= high_stage[TAG_STAGES - 1];
    for (int lane = 0; lane < LANES; lane++) begin
      select[lane] <= tag_stage[TAG_STAGES - 1][lane].valid ? COLUMNS'(1) << index_stage[TAG_STAGES - 1][lane] : '0;
    end
    if (rst) begin
      for (int lane = 0; lane < LANES; lane++) begin
        select_tag[lane].valid <= 1'b0;
        select[lane] <= '0;
      end
    end
  end

  logic [LANES-1:0][CODE_W-1:0] selected_code;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      selected_code[lane] = '0;
      for (int column = 0; column < COLUMNS; column++) begin
        selected_code[lane] = selected_code[lane] | (select[lane][column] ? band_data[column] : '0);
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    lane_tag <= select_tag;
    lane_high <= select_high;
    lane_code <= selected_code;
    if (rst) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_tag[lane].valid <= 1'b0;
      end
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

  for (genvar column = 0; column < COLUMNS; column++) begin : gen_check
    always_ff @(posedge clk) begin
      if (rst === 1'b0 && reset_done) begin
        assert ($onehot0(gen_column[column].hit))
        else $error("column %0d serves lanes %b in one cycle", column, gen_column[column].hit);
      end
    end
  end
`endif

endmodule
