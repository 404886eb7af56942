`timescale 1ns/1ps
module jtf_xprop_tb;

  localparam realtime CLK_PERIOD = 0.8ns;
  localparam realtime PCLK_PERIOD = 10ns;
  localparam int RESET_PCLK_PERIODS = 5;      // minimum length of either reset
  localparam int CAPTURE_BEATS = 16384;
  localparam int IDLE_CYCLES = 4000;
  localparam int DONE_TIMEOUT_CYCLES = 4000;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_WARMUP = 12'h014;
  localparam logic [11:0] ADDR_RUN_CYCLES = 12'h078;

  // CLOCKS
  // Both clocks start low at time zero and every register starts unknown.
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  // DESIGN
  logic rst_n;
  logic presetn;
  logic tie_valid;
  logic tie_ready;
  logic [127:0] tie_data;
  logic ftie_valid;
  logic ftie_ready;
  logic [127:0] ftie_data;
  logic win_valid;
  logic win_ready;
  logic [63:0] win_data;
  logic [11:0] paddr;
  logic psel;
  logic penable;
  logic pwrite;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic irq;
  logic [15:0] scan_out;

  jtf dut (
    .clk(clk),
    .rst_n(rst_n),
    .tie_valid(tie_valid),
    .tie_ready(tie_ready),
    .tie_data(tie_data),
    .ftie_valid(ftie_valid),
    .ftie_ready(ftie_ready),
    .ftie_data(ftie_data),
    .win_valid(win_valid),
    .win_ready(win_ready),
    .win_data(win_data),
    .pclk(pclk),
    .presetn(presetn),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .irq(irq),
    .scan_en(1'b0),
    .scan_in('x),
    .scan_out(scan_out)
  );

  // UNKNOWN OUTPUT MONITOR
  // Outputs are sampled in the middle of each cycle of their own clock, from
  // the release of the resets to the end of the run.
  localparam int OUTPUTS = 7;
  localparam string OUTPUT_NAMES [OUTPUTS] = '{"tie_ready", "ftie_valid", "win_valid", "pready", "pslverr",
                                               "irq", "prdata"};
  bit checking = 1'b0;
  int samples [OUTPUTS];
  int unknown [OUTPUTS];

  function automatic void sample(int index, logic [31:0] value);
    samples[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] < 4)
        $display("%t: %s is unknown (%b)", $realtime, OUTPUT_NAMES[index], value);
      unknown[index]++;
    end
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      sample(0, 32'(tie_ready));
      sample(1, 32'(ftie_valid));
      sample(2, 32'(win_valid));
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      sample(3, 32'(pready));
      sample(4, 32'(pslverr));
      sample(5, 32'(irq));
      if (psel === 1'b1 && pready === 1'b1)
        sample(6, prdata);
    end
  end

  // APB REQUESTER
  // Address, direction and write data are unknown outside a transfer.
  task automatic apb_idle();
    psel <= 1'b0;
    penable <= 1'b0;
    paddr <= 'x;
    pwrite <= 1'bx;
    pwdata <= 'x;
  endtask

  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    @(posedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    paddr <= address;
    pwrite <= write;
    pwdata <= write ? data : 'x;
    @(posedge pclk);
    penable <= 1'b1;
    do
      @(negedge pclk);
    while (pready !== 1'b1);
    read_data = prdata;
    error = pslverr;
    @(posedge pclk);
    apb_idle();
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic error;
    apb_transfer(1'b1, address, data, ignored, error);
    if (error !== 1'b0)
      $error("write of %h to %h ended with pslverr %b", data, address, error);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_transfer(1'b0, address, 'x, data, error);
    if (error !== 1'b0)
      $error("read of %h ended with pslverr %b", address, error);
  endtask

  // RECORD SOURCE
  // tie_valid is held low for about one cycle in four, and the data is
  // unknown whenever it is low.
  int beats = 0;
  bit capture_on = 1'b0;

  always @(posedge clk) begin
    if (tie_valid === 1'b1 && tie_ready === 1'b1)
      beats++;
    if (tie_valid !== 1'b1 || tie_ready === 1'b1) begin
      if (capture_on && beats < CAPTURE_BEATS && $urandom_range(3) != 0) begin
        tie_valid <= 1'b1;
        tie_data <= {$urandom, $urandom, $urandom, $urandom};
      end else begin
        tie_valid <= 1'b0;
        tie_data <= 'x;
      end
    end
  end

  // The sinks change their ready at random.
  always @(posedge clk) begin
    ftie_ready <= $urandom_range(1);
    win_ready <= $urandom_range(1);
  end

  // SEQUENCE
  initial begin
    logic [31:0] data;
    int cycles;

    $timeformat(-9, 1, " ns", 10);
    rst_n = 1'b0;
    presetn = 1'b0;
    tie_valid = 1'b0;
    tie_data = 'x;
    ftie_ready = 1'b0;
    win_ready = 1'b0;
    apb_idle();

    // both resets for their minimum length, from power-up
    #(RESET_PCLK_PERIODS * PCLK_PERIOD);
    rst_n = 1'b1;
    presetn = 1'b1;
    checking = 1'b1;

    apb_read(ADDR_ID, data);
    $display("%t: ID %h", $realtime, data);

    apb_write(ADDR_WARMUP, 32'd100);
    apb_read(ADDR_WARMUP, data);
    if (data !== 32'd100)
      $error("WARMUP reads %h after a write of 100", data);
    apb_write(ADDR_IRQ_ENABLE, 32'd1);

    // a START is refused until the main domain is seen out of reset
    do
      apb_read(ADDR_STATUS, data);
    while (data[2] !== 1'b0);

    apb_write(ADDR_CTRL, 32'b011);
    capture_on = 1'b1;
    $display("%t: capture started", $realtime);

    wait (beats == CAPTURE_BEATS);
    capture_on = 1'b0;
    $display("%t: %0d beats taken", $realtime, beats);

    cycles = 0;
    while (irq !== 1'b1 && cycles < DONE_TIMEOUT_CYCLES) begin
      @(posedge clk);
      cycles++;
    end
    if (irq !== 1'b1)
      $error("no interrupt within %0d cycles of the last beat", DONE_TIMEOUT_CYCLES);

    apb_read(ADDR_IRQ_STATUS, data);
    if (data !== 32'd1)
      $error("IRQ_STATUS reads %h after the run", data);
    apb_read(ADDR_RUN_CYCLES, data);
    $display("%t: RUN_CYCLES %0d", $realtime, data);
    apb_write(ADDR_IRQ_STATUS, 32'd1);
    apb_read(ADDR_STATUS, data);
    if (data[0] !== 1'b0)
      $error("STATUS reads %h after the run", data);

    repeat (IDLE_CYCLES)
      @(posedge clk);

    // RESULT
    begin
      int passed;
      int failed;
      passed = 0;
      failed = 0;
      for (int index = 0; index < OUTPUTS; index++) begin
        $display("%s: %0d samples, %0d unknown", OUTPUT_NAMES[index], samples[index], unknown[index]);
        if (unknown[index] == 0 && samples[index] > 0)
          passed++;
        else
          failed++;
      end
      $display("xprop: %0d passed, %0d failed", passed, failed);
      if (failed > 0)
        $fatal(1, "%0d control outputs were unknown after reset", failed);
    end
    $finish;
  end

endmodule
