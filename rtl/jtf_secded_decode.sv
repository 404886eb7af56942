// SEC-DED (39,32) syndrome and correction of the sample half that is read.
module jtf_secded_decode (
  input  logic [jtf_pkg::CODE_W-1:0] code,
  input  logic high,                        // 1: sample in data bits 31:16
  output logic signed [15:0] sample,
  output logic [6:0] syndrome
);

  // COLUMNS
  // Data bit i has the i-th 7-bit value with three bits set, in increasing order.
  function automatic logic [6:0] data_column(int index);
    int found;
    found = 0;
    for (int value = 0; value < 128; value++) begin
      if ($countones(value) == 3) begin
        if (found == index) begin
          return 7'(value);
        end
        found++;
      end
    end
    return 7'd0;
  endfunction

  function automatic logic [6:0] code_column(int bit_index);
    if (bit_index < 32) begin
      return data_column(bit_index);
    end
    return 7'(1 << (bit_index - 32));
  endfunction

  // SYNDROME
  always_comb begin
    syndrome = '0;
    for (int i = 0; i < jtf_pkg::CODE_W; i++) begin
      if (code[i]) begin
        syndrome = syndrome ^ code_column(i);
      end
    end
  end

  // CORRECTION OF THE SELECTED HALF
  // A syndrome that matches no column leaves the data as read.
  logic [15:0] flip;
  logic [15:0] read_half;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      if (high) begin
        flip[i] = syndrome == code_column(i + 16);
      end else begin
        flip[i] = syndrome == code_column(i);
      end
    end
  end

  assign read_half = high ? code[31:16] : code[15:0];
  assign sample = signed'(read_half ^ flip);

endmodule
