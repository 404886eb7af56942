// SEC-DED (39,32) encoder with odd-weight check columns.
module jtf_secded_encode (
  input  logic [31:0] data,
  output logic [38:0] code
);

  // COLUMN TABLE
  // Data bit i takes the i-th 7-bit value, in increasing order, that has exactly three bits set.
  function automatic logic [6:0] column(input int data_bit);
    int found;
    column = '0;
    found = 0;
    for (int value = 0; value < 128; value++) begin
      if ($countones(7'(value)) == 3) begin
        if (found == data_bit) begin
          column = 7'(value);
        end
        found++;
      end
    end
  endfunction

  function automatic logic [31:0] check_mask(input logic [2:0] check);
    logic [6:0] data_column;
    for (int data_bit = 0; data_bit < 32; data_bit++) begin
      data_column = column(data_bit);
      check_mask[data_bit] = data_column[check];
    end
  endfunction

  // CODEWORD
  assign code[31:0] = data;

  for (genvar check = 0; check < 7; check++) begin : gen_check
    localparam logic [31:0] MASK = check_mask(3'(check));
    assign code[32 + check] = ^(data & MASK);
  end

endmodule
