// Radix-4 Booth partial-product rows of a multiplicand, and the constant that they leave out.
module jtf_booth_rows #(
  parameter int DIGITS = 12,
  parameter int MULT_W = 24,
  parameter int SHIFT = 0,                  // weight of the lowest row
  parameter int WIDTH = 57
) (
  input  logic [DIGITS-1:0] one,
  input  logic [DIGITS-1:0] two,
  input  logic [DIGITS-1:0] neg,
  input  logic signed [MULT_W-1:0] multiplicand,
  output logic [DIGITS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0] offset           // to be added once for all rows
);

  localparam int ROW_W = MULT_W + 1;

  // Every row is stored with its sign bit inverted, which adds 2^(ROW_W-1) at its weight.
  function automatic logic [WIDTH-1:0] sign_bias();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int i = 0; i < DIGITS; i++) begin
      if (ROW_W - 1 + 2 * i + SHIFT < WIDTH) begin
        total = total + (WIDTH'(1) << (ROW_W - 1 + 2 * i + SHIFT));
      end
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] SIGN_BIAS = sign_bias();

  // ROWS
  logic [ROW_W-1:0] single;
  logic [ROW_W-1:0] double;

  assign single = {multiplicand[MULT_W-1], multiplicand};
  assign double = {multiplicand, 1'b0};

  for (genvar i = 0; i < DIGITS; i++) begin : digit
    logic [ROW_W-1:0] pick;
    logic [ROW_W-1:0] flip;
    logic [WIDTH-1:0] placed;

    assign pick = ({ROW_W{one[i]}} & single) | ({ROW_W{two[i]}} & double);
    assign flip = pick ^ {ROW_W{neg[i]}};
    assign placed = WIDTH'({~flip[ROW_W-1], flip[ROW_W-2:0]});
    assign rows[i] = placed << (2 * i + SHIFT);
  end

  // LEFT-OUT CONSTANT
  // A negative row is the complement of its magnitude, so its +1 is added here.
  logic [WIDTH-1:0] increments;

  always_comb begin
    increments = '0;
    for (int i = 0; i < DIGITS; i++) begin
      if (2 * i + SHIFT < WIDTH) begin
        increments[2 * i + SHIFT] = neg[i];
      end
    end
  end

  assign offset = increments - SIGN_BIAS;

endmodule
