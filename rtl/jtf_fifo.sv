// Flop FIFO whose output register drives a valid/ready port.
module jtf_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 16                     // storage entries, a power of two
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic write,
  input  logic [WIDTH-1:0] write_data,
  output logic out_valid,
  input  logic out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int POINTER_W = $clog2(DEPTH);

  // POINTERS
  logic [POINTER_W:0] write_pointer;
  logic [POINTER_W:0] read_pointer;
  logic empty;
  logic full;
  logic load;

  assign empty = write_pointer == read_pointer;
  assign full = write_pointer == {~read_pointer[POINTER_W], read_pointer[POINTER_W-1:0]};
  assign load = !empty && (!out_valid || out_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      out_valid <= 1'b0;
    end
    else begin
      if (write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (load) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (load) begin
        out_valid <= 1'b1;
      end
      else if (out_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

  // STORAGE
  logic [WIDTH-1:0] storage [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] value;

    jtf_clock_gate u_entry_gate (
      .clk(clk),
      .enable((write && write_pointer[POINTER_W-1:0] == entry) || rst),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= write_data;
    end

    assign storage[entry] = value;
  end

  // OUTPUT REGISTER
  logic out_clk;

  jtf_clock_gate u_out_gate (
    .clk(clk),
    .enable(load || rst),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= storage[read_pointer[POINTER_W-1:0]];
  end

  // CHECKS
`ifndef SYNTHESIS
  // A random start state need not be reachable, so the checks wait for the first reset to end.
  // rst counts as a reset once it has held for 32 cycles. A random start can raise it for one
  // pclk period and the synchronizer stages at most, and the shortest reset holds it for five
  // pclk periods.
  int unsigned reset_cycles;
  logic reset_done;

  initial begin
    reset_cycles = 0;
    reset_done = 1'b0;
  end

  always @(posedge clk) begin
    if (rst === 1'b1) begin
      reset_cycles <= reset_cycles + 1;
    end else begin
      reset_cycles <= 0;
    end
    if (reset_cycles >= 32) begin
      reset_done <= 1'b1;
    end
  end

  no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_done)
    write |-> !full || load);
`endif

endmodule
