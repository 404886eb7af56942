`timescale 1ns/1ps
module jtf_scan_tb;

  localparam int CHAINS = 16;
  localparam realtime SHIFT_PERIOD = 10ns;
  localparam int EXTRA_BITS = 256;

  // CLOCKS
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #(SHIFT_PERIOD / 2) clk = ~clk;
  always #(SHIFT_PERIOD / 2) pclk = ~pclk;

  // DESIGN
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [127:0] ftie_data;
  logic [63:0] win_data;
  logic [31:0] prdata;
  logic tie_ready;
  logic ftie_valid;
  logic win_valid;
  logic pready;
  logic pslverr;
  logic irq;

  jtf dut (
    .clk(clk),
    .rst_n(1'b1),
    .tie_valid(1'b0),
    .tie_ready(tie_ready),
    .tie_data('0),
    .ftie_valid(ftie_valid),
    .ftie_ready(1'b0),
    .ftie_data(ftie_data),
    .win_valid(win_valid),
    .win_ready(1'b0),
    .win_data(win_data),
    .pclk(pclk),
    .presetn(1'b1),
    .paddr('0),
    .psel(1'b0),
    .penable(1'b0),
    .pwrite(1'b0),
    .pwdata('0),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .irq(irq),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CHAINS FROM THE NETLIST
  int length [CHAINS];
  bit inverts [CHAINS];
  int longest = 0;

  task automatic read_chains();
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("chain_inverts_%0d=%%d", chain), inverts[chain])) begin
        $fatal(1, "chain %0d: no length or polarity given", chain);
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
  endtask

  // PATTERN
  // Each chain gets its own pseudo-random sequence, so chains that are
  // swapped or joined do not return their own pattern.
  bit pattern [CHAINS][$];
  logic [31:0] state [CHAINS];

  function automatic bit next_bit(int chain);
    state[chain] = {state[chain][30:0], state[chain][31] ^ state[chain][21] ^ state[chain][1] ^ state[chain][0]};
    return state[chain][0];
  endfunction

  // SHIFT
  // pattern[k][n] is taken by the first flop at rising edge n + 1, so after
  // edge n the chain output holds pattern[k][n - length], inverted when the
  // chain inverts.
  int errors [CHAINS];
  int checked [CHAINS];

  initial begin
    int cycles;

    read_chains();
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
      pattern[chain].push_back(next_bit(chain));
      scan_in[chain] = pattern[chain][0];
    end

    cycles = longest + EXTRA_BITS;
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= length[chain]) begin
          logic expected;
          expected = pattern[chain][edge_count - length[chain]] ^ inverts[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 4)
              $display("chain %0d: after edge %0d scan_out is %b, expected %b", chain, edge_count,
                       scan_out[chain], expected);
            errors[chain]++;
          end
        end
        pattern[chain].push_back(next_bit(chain));
        scan_in[chain] = pattern[chain][edge_count];
      end
    end

    // RESULT
    begin
      int passed;
      int failed;
      passed = 0;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("chain %2d  %5d flops  %4d bits checked  %4d wrong", chain, length[chain], checked[chain],
                 errors[chain]);
        if (errors[chain] == 0 && checked[chain] >= EXTRA_BITS)
          passed++;
        else
          failed++;
      end
      $display("scan: %0d passed, %0d failed", passed, failed);
      if (failed > 0)
        $fatal(1, "%0d scan chains do not return their pattern", failed);
    end
    $finish;
  end

endmodule
