// Serial integer square root that takes two radicand bits per cycle.
module jtf_isqrt #(
  parameter int WIDTH = 40                     // radicand bits, even
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic start,                          // ignored while busy
  input  logic [WIDTH-1:0] radicand,
  output logic busy,
  output logic done,                           // root is valid from here until the next start
  output logic [WIDTH/2-1:0] root
);

  localparam int ROOT_W = WIDTH / 2;
  localparam int STEP_W = $clog2(ROOT_W);
  localparam logic [STEP_W-1:0] LAST_STEP = STEP_W'(ROOT_W - 1);

  logic begin_root;
  logic root_clk;
  logic [STEP_W-1:0] step;
  logic [WIDTH-1:0] pending_bits;              // radicand bits not yet taken, highest pair on top
  logic [ROOT_W:0] remainder;
  logic [ROOT_W+2:0] partial;
  logic [ROOT_W+2:0] trial;
  logic [ROOT_W+2:0] difference;
  logic fits;

  assign begin_root = start && !busy;

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      step <= '0;
    end
    else begin
      done <= busy && step == LAST_STEP;
      if (begin_root) begin
        busy <= 1'b1;
        step <= '0;
      end
      else if (busy) begin
        busy <= step != LAST_STEP;
        step <= step + 1'b1;
      end
    end
  end

  // ONE RESULT BIT
  assign partial = {remainder, pending_bits[WIDTH-1 -: 2]};
  assign trial = {1'b0, root, 2'b01};
  assign difference = partial - trial;
  assign fits = !difference[ROOT_W+2];

  // DATAPATH
  jtf_clock_gate u_root_gate (
    .clk(clk),
    .enable(begin_root || busy || rst),
    .test_enable(scan_en),
    .gated_clk(root_clk)
  );

  always_ff @(posedge root_clk) begin
    if (begin_root) begin
      pending_bits <= radicand;
      remainder <= '0;
      root <= '0;
    end
    else begin
      pending_bits <= pending_bits << 2;
      remainder <= fits ? difference[ROOT_W:0] : partial[ROOT_W:0];
      root <= {root[ROOT_W-2:0], fits};
    end
  end

endmodule
