// Classification of a SEC-DED (39,32) syndrome as a corrected or an uncorrectable read.
module jtf_secded_check (
  input  logic [6:0] syndrome,
  output logic corrected,
  output logic uncorrectable
);

  // A single-bit error has the syndrome of a check bit (one bit set) or of a data bit
  // (three bits set, except the three largest such values, which no data bit uses).
  logic [2:0] weight;
  logic single_bit;

  assign weight = 3'($countones(syndrome));
  assign single_bit = weight == 3'd1
                   || (weight == 3'd3 && syndrome != 7'd100 && syndrome != 7'd104 && syndrome != 7'd112);
  assign corrected = single_bit;
  assign uncorrectable = syndrome != 7'd0 && !single_bit;

endmodule
