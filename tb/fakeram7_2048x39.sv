`timescale 1ns/1ps
module fakeram7_2048x39 (
  output logic [38:0] rd_out,
  input  logic [10:0] addr_in,
  input  logic        we_in,
  input  logic [38:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [38:0] memory [2048];
  int bank;

  initial bank = jtf_tb_log_pkg::register_bank($sformatf("%m"));

  // Read data is unknown after an edge without ce_in, as in the kit's model,
  // so the design must not use it.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
      jtf_tb_log_pkg::log_access(jtf_tb_log_pkg::now_ps(), bank, int'(addr_in), we_in,
                                 we_in ? wd_in : memory[addr_in]);
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
