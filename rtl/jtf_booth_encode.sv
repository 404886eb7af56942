// Radix-4 Booth digits of a coefficient, as magnitude selects and a sign.
module jtf_booth_encode #(
  parameter int COEF_W = 24,
  parameter bit NEGATE = 1'b0               // digits of minus the coefficient
) (
  input  logic signed [COEF_W-1:0] coef,
  output logic [COEF_W/2-1:0] one,
  output logic [COEF_W/2-1:0] two,
  output logic [COEF_W/2-1:0] neg
);

  localparam int DIGITS = COEF_W / 2;

  logic [COEF_W:0] bits;
  logic [DIGITS-1:0] negative;
  logic [DIGITS-1:0] positive;

  assign bits = {coef, 1'b0};

  always_comb begin
    for (int i = 0; i < DIGITS; i++) begin
      one[i] = bits[2 * i + 1] ^ bits[2 * i];
      two[i] = (bits[2 * i + 2] && !bits[2 * i + 1] && !bits[2 * i])
            || (!bits[2 * i + 2] && bits[2 * i + 1] && bits[2 * i]);
      negative[i] = bits[2 * i + 2] && !(bits[2 * i + 1] && bits[2 * i]);
      positive[i] = !bits[2 * i + 2] && (bits[2 * i + 1] || bits[2 * i]);
    end
  end

  assign neg = NEGATE ? positive : negative;

endmodule
