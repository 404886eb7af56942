// West record port: input register, SEC-DED encoding, error injection and the write bus.
module jtf_west (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  jtf_pkg::config_t cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic start,
  input  logic tie_valid,
  input  logic tie_ready,
  input  logic [127:0] tie_data,
  output logic [jtf_pkg::BANKS/4-1:0] write_strobe,         // one column per beat
  output logic [jtf_pkg::BANK_ADDR_W-1:0] write_address,
  output logic [3:0][jtf_pkg::CODE_W-1:0] write_data         // word i goes to bank i of the column
);

  localparam int COLUMNS = jtf_pkg::BANKS / 4;
  localparam int ADDR_W = jtf_pkg::BANK_ADDR_W;
  localparam int CODE_W = jtf_pkg::CODE_W;
  localparam int BEAT_W = $clog2(jtf_pkg::CAPTURE_BEATS);

  // CLOCK GATES
  logic input_clk;
  logic encode_clk;
  logic first_station_clk;
  logic second_station_clk;
  logic input_valid;
  logic [COLUMNS-1:0] encode_strobe;
  logic [COLUMNS-1:0] first_station_strobe;

  jtf_clock_gate u_input_gate (
    .clk(clk),
    .enable(tie_ready | rst),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  jtf_clock_gate u_encode_gate (
    .clk(clk),
    .enable(input_valid | rst),
    .test_enable(scan_en),
    .gated_clk(encode_clk)
  );

  jtf_clock_gate u_first_station_gate (
    .clk(clk),
    .enable((|encode_strobe) | rst),
    .test_enable(scan_en),
    .gated_clk(first_station_clk)
  );

  jtf_clock_gate u_second_station_gate (
    .clk(clk),
    .enable((|first_station_strobe) | rst),
    .test_enable(scan_en),
    .gated_clk(second_station_clk)
  );

  // INPUT REGISTER
  logic [127:0] input_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end
    else begin
      input_valid <= tie_valid & tie_ready;
    end
  end

  always_ff @(posedge input_clk) begin
    input_data <= tie_data;
  end

  // BEAT COUNTER
  logic [BEAT_W-1:0] beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat <= '0;
    end
    else if (start) begin
      beat <= '0;
    end
    else if (input_valid) begin
      beat <= beat + 1'b1;
    end
  end

  // ENCODING AND ERROR INJECTION
  logic [3:0][CODE_W-1:0] injected_code;

  for (genvar word = 0; word < 4; word++) begin : gen_word
    logic [15:0] word_address;
    logic [CODE_W-1:0] code;
    logic [CODE_W-1:0] first_mask;
    logic [CODE_W-1:0] second_mask;

    jtf_secded_encode u_encode (
      .data(input_data[32 * word +: 32]),
      .code(code)
    );

    assign word_address = {beat, 2'(word)};
    assign first_mask = (cfg.inj0_enable && cfg.inj0_word == word_address) ? cfg.inj0_mask : '0;
    assign second_mask = (cfg.inj1_enable && cfg.inj1_word == word_address) ? cfg.inj1_mask : '0;
    assign injected_code[word] = code ^ first_mask ^ second_mask;
  end

  // ENCODE REGISTER
  logic [ADDR_W-1:0] encode_address;
  logic [3:0][CODE_W-1:0] encode_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      encode_strobe <= '0;
    end
    else begin
      encode_strobe <= COLUMNS'(input_valid) << beat[BEAT_W-1:ADDR_W];
    end
  end

  always_ff @(posedge encode_clk) begin
    encode_address <= beat[ADDR_W-1:0];
    encode_data <= injected_code;
  end

  // BAND STATIONS
  logic [ADDR_W-1:0] first_station_address;
  logic [3:0][CODE_W-1:0] first_station_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_station_strobe <= '0;
      write_strobe <= '0;
    end
    else begin
      first_station_strobe <= encode_strobe;
      write_strobe <= first_station_strobe;
    end
  end

  always_ff @(posedge first_station_clk) begin
    first_station_address <= encode_address;
    first_station_data <= encode_data;
  end

  always_ff @(posedge second_station_clk) begin
    write_address <= first_station_address;
    write_data <= first_station_data;
  end

endmodule
