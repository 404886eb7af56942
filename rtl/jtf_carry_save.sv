// Carry-save reduction of several rows to a few by levels of 3:2 compressors.
module jtf_carry_save #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8,
  parameter int OUT_ROWS = 2
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows_in,
  output logic [OUT_ROWS-1:0][WIDTH-1:0] rows_out
);

  // Row count after a number of levels: each group of three rows becomes two.
  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > OUT_ROWS) begin
      count = count - count / 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();
  localparam int FINAL_ROWS = rows_after(LEVELS);

  for (genvar l = 0; l <= LEVELS; l++) begin : level
    localparam int COUNT = rows_after(l);
    logic [WIDTH-1:0] row [COUNT];

    if (l == 0) begin : inputs
      for (genvar r = 0; r < COUNT; r++) begin : copy
        assign row[r] = rows_in[r];
      end
    end else begin : compress
      localparam int ABOVE = rows_after(l - 1);
      localparam int GROUPS = ABOVE / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : group
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;

        assign a = level[l - 1].row[3 * g];
        assign b = level[l - 1].row[3 * g + 1];
        assign c = level[l - 1].row[3 * g + 2];
        assign row[2 * g] = a ^ b ^ c;
        assign row[2 * g + 1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar r = 3 * GROUPS; r < ABOVE; r++) begin : pass
        assign row[2 * GROUPS + r - 3 * GROUPS] = level[l - 1].row[r];
      end
    end
  end

  for (genvar r = 0; r < OUT_ROWS; r++) begin : result
    if (r < FINAL_ROWS) begin : used
      assign rows_out[r] = level[LEVELS].row[r];
    end else begin : empty
      assign rows_out[r] = '0;
    end
  end

endmodule
