// Jitter-transfer filter engine, top level.
module jtf #(
  parameter int LANES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic tie_valid,
  output logic tie_ready,
  input  logic [127:0] tie_data,
  output logic ftie_valid,
  input  logic ftie_ready,
  output logic [127:0] ftie_data,
  output logic win_valid,
  input  logic win_ready,
  output logic [63:0] win_data,
  input  logic pclk,
  input  logic presetn,
  input  logic [11:0] paddr,
  input  logic psel,
  input  logic penable,
  input  logic pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic pready,
  output logic pslverr,
  output logic irq,
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,          // chains are stitched in layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  localparam int BANKS = jtf_pkg::BANKS;
  localparam int COLUMNS = BANKS / 4;
  localparam int ADDR_W = jtf_pkg::BANK_ADDR_W;
  localparam int CODE_W = jtf_pkg::CODE_W;

  assign scan_out = '0;

  // REGISTERS AND RESET
  logic rst;
  jtf_pkg::config_t cfg;
  logic start;
  logic done;
  logic [31:0] corrected_count;
  logic [31:0] uncorrected_count;
  logic [31:0] run_cycles;
  logic [jtf_pkg::SATURATED_W-1:0] saturated_count;

  jtf_regs #(
    .LANES(LANES)
  ) u_regs (
    .pclk(pclk),
    .presetn(presetn),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .irq(irq),
    .clk(clk),
    .rst_n(rst_n),
    .rst(rst),
    .cfg(cfg),
    .start(start),
    .done(done),
    .corrected_count(corrected_count),
    .uncorrected_count(uncorrected_count),
    .run_cycles(run_cycles),
    .saturated_count(saturated_count)
  );

  // SEQUENCER
  logic [LANES-1:0][COLUMNS-1:0] request_column;
  logic [LANES-1:0][1:0] request_bank;
  logic [LANES-1:0][ADDR_W-1:0] request_address;
  logic [LANES-1:0] request_high;
  jtf_pkg::tag_t [LANES-1:0] request_tag;
  logic credit;
  logic idle;
  logic issue;
  logic issue_beat;
  logic issue_window_end;
  logic filter_active;
  logic [LANES-1:0] corrected;
  logic [LANES-1:0] uncorrectable;
  logic [LANES-1:0] saturated;

  jtf_seq #(
    .LANES(LANES)
  ) u_seq (
    .clk(clk),
    .rst(rst),
    .cfg(cfg),
    .start(start),
    .done(done),
    .tie_valid(tie_valid),
    .tie_ready(tie_ready),
    .request_column(request_column),
    .request_bank(request_bank),
    .request_address(request_address),
    .request_high(request_high),
    .request_tag(request_tag),
    .credit(credit),
    .idle(idle),
    .issue(issue),
    .issue_beat(issue_beat),
    .issue_window_end(issue_window_end),
    .filter_active(filter_active),
    .corrected(corrected),
    .uncorrectable(uncorrectable),
    .saturated(saturated),
    .corrected_count(corrected_count),
    .uncorrected_count(uncorrected_count),
    .run_cycles(run_cycles),
    .saturated_count(saturated_count)
  );

  // WRITE BUS
  logic [COLUMNS-1:0] write_strobe;
  logic [ADDR_W-1:0] write_address;
  logic [3:0][CODE_W-1:0] write_data;

  jtf_west u_west (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cfg(cfg),
    .start(start),
    .tie_valid(tie_valid),
    .tie_ready(tie_ready),
    .tie_data(tie_data),
    .write_strobe(write_strobe),
    .write_address(write_address),
    .write_data(write_data)
  );

  // CROSSBAR
  logic [COLUMNS-1:0] port_clk;
  logic [COLUMNS-1:0] sram_clk;
  logic [BANKS-1:0] read_enable;
  logic [COLUMNS-1:0][ADDR_W-1:0] read_address;
  logic [BANKS-1:0][CODE_W-1:0] read_data;
  logic [LANES-1:0][CODE_W-1:0] lane_code;
  logic [LANES-1:0] lane_high;
  jtf_pkg::tag_t [LANES-1:0] lane_in_tag;

  jtf_xbar #(
    .LANES(LANES)
  ) u_xbar (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .enable(filter_active),
    .request_column(request_column),
    .request_bank(request_bank),
    .request_address(request_address),
    .request_high(request_high),
    .request_tag(request_tag),
    .write_strobe(write_strobe),
    .port_clk(port_clk),
    .sram_clk(sram_clk),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data),
    .lane_code(lane_code),
    .lane_high(lane_high),
    .lane_tag(lane_in_tag)
  );

  // BANKS
  // Bank 4q + i sits in column q and stores word i of every beat written to that column.
  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
    jtf_bank u_bank (
      .clk(clk),
      .port_clk(port_clk[bank / 4]),
      .sram_clk(sram_clk[bank / 4]),
      .rst(rst),
      .write_enable(write_strobe[bank / 4]),
      .write_address(write_address),
      .write_data(write_data[bank % 4]),
      .read_enable(read_enable[bank]),
      .read_address(read_address[bank / 4]),
      .read_data(read_data[bank])
    );
  end

  // LANES AND REDUCERS
  logic [LANES-1:0][15:0] lane_sample;
  jtf_pkg::tag_t [LANES-1:0] lane_out_tag;
  logic [LANES-1:0] lane_error;
  logic [LANES-1:0] lane_saturated;
  logic [LANES-1:0] result_valid;
  logic [LANES-1:0][63:0] result_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    jtf_lane u_lane (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .enable(filter_active),
      .cfg(cfg),
      .in_code(lane_code[lane]),
      .in_high(lane_high[lane]),
      .in_tag(lane_in_tag[lane]),
      .out_sample(lane_sample[lane]),
      .out_tag(lane_out_tag[lane]),
      .out_saturated(lane_saturated[lane]),
      .out_error(lane_error[lane]),
      .corrected(corrected[lane]),
      .uncorrectable(uncorrectable[lane])
    );

    jtf_reduce u_reduce (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .enable(filter_active),
      .window(cfg.window),
      .in_sample(lane_sample[lane]),
      .in_tag(lane_out_tag[lane]),
      .in_error(lane_error[lane]),
      .result_valid(result_valid[lane]),
      .result_data(result_data[lane])
    );

    // A limited sample counts when the east port delivers it: valid and outside the warm-up.
    assign saturated[lane] = lane_saturated[lane] & lane_out_tag[lane].valid & ~lane_out_tag[lane].warmup;
  end

  // EAST PORT
  jtf_east #(
    .LANES(LANES)
  ) u_east (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .lane_sample(lane_sample),
    .lane_tag(lane_out_tag),
    .result_valid(result_valid),
    .result_data(result_data),
    .issue(issue),
    .issue_beat(issue_beat),
    .issue_window_end(issue_window_end),
    .credit(credit),
    .idle(idle),
    .ftie_valid(ftie_valid),
    .ftie_ready(ftie_ready),
    .ftie_data(ftie_data),
    .win_valid(win_valid),
    .win_ready(win_ready),
    .win_data(win_data)
  );

endmodule
