// One record bank: the SRAM macro and its input registers at the macro pins.
module jtf_bank (
  input  logic clk,
  input  logic port_clk,                                  // column gate, open for an access at the next edge
  input  logic sram_clk,                                  // column gate, open while the column is accessed
  input  logic rst,
  input  logic write_enable,
  input  logic [jtf_pkg::BANK_ADDR_W-1:0] write_address,
  input  logic [jtf_pkg::CODE_W-1:0] write_data,
  input  logic read_enable,
  input  logic [jtf_pkg::BANK_ADDR_W-1:0] read_address,
  output logic [jtf_pkg::CODE_W-1:0] read_data
);

  logic chip_enable;
  logic write_select;
  logic [jtf_pkg::BANK_ADDR_W-1:0] address;
  logic [jtf_pkg::CODE_W-1:0] data;

  // ENABLES
  // These run on the free clock so that they fall back to zero after every access.
  always_ff @(posedge clk) begin
    if (rst) begin
      chip_enable <= 1'b0;
      write_select <= 1'b0;
    end
    else begin
      chip_enable <= write_enable | read_enable;
      write_select <= write_enable;
    end
  end

  // ADDRESS AND WRITE DATA
  always_ff @(posedge port_clk) begin
    address <= write_enable ? write_address : read_address;
    data <= write_data;
  end

  // MACRO
  fakeram7_2048x39 u_sram (
    .rd_out(read_data),
    .addr_in(address),
    .we_in(write_select),
    .wd_in(data),
    .clk(sram_clk),
    .ce_in(chip_enable)
  );

endmodule
