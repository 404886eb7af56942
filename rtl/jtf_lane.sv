// Filter lane with SEC-DED decode and two biquad sections over four interleaved segments.
module jtf_lane (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic enable,
  input  jtf_pkg::config_t cfg,
  input  logic [jtf_pkg::CODE_W-1:0] in_code,
  input  logic in_high,
  input  jtf_pkg::tag_t in_tag,
  output logic signed [15:0] out_sample,
  output logic out_saturated,
  output jtf_pkg::tag_t out_tag,
  output logic out_error,
  output logic corrected,
  output logic uncorrectable
);

  localparam int STAGES = 10;

  // CLOCK GATE
  // Reset opens the gate, so the valid bits clear while the lane is idle too. The sections
  // register digits and constants of the configuration in two steps, so enable must rise at
  // least two cycles before the first sample of a run reaches the inputs.
  logic lane_clk;

  jtf_clock_gate u_clock_gate (
    .clk(clk),
    .enable(enable | rst),
    .test_enable(scan_en),
    .gated_clk(lane_clk)
  );

  // TAG PIPELINE
  // Only the valid bits are reset. The rest of the tag travels as data.
  jtf_pkg::tag_t [STAGES-1:0] tag_q;        // tag_q[k] is registered at the lane's stage k + 1
  logic [STAGES-1:0] valid_q;
  logic [STAGES-1:1] error_q;               // uncorrectable read, from the check stage on

  always_ff @(posedge lane_clk) begin
    tag_q <= {tag_q[STAGES-2:0], in_tag};
  end

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[STAGES-2:0], in_tag.valid};
    end
  end

  // DECODE
  // The sample is corrected in the decode stage. The syndrome is classified one stage later,
  // which only delays the error flag and the counter pulses.
  logic signed [15:0] decoded;
  logic [6:0] syndrome;
  logic signed [15:0] sample_q;
  logic [6:0] syndrome_q;
  logic read_corrected;
  logic read_uncorrectable;

  jtf_secded_decode u_decode (
    .code(in_code),
    .high(in_high),
    .sample(decoded),
    .syndrome(syndrome)
  );

  always_ff @(posedge lane_clk) begin
    sample_q <= decoded;
    syndrome_q <= syndrome;
  end

  jtf_secded_check u_check (
    .syndrome(syndrome_q),
    .corrected(read_corrected),
    .uncorrectable(read_uncorrectable)
  );

  always_ff @(posedge lane_clk) begin
    error_q[1] <= read_uncorrectable;
    error_q[STAGES-1:2] <= error_q[STAGES-2:1];
  end

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      corrected <= 1'b0;
      uncorrectable <= 1'b0;
    end else begin
      corrected <= valid_q[0] && read_corrected;
      uncorrectable <= valid_q[0] && read_uncorrectable;
    end
  end

  // HIGH-PASS SECTION
  logic signed [23:0] highpass_y;

  jtf_highpass u_highpass (
    .clk(lane_clk),
    .coef_b0(cfg.hp_b0),
    .coef_c1(cfg.hp_c1),
    .coef_c2(cfg.hp_c2),
    .sample(sample_q),
    .first(valid_q[0] && tag_q[0].first),
    .valid(valid_q[0]),
    .last_valid(valid_q[3]),
    .next_first(in_tag.valid && in_tag.first),
    .result(highpass_y)
  );

  // LOW-PASS SECTION
  logic signed [23:0] lowpass_y;

  jtf_lowpass u_lowpass (
    .clk(lane_clk),
    .coef_b0(cfg.lp_b0),
    .coef_b1(cfg.lp_b1),
    .coef_b2(cfg.lp_b2),
    .coef_c1(cfg.lp_c1),
    .coef_c2(cfg.lp_c2),
    .shift(cfg.lp_shift),
    .sample(highpass_y),
    .first(valid_q[4] && tag_q[4].first),
    .valid(valid_q[4]),
    .last_valid(valid_q[7]),
    .next_first(valid_q[3] && tag_q[3].first),
    .result(lowpass_y)
  );

  // OUTPUT ROUNDING
  logic signed [24:0] rounded;
  logic signed [18:0] scaled;

  assign rounded = 25'(lowpass_y) + 25'sd32;
  assign scaled = 19'(rounded >>> 6);

  always_ff @(posedge lane_clk) begin
    if (scaled > 19'sd32767) begin
      out_sample <= 16'sh7fff;
    end else if (scaled < -19'sd32768) begin
      out_sample <= 16'sh8000;
    end else begin
      out_sample <= 16'(scaled);
    end
  end

  // SATURATION FLAG
  // Set beside out_sample where the limit compare replaced the rounded result.
  always_ff @(posedge lane_clk) begin
    out_saturated <= (scaled > 19'sd32767) || (scaled < -19'sd32768);
  end

  always_comb begin
    out_tag = tag_q[STAGES-1];
    out_tag.valid = valid_q[STAGES-1];
  end

  assign out_error = error_q[STAGES-1];

endmodule
