`timescale 1ns/1ps
module jtf_tb;

  import jtf_tb_model_pkg::*;

  // CLOCKS
  real clk_period_ns = 0.8;
  real pclk_period_ns = 10.0;
  longint clk_period_ps = 800;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk_period_ps = longint'(clk_period_ns * 1000.0);
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // The APB clock starts off the main clock's grid so that no two edges meet.
  initial begin
    #(pclk_period_ns * 0.137);
    forever #(pclk_period_ns / 2.0) pclk = ~pclk;
  end

  always @(posedge clk)
    cycle++;

  function automatic longint now_ps();
    return jtf_tb_log_pkg::now_ps();
  endfunction

  // DESIGN
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         tie_valid = 1'b0;
  wire          tie_ready;
  logic [127:0] tie_data = '0;
  wire          ftie_valid;
  logic         ftie_ready = 1'b0;
  wire  [127:0] ftie_data;
  wire          win_valid;
  logic         win_ready = 1'b0;
  wire  [63:0]  win_data;
  logic [11:0]  paddr = '0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [31:0]  pwdata = '0;
  wire  [31:0]  prdata;
  wire          pready;
  wire          pslverr;
  wire          irq;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  jtf dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .tie_valid  (tie_valid),
    .tie_ready  (tie_ready),
    .tie_data   (tie_data),
    .ftie_valid (ftie_valid),
    .ftie_ready (ftie_ready),
    .ftie_data  (ftie_data),
    .win_valid  (win_valid),
    .win_ready  (win_ready),
    .win_data   (win_data),
    .pclk       (pclk),
    .presetn    (presetn),
    .paddr      (paddr),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .irq        (irq),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // VERDICT
  int failures = 0;
  string first_failure = "";
  string test_name = "workload";

  function automatic void fail(string why);
    if (failures == 0)
      first_failure = why;
    failures++;
    if (failures <= 40)
      $display("MISMATCH at %0.3f ns: %s", $realtime, why);
  endfunction

  function automatic void note(string text);
    $display("[%0.1f ns] %s", $realtime, text);
  endfunction

  // Latency by lane and slot over every sample that left the east port with
  // both sinks ready
  function automatic void report_latency();
    $display("latency from bank read to east port in cycles, limit %0d", latency_limit);
    $display("  lane  slot  samples    min  max");
    for (int lane = 0; lane < LANES; lane++)
      for (int slot = 0; slot < 4; slot++)
        $display("  %4d  %4d  %7d  %5d  %3d", lane, slot, latency_samples[lane][slot], latency_min[lane][slot],
                 latency_max[lane][slot]);
    for (int slot = 0; slot < 4; slot++)
      for (int lane = 0; lane < LANES; lane++) begin
        if (latency_max[lane][slot] > latency_limit)
          fail($sformatf("latency of lane %0d slot %0d reaches %0d cycles, above %0d", lane, slot,
                         latency_max[lane][slot], latency_limit));
        if (latency_samples[lane][slot] != latency_samples[0][slot] || latency_min[lane][slot] != latency_min[0][slot] ||
            latency_max[lane][slot] != latency_max[0][slot])
          fail($sformatf("latency of slot %0d differs between lane 0 (%0d to %0d) and lane %0d (%0d to %0d)", slot,
                         latency_min[0][slot], latency_max[0][slot], lane, latency_min[lane][slot],
                         latency_max[lane][slot]));
      end
  endfunction

  task automatic finish_run();
    if (latency_count > 0)
      report_latency();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed in test %s", failures, test_name);
      $display("BENCH FAIL %s", first_failure);
    end
    $finish;
  endtask

  always @(posedge clk)
    if (failures > 400) begin
      if (latency_count > 0)
        report_latency();
      $display("BENCH FAIL too many mismatches, first: %s", first_failure);
      $finish;
    end

  // REGISTER MAP
  localparam logic [11:0] ID           = 12'h000;
  localparam logic [11:0] CTRL         = 12'h004;
  localparam logic [11:0] STATUS       = 12'h008;
  localparam logic [11:0] IRQ_STATUS   = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE   = 12'h010;
  localparam logic [11:0] WARMUP       = 12'h014;
  localparam logic [11:0] WINDOW       = 12'h018;
  localparam logic [11:0] HP_B0        = 12'h020;
  localparam logic [11:0] HP_C1        = 12'h024;
  localparam logic [11:0] HP_C2        = 12'h028;
  localparam logic [11:0] LP_B0        = 12'h030;
  localparam logic [11:0] LP_B1        = 12'h034;
  localparam logic [11:0] LP_B2        = 12'h038;
  localparam logic [11:0] LP_C1        = 12'h03C;
  localparam logic [11:0] LP_C2        = 12'h040;
  localparam logic [11:0] LP_SHIFT     = 12'h044;
  localparam logic [11:0] INJ0_WORD    = 12'h050;
  localparam logic [11:0] INJ0_MASK_LO = 12'h054;
  localparam logic [11:0] INJ0_MASK_HI = 12'h058;
  localparam logic [11:0] INJ1_WORD    = 12'h060;
  localparam logic [11:0] INJ1_MASK_LO = 12'h064;
  localparam logic [11:0] INJ1_MASK_HI = 12'h068;
  localparam logic [11:0] CORRECTED    = 12'h070;
  localparam logic [11:0] UNCORRECTED  = 12'h074;
  localparam logic [11:0] RUN_CYCLES   = 12'h078;
  localparam logic [11:0] SATURATED    = 12'h07C;

  localparam logic [31:0] ID_VALUE = 32'h4A54_0200 | LANES;
  localparam int START_BIT = 0;
  localparam int CAPTURE_BIT = 1;
  localparam int FILTER_BIT = 2;

  logic [11:0] config_registers [18] = '{CTRL, WARMUP, WINDOW, HP_B0, HP_C1, HP_C2, LP_B0, LP_B1, LP_B2, LP_C1, LP_C2,
                                         LP_SHIFT, INJ0_WORD, INJ0_MASK_LO, INJ0_MASK_HI, INJ1_WORD, INJ1_MASK_LO,
                                         INJ1_MASK_HI};

  function automatic logic [31:0] writable_bits(logic [11:0] address);
    case (address & 12'hFFC)
      CTRL:         return 32'h0000_0006;
      IRQ_ENABLE:   return 32'h0000_0001;
      WARMUP:       return 32'h0000_3FFF;
      WINDOW:       return 32'h0000_0003;
      HP_B0, HP_C1, HP_C2, LP_B0, LP_B1, LP_B2, LP_C1, LP_C2:
                    return 32'h00FF_FFFF;
      LP_SHIFT:     return 32'h0000_000F;
      INJ0_WORD, INJ1_WORD:
                    return 32'h8000_FFFF;
      INJ0_MASK_LO, INJ1_MASK_LO:
                    return 32'hFFFF_FFFF;
      INJ0_MASK_HI, INJ1_MASK_HI:
                    return 32'h0000_007F;
      default:      return 32'h0;
    endcase
  endfunction

  // Expected contents of the writable registers
  logic [31:0] shadow [32];

  function automatic void clear_shadow();
    for (int i = 0; i < 32; i++)
      shadow[i] = '0;
  endfunction

  function automatic settings_t settings_from_shadow();
    settings_t s;
    s.warmup = int'(shadow[WARMUP >> 2][13:0]);
    s.window_code = int'(shadow[WINDOW >> 2][1:0]);
    s.hp_b0 = sign24(shadow[HP_B0 >> 2]);
    s.hp_c1 = sign24(shadow[HP_C1 >> 2]);
    s.hp_c2 = sign24(shadow[HP_C2 >> 2]);
    s.lp_b0 = sign24(shadow[LP_B0 >> 2]);
    s.lp_b1 = sign24(shadow[LP_B1 >> 2]);
    s.lp_b2 = sign24(shadow[LP_B2 >> 2]);
    s.lp_c1 = sign24(shadow[LP_C1 >> 2]);
    s.lp_c2 = sign24(shadow[LP_C2 >> 2]);
    s.lp_shift = int'(shadow[LP_SHIFT >> 2][3:0]);
    s.inj0_enable = shadow[INJ0_WORD >> 2][31];
    s.inj0_word = int'(shadow[INJ0_WORD >> 2][15:0]);
    s.inj0_mask = {shadow[INJ0_MASK_HI >> 2][6:0], shadow[INJ0_MASK_LO >> 2]};
    s.inj1_enable = shadow[INJ1_WORD >> 2][31];
    s.inj1_word = int'(shadow[INJ1_WORD >> 2][15:0]);
    s.inj1_mask = {shadow[INJ1_MASK_HI >> 2][6:0], shadow[INJ1_MASK_LO >> 2]};
    return s;
  endfunction

  // RUN STATE
  bit checks_on = 0;              // the first reset has acted
  int resets_held = 0;            // resets the bench holds asserted
  bit reset_settled = 0;          // a held reset has had time to act
  bit apb_reset_acting = 0;       // presetn low long enough for pready to be low
  bit expect_quiet = 0;           // no transfer may be offered or taken
  bit bench_busy = 0;             // a run was accepted and has not ended
  bit record_defined = 0;
  bit irq_allowed = 0;
  bit expect_latency = 0;         // both sinks always ready: latency is judged
  bit run_capture = 0;
  bit run_filter = 0;
  longint run_start_ps = 0;
  longint run_first_activity_ps = -1;
  longint run_last_transfer_ps = 0;
  bit run_transfers_done = 0;
  settings_t run_settings;

  // West
  bit west_enable = 0;
  int west_offered = 0;
  int west_taken_count = 0;
  bit west_taken = 0;
  int west_gap_percent = 0;
  int west_junk = 0;
  bit west_idle_junk = 0;
  bit west_real = 0;                // tie_data holds a beat of the record
  bit capture_window = 0;
  bit tie_ready_seen = 0;
  bit capture_writes_armed = 0;
  bit written [WORDS];
  int writes_seen = 0;

  // East
  bit filter_armed = 0;
  int beats_expected = 0;
  int beats_seen = 0;
  int results_expected = 0;
  int results_seen = 0;
  logic [63:0] seen_results [$];
  longint read_ps [SEGMENTS][SEGMENT_LEN];
  int max_latency = 0;
  int latency_count = 0;
  int latency_limit = 22;           // cycles from a bank read to the east port
  int latency_min [LANES][4];
  int latency_max [LANES][4];
  int latency_samples [LANES][4];

  // Read schedule
  bit reads_armed = 0;
  bit reads_done = 0;
  bit reads_broken = 0;
  int read_round = 0;
  int read_n = 0;
  int read_slot = 0;
  longint read_slot_origin = 0;
  longint read_previous_cycle = 0;
  longint reads_matched = 0;
  longint first_read_ps = -1;

  // SATURATED of the last completed run, and of the run under way
  logic [31:0] saturated_expected = 0;
  logic [31:0] run_saturated = 0;

  // Figures of the last completed run
  longint figure_reads = 0;
  longint figure_filter_cycles = 0;
  longint figure_run_cycles = 0;

  // Ready patterns of the east sinks
  typedef enum int {ALWAYS, RANDOM, HELD_LOW, BURSTS} ready_pattern_t;
  ready_pattern_t ftie_mode = ALWAYS;
  ready_pattern_t win_mode = ALWAYS;
  int ftie_percent = 50;
  int win_percent = 50;
  int burst_on = 3;
  int burst_off = 5;

  function automatic bit judging();
    return checks_on && (resets_held == 0 || reset_settled);
  endfunction

  // WEST DRIVER
  function automatic logic [127:0] record_beat(int k);
    logic [127:0] data;
    for (int i = 0; i < 8; i++)
      data[16 * i +: 16] = record_samples[8 * k + i];
    return data;
  endfunction

  // Outside a capture phase the driver can offer junk beats, which must
  // never be taken.
  always @(negedge clk) begin
    if (west_real && !west_taken && west_enable) begin
      // hold the beat until it is taken
    end else if (west_enable && west_offered < BEATS) begin
      west_real = 0;
      tie_valid <= 1'b0;
      if (west_gap_percent == 0 || $urandom_range(99) >= west_gap_percent) begin
        tie_valid <= 1'b1;
        tie_data <= record_beat(west_offered);
        west_offered++;
        west_real = 1;
      end
    end else if (west_junk > 0 || west_idle_junk) begin
      west_real = 0;
      tie_valid <= 1'b1;
      tie_data <= {4{32'hDEAD_BEEF}};
      if (west_junk > 0)
        west_junk--;
    end else begin
      west_real = 0;
      tie_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    west_taken = 0;
    if (judging()) begin
      if (capture_window && tie_ready)
        tie_ready_seen = 1;
      if (capture_window && tie_ready_seen && !tie_ready)
        fail($sformatf("tie_ready dropped within the capture phase after %0d beats", west_taken_count));
      if (!capture_window && tie_ready)
        fail("tie_ready high outside a capture phase");
    end
    if (tie_valid && tie_ready) begin
      west_taken = 1;
      if (!west_real || !capture_window) begin
        if (judging())
          fail("west beat taken outside a capture phase");
      end else begin
        west_taken_count++;
        if (run_first_activity_ps < 0)
          run_first_activity_ps = now_ps();
        if (west_taken_count == BEATS) begin
          capture_window = 0;
          west_enable = 0;
          west_junk = 8;
          run_last_transfer_ps = now_ps();
          check_transfers_done();
        end
      end
    end
  end

  // EAST SINKS
  always @(negedge clk) begin
    case (ftie_mode)
      ALWAYS:   ftie_ready <= 1'b1;
      RANDOM:   ftie_ready <= $urandom_range(99) < ftie_percent;
      HELD_LOW: ftie_ready <= 1'b0;
      default:  ftie_ready <= (cycle % (burst_on + burst_off)) < burst_on;
    endcase
    case (win_mode)
      ALWAYS:   win_ready <= 1'b1;
      RANDOM:   win_ready <= $urandom_range(99) < win_percent;
      HELD_LOW: win_ready <= 1'b0;
      default:  win_ready <= ((cycle + 2) % (burst_on + burst_off + 1)) < burst_on;
    endcase
  end

  bit ftie_holding = 0;
  logic [127:0] ftie_held;
  bit win_holding = 0;
  logic [63:0] win_held;

  always @(posedge clk) begin
    if (judging()) begin
      if (ftie_holding && (!ftie_valid || ftie_data !== ftie_held))
        fail("ftie_valid or ftie_data changed before the transfer");
      if (win_holding && (!win_valid || win_data !== win_held))
        fail("win_valid or win_data changed before the transfer");
      if (expect_quiet && (ftie_valid || win_valid))
        fail($sformatf("east valid while the main domain should be at rest (ftie %0d, win %0d)", ftie_valid,
                       win_valid));
    end
    ftie_holding = checks_on && ftie_valid && !ftie_ready;
    ftie_held = ftie_data;
    win_holding = checks_on && win_valid && !win_ready;
    win_held = win_data;

    if (checks_on && ftie_valid && ftie_ready)
      take_beat();
    if (checks_on && win_valid && win_ready)
      take_result();
  end

  function automatic void take_beat();
    logic [127:0] expected;
    int round;
    int n;
    if (!filter_armed || beats_seen >= beats_expected) begin
      if (judging())
        fail($sformatf("ftie beat %h taken with no beat expected", ftie_data));
      return;
    end
    expected = beat(beats_seen);
    if (ftie_data !== expected)
      fail($sformatf("ftie beat %0d (round %0d, n %0d): expected %h, seen %h", beats_seen, beats_seen / SEGMENT_LEN,
                     beats_seen % SEGMENT_LEN, expected, ftie_data));
    round = beats_seen / SEGMENT_LEN;
    n = beats_seen % SEGMENT_LEN;
    for (int slot = 0; slot < 4; slot++) begin
      int latency [LANES];
      for (int lane = 0; lane < LANES; lane++) begin
        int segment = segment_of(round, lane, slot);
        longint read_time = read_ps[segment][n];
        latency[lane] = -1;
        if (read_time < 0) begin
          if (!reads_broken)
            fail($sformatf("segment %0d sample %0d left the east port with no read of it in the log", segment, n));
          continue;
        end
        if ((now_ps() - read_time) % clk_period_ps != 0)
          fail($sformatf("read of segment %0d sample %0d is off the clock grid", segment, n));
        latency[lane] = int'((now_ps() - read_time) / clk_period_ps);
        if (expect_latency) begin
          if (latency[lane] > latency_limit)
            fail($sformatf("latency %0d of segment %0d sample %0d exceeds %0d cycles", latency[lane], segment, n,
                           latency_limit));
          if (latency[lane] != 21 - slot)
            fail($sformatf("latency %0d of segment %0d sample %0d (slot %0d), expected %0d", latency[lane], segment, n,
                           slot, 21 - slot));
          if (latency[lane] > max_latency)
            max_latency = latency[lane];
          if (latency_samples[lane][slot] == 0 || latency[lane] < latency_min[lane][slot])
            latency_min[lane][slot] = latency[lane];
          if (latency_samples[lane][slot] == 0 || latency[lane] > latency_max[lane][slot])
            latency_max[lane][slot] = latency[lane];
          latency_samples[lane][slot]++;
          latency_count++;
        end
      end
      for (int lane = 1; lane < LANES; lane++)
        if (latency[lane] >= 0 && latency[0] >= 0 && latency[lane] != latency[0])
          fail($sformatf("slot %0d sample %0d: latency %0d in lane 0 but %0d in lane %0d", slot, n, latency[0],
                         latency[lane], lane));
    end
    beats_seen++;
    run_last_transfer_ps = now_ps();
    check_transfers_done();
  endfunction

  function automatic void take_result();
    if (!filter_armed || results_seen >= results_expected) begin
      if (judging())
        fail($sformatf("window result %h taken with no result expected", win_data));
      return;
    end
    if (win_data !== results[results_seen])
      fail($sformatf("window result %0d: expected %h (%s), seen %h (%s)", results_seen, results[results_seen],
                     describe_result(results[results_seen]), win_data, describe_result(win_data)));
    seen_results.push_back(win_data);
    results_seen++;
    run_last_transfer_ps = now_ps();
    check_transfers_done();
  endfunction

  function automatic void check_transfers_done();
    if (!bench_busy || run_transfers_done || resets_held != 0)
      return;
    if (run_capture && west_taken_count < BEATS)
      return;
    if (run_filter && (beats_seen < beats_expected || results_seen < results_expected))
      return;
    run_transfers_done = 1;
    irq_allowed = 1;
  endfunction

  // SRAM ACCESS LOG
  always @(negedge clk) begin
    jtf_tb_log_pkg::access_t entry;
    jtf_tb_log_pkg::access_t reads [$];
    longint batch_time;
    if (jtf_tb_log_pkg::accesses.size() > 0) begin
      reads.delete();
      batch_time = jtf_tb_log_pkg::accesses[0].time_ps;
      while (jtf_tb_log_pkg::accesses.size() > 0) begin
        entry = jtf_tb_log_pkg::accesses.pop_front();
        if (entry.time_ps != batch_time) begin
          check_reads(reads, batch_time);
          reads.delete();
          batch_time = entry.time_ps;
        end
        if (entry.write)
          check_write(entry);
        else
          reads.push_back(entry);
      end
      check_reads(reads, batch_time);
    end
  end

  function automatic void check_write(jtf_tb_log_pkg::access_t entry);
    int w = 8192 * (entry.bank >> 2) + 4 * entry.address + (entry.bank & 3);
    if (!checks_on || resets_held != 0)
      return;
    if (!capture_writes_armed) begin
      fail($sformatf("bank %0d address %0d written outside a capture phase", entry.bank, entry.address));
      return;
    end
    if (written[w])
      fail($sformatf("word %0d (bank %0d address %0d) written twice in one capture", w, entry.bank, entry.address));
    written[w] = 1;
    writes_seen++;
    if (entry.data !== stored[w])
      fail($sformatf("word %0d (bank %0d address %0d): expected code word %h, written %h", w, entry.bank,
                     entry.address, stored[w], entry.data));
  endfunction

  function automatic void check_reads(jtf_tb_log_pkg::access_t reads [$], longint time_ps);
    int segment [LANES];
    int bank [LANES];
    int address [LANES];
    bit matched [LANES];
    longint read_cycle = time_ps / clk_period_ps;
    if (reads.size() == 0 || !checks_on)
      return;
    if (!reads_armed || reads_done || reads_broken) begin
      if (resets_held == 0 && !reads_broken)
        fail($sformatf("%0d bank reads outside a filter phase, first bank %0d address %0d", reads.size(),
                       reads[0].bank, reads[0].address));
      return;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      int w;
      segment[lane] = segment_of(read_round, lane, read_slot);
      w = sample_address(segment[lane], read_n) >> 1;
      bank[lane] = bank_of_word(w);
      address[lane] = address_of_word(w);
      matched[lane] = 0;
    end
    if (reads.size() != LANES) begin
      if (resets_held == 0)
        fail($sformatf("%0d bank reads in one cycle, expected %0d (round %0d n %0d slot %0d)", reads.size(), LANES,
                       read_round, read_n, read_slot));
      reads_broken = 1;
      return;
    end
    foreach (reads[i]) begin
      bit found = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (!matched[lane] && reads[i].bank == bank[lane]) begin
          found = 1;
          matched[lane] = 1;
          if (reads[i].address != address[lane]) begin
            fail($sformatf("segment %0d sample %0d: read bank %0d address %0d, expected address %0d", segment[lane],
                           read_n, bank[lane], reads[i].address, address[lane]));
            reads_broken = 1;
          end
        end
      end
      if (!found) begin
        if (resets_held == 0)
          fail($sformatf("read of bank %0d address %0d, expected banks %0d and %0d (round %0d n %0d slot %0d)",
                         reads[i].bank, reads[i].address, bank[0], bank[1], read_round, read_n, read_slot));
        reads_broken = 1;
      end
    end
    if (reads_broken)
      return;

    // Slot j owns the cycles t with t mod 4 = j, and the four slots of an
    // index are read in consecutive cycles.
    if (first_read_ps < 0) begin
      first_read_ps = time_ps;
      read_slot_origin = read_cycle - read_slot;
      if (run_first_activity_ps < 0)
        run_first_activity_ps = time_ps;
    end else begin
      if (((read_cycle - read_slot_origin) % 4 + 4) % 4 != read_slot)
        fail($sformatf("slot %0d of n %0d read in cycle %0d, off its slot cycle", read_slot, read_n, read_cycle));
      if (read_slot != 0 && read_cycle != read_previous_cycle + 1)
        fail($sformatf("slot %0d of n %0d read %0d cycles after slot %0d: a lane stalled within an index", read_slot,
                       read_n, read_cycle - read_previous_cycle, read_slot - 1));
    end
    read_previous_cycle = read_cycle;
    reads_matched += LANES;
    if (read_n >= 0)
      for (int lane = 0; lane < LANES; lane++)
        read_ps[segment[lane]][read_n] = time_ps;

    read_slot++;
    if (read_slot == 4) begin
      read_slot = 0;
      read_n++;
      if (read_n == SEGMENT_LEN) begin
        read_n = -run_settings.warmup;
        read_round++;
        if (read_round == SEGMENTS / (4 * LANES))
          reads_done = 1;
      end
    end
  endfunction

  // IRQ AND APB RESET MONITORS
  // The clearing write completes on the edge that samples irq, so the
  // allowance ends one edge later.
  bit irq_allowed_before = 0;

  longint irq_rise_edge_ps = -1;    // the pclk edge after which irq rose
  longint pclk_edge_ps = 0;
  bit irq_before = 0;

  always @(posedge pclk) begin
    if (checks_on && irq && !irq_allowed && !irq_allowed_before)
      fail("irq high with no completed run to report");
    irq_allowed_before = irq_allowed;
    if (irq && !irq_before)
      irq_rise_edge_ps = pclk_edge_ps;
    irq_before = irq;
    pclk_edge_ps = now_ps();
    if (apb_reset_acting && pready)
      fail("pready high while the APB domain is in reset");
  end

  // APB REQUESTER
  // Each sequence below runs in one serving process and callers only post a
  // request and wait. The simulator copies a task into every caller, and the
  // bench would otherwise compile to hundreds of megabytes.
  int apb_wait_limit = 400;

  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    int expect_error;               // -1: either outcome
    bit compare;
    logic [31:0] expected;
    logic [31:0] mask;
    string what;
    bit chained;                    // keep psel for a following access
    bit at_negedge;                 // setup phase starts now
  } apb_job_t;

  apb_job_t apb_job;
  bit apb_pending = 0;
  logic [31:0] apb_read_data;
  bit apb_error;
  int apb_waited;
  longint apb_edge_ps;

  initial forever begin
    wait (apb_pending);
    apb_waited = 0;
    if (!apb_job.at_negedge)
      @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = apb_job.write;
    paddr = apb_job.address;
    pwdata = apb_job.write ? apb_job.data : 32'h0;
    @(negedge pclk);
    penable = 1'b1;
    forever begin
      @(posedge pclk);
      if (pready)
        break;
      apb_waited++;
      if (apb_waited > apb_wait_limit) begin
        fail($sformatf("APB access to %h: no pready after %0d cycles", apb_job.address, apb_waited));
        finish_run();
      end
    end
    apb_read_data = prdata;
    apb_error = pslverr;
    apb_edge_ps = now_ps();
    complete_access();
    if (!apb_job.chained) begin
      @(negedge pclk);
      psel = 1'b0;
      penable = 1'b0;
    end
    apb_pending = 0;
  end

  // Checks of one access, and the bench's copy of the registers and run state following it
  function automatic void complete_access();
    logic [11:0] address = apb_job.address & 12'hFFC;
    logic [31:0] value = apb_job.data;
    if (apb_job.expect_error >= 0 && apb_error != apb_job.expect_error[0])
      fail($sformatf("%s %h %s: pslverr %0d, expected %0d", apb_job.write ? "write to" : "read of", apb_job.address,
                     apb_job.what, apb_error, apb_job.expect_error));
    if (!apb_job.write) begin
      if (apb_job.compare && !apb_error && (apb_read_data & apb_job.mask) !== (apb_job.expected & apb_job.mask))
        fail($sformatf("register %h %s: read %h, expected %h", apb_job.address, apb_job.what,
                       apb_read_data & apb_job.mask, apb_job.expected & apb_job.mask));
      return;
    end
    if (apb_error)
      return;
    // A clear in the cycle that sets DONE leaves it set
    if (address == IRQ_STATUS && value[0] && irq)
      irq_allowed = 0;
    if (address == CTRL && value[START_BIT])
      begin_run(value[CAPTURE_BIT], value[FILTER_BIT]);
    if (writable_bits(address) != 0)
      shadow[address[6:2]] = value & writable_bits(address);
  endfunction

  task automatic apb(bit write, logic [11:0] address, logic [31:0] data, int expect_error, bit compare,
                     logic [31:0] expected, logic [31:0] mask, string what, bit chained, bit at_negedge);
    apb_job.write = write;
    apb_job.address = address;
    apb_job.data = data;
    apb_job.expect_error = expect_error;
    apb_job.compare = compare;
    apb_job.expected = expected;
    apb_job.mask = mask;
    apb_job.what = what;
    apb_job.chained = chained;
    apb_job.at_negedge = at_negedge;
    apb_pending = 1;
    wait (!apb_pending);
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, input bit chained = 0,
                            input bit at_negedge = 0, output int waited);
    apb(write, address, data, -1, 0, 0, 0, "", chained, at_negedge);
    read_data = apb_read_data;
    error = apb_error;
    waited = apb_waited;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] value, int expect_error = 0, string what = "",
                                bit chained = 0, bit at_negedge = 0);
    apb(1, address, value, expect_error, 0, 0, 0, what, chained, at_negedge);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] value, input bit expect_error = 0);
    apb(0, address, 0, expect_error, 0, 0, 0, "", 0, 0);
    value = apb_read_data;
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string what = "",
                                 logic [31:0] mask = 32'hFFFF_FFFF);
    apb(0, address, 0, 0, 1, expected, mask, what, 0, 0);
  endtask

  // RUNS
  function automatic void begin_run(bit capture_phase, bit filter_phase);
    run_settings = settings_from_shadow();
    run_capture = capture_phase;
    run_filter = filter_phase;
    run_start_ps = now_ps();
    run_first_activity_ps = -1;
    run_transfers_done = 0;
    irq_allowed = 0;
    expect_quiet = 0;
    bench_busy = 1;
    run_saturated = 0;
    if (capture_phase) begin
      capture(run_settings);
      foreach (written[w])
        written[w] = 0;
      writes_seen = 0;
      west_offered = 0;
      west_taken_count = 0;
      west_junk = 0;
      west_real = 0;
      tie_ready_seen = 0;
      capture_window = 1;
      capture_writes_armed = 1;
      west_enable = 1;
      record_defined = 1;
    end
    if (filter_phase) begin
      if (!record_defined)
        fail("bench error: filter-only run with no defined record");
      filter(run_settings);
      run_saturated = 32'(limited_samples);
      foreach (read_ps[s, n])
        read_ps[s][n] = -1;
      beats_expected = BEATS;
      beats_seen = 0;
      results_expected = results.size();
      results_seen = 0;
      seen_results.delete();
      filter_armed = 1;
      reads_armed = 1;
      reads_done = 0;
      reads_broken = 0;
      read_round = 0;
      read_n = -run_settings.warmup;
      read_slot = 0;
      reads_matched = 0;
      first_read_ps = -1;
    end
  endfunction

  function automatic void end_expectations();
    bench_busy = 0;
    capture_window = 0;
    capture_writes_armed = 0;
    west_enable = 0;
    filter_armed = 0;
    reads_armed = 0;
    expect_quiet = 1;
  endfunction

  task automatic start_run(bit capture_phase, bit filter_phase, int expect_error = 0, string what = "START");
    write_register(CTRL, {29'h0, filter_phase, capture_phase, 1'b1}, expect_error, what);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_pclk(int count);
    repeat (count) @(posedge pclk);
  endtask

  // SEQUENCES
  typedef enum int {
    DO_CONFIGURE,
    DO_EXPECT_SHADOW,
    DO_WAIT_NOT_BUSY,
    DO_WAIT_MAIN_OUT_OF_RESET,
    DO_WAIT_DONE,
    DO_EXPECT_REST,
    DO_AFTER_MAIN_RESET,
    DO_AFTER_APB_RESET,
    DO_RECORD,
    DO_MODEL,
    DO_CROSS_CHECK,
    DO_LOAD_COEFFICIENTS
  } sequence_t;

  sequence_t sequence_code;
  string sequence_what;
  settings_t sequence_settings;
  record_parameters_t sequence_record;
  int sequence_number;
  bit sequence_pending = 0;

  initial forever begin
    wait (sequence_pending);
    case (sequence_code)
      DO_CONFIGURE:              configure_body(sequence_settings);
      DO_EXPECT_SHADOW:          expect_shadow_body(sequence_what);
      DO_WAIT_NOT_BUSY:          wait_not_busy_body(sequence_what);
      DO_WAIT_MAIN_OUT_OF_RESET: wait_main_out_of_reset_body(sequence_what);
      DO_WAIT_DONE:              wait_done_body(sequence_what);
      DO_EXPECT_REST:            expect_rest_body(sequence_what, sequence_number);
      DO_AFTER_MAIN_RESET:       after_main_reset_body(sequence_what, sequence_number);
      DO_AFTER_APB_RESET:        after_apb_reset_body(sequence_what);
      DO_RECORD:                 generate_record(sequence_record);
      DO_MODEL: begin
        capture(sequence_settings);
        filter(sequence_settings);
      end
      DO_CROSS_CHECK:            cross_check_body(sequence_what, sequence_record, sequence_settings);
      default:                   load_coefficients_body(sequence_what, sequence_settings);
    endcase
    sequence_pending = 0;
  end

  task automatic run_sequence(sequence_t code, string what = "", int number = 0);
    sequence_code = code;
    sequence_what = what;
    sequence_number = number;
    sequence_pending = 1;
    wait (!sequence_pending);
  endtask

  task automatic configure(settings_t s);
    sequence_settings = s;
    run_sequence(DO_CONFIGURE);
  endtask

  task automatic expect_shadow(string what);
    run_sequence(DO_EXPECT_SHADOW, what);
  endtask

  task automatic wait_not_busy(string what);
    run_sequence(DO_WAIT_NOT_BUSY, what);
  endtask

  task automatic wait_main_out_of_reset(string what);
    run_sequence(DO_WAIT_MAIN_OUT_OF_RESET, what);
  endtask

  task automatic wait_done(string what);
    run_sequence(DO_WAIT_DONE, what);
  endtask

  task automatic expect_rest(string what, int cycles = 300);
    run_sequence(DO_EXPECT_REST, what, cycles);
  endtask

  task automatic after_main_reset(string what, bit aborted);
    run_sequence(DO_AFTER_MAIN_RESET, what, aborted);
  endtask

  task automatic after_apb_reset(string what);
    run_sequence(DO_AFTER_APB_RESET, what);
  endtask

  task automatic make_record(record_parameters_t record);
    sequence_record = record;
    run_sequence(DO_RECORD);
  endtask

  task automatic run_model(settings_t s);
    sequence_settings = s;
    run_sequence(DO_MODEL);
  endtask

  task automatic cross_check(string name, output record_parameters_t record, output settings_t s);
    run_sequence(DO_CROSS_CHECK, name);
    record = sequence_record;
    s = sequence_settings;
  endtask

  task automatic load_coefficients(string name, inout settings_t s);
    sequence_settings = s;
    run_sequence(DO_LOAD_COEFFICIENTS, name);
    s = sequence_settings;
  endtask

  task automatic configure_body(settings_t s);
    logic [11:0] addresses [17] = '{WARMUP, WINDOW, HP_B0, HP_C1, HP_C2, LP_B0, LP_B1, LP_B2, LP_C1, LP_C2, LP_SHIFT,
                                    INJ0_WORD, INJ0_MASK_LO, INJ0_MASK_HI, INJ1_WORD, INJ1_MASK_LO, INJ1_MASK_HI};
    logic [31:0] values [17] = '{32'(s.warmup), 32'(s.window_code), 32'(s.hp_b0), 32'(s.hp_c1), 32'(s.hp_c2),
                                 32'(s.lp_b0), 32'(s.lp_b1), 32'(s.lp_b2), 32'(s.lp_c1), 32'(s.lp_c2),
                                 32'(s.lp_shift), {s.inj0_enable, 15'h0, 16'(s.inj0_word)}, s.inj0_mask[31:0],
                                 {25'h0, s.inj0_mask[38:32]}, {s.inj1_enable, 15'h0, 16'(s.inj1_word)},
                                 s.inj1_mask[31:0], {25'h0, s.inj1_mask[38:32]}};
    foreach (addresses[i])
      write_register(addresses[i], values[i], 0, "configuration");
  endtask

  task automatic expect_shadow_body(string what);
    foreach (config_registers[i])
      expect_register(config_registers[i], shadow[config_registers[i][6:2]], what);
    expect_register(IRQ_ENABLE, shadow[IRQ_ENABLE >> 2], what);
  endtask

  task automatic wait_not_busy_body(string what);
    logic [31:0] status;
    for (int i = 0; i < 20; i++) begin
      read_register(STATUS, status);
      if (!status[0])
        return;
    end
    fail($sformatf("%s: STATUS.BUSY still set", what));
  endtask

  task automatic wait_main_out_of_reset_body(string what);
    logic [31:0] status;
    for (int i = 0; i < 20; i++) begin
      read_register(STATUS, status);
      if (!status[2])
        return;
    end
    fail($sformatf("%s: STATUS.MAIN_RESET still set", what));
  endtask

  // Wait for irq and check the run's outcome at the registers
  task automatic wait_done_body(string what);
    longint begin_cycle = cycle;
    longint irq_ps;
    logic [31:0] value;
    while (!irq) begin
      @(posedge pclk);
      if (cycle - begin_cycle > 400000) begin
        fail($sformatf("%s: no irq after %0d cycles (beats %0d of %0d, results %0d of %0d, west beats %0d)", what,
                       cycle - begin_cycle, beats_seen, beats_expected, results_seen, results_expected,
                       west_taken_count));
        finish_run();
      end
    end
    irq_ps = now_ps();
    if (!run_transfers_done)
      fail($sformatf("%s: irq before every transfer was taken", what));
    wait_not_busy_body(what);
    expect_register(STATUS, 32'h0, {what, ": STATUS after done"});
    expect_register(IRQ_STATUS, 32'h1, {what, ": IRQ_STATUS after done"});
    if (run_capture && writes_seen != WORDS)
      fail($sformatf("%s: %0d words written in the capture phase, expected %0d", what, writes_seen, WORDS));
    if (run_filter) begin
      if (!reads_done && !reads_broken)
        fail($sformatf("%s: read schedule ended at round %0d n %0d slot %0d", what, read_round, read_n, read_slot));
      expect_register(CORRECTED, 32'(corrected_reads), {what, ": CORRECTED"});
      expect_register(UNCORRECTED, 32'(uncorrected_reads), {what, ": UNCORRECTED"});
      figure_reads = reads_matched;
      figure_filter_cycles = (run_last_transfer_ps - first_read_ps) / clk_period_ps + 1;
    end
    expect_register(SATURATED, run_saturated, {what, ": SATURATED"});
    saturated_expected = run_saturated;
    read_register(RUN_CYCLES, value);
    figure_run_cycles = value;
    if (longint'(value) > (irq_ps - run_start_ps) / clk_period_ps + 1 ||
        longint'(value) < (run_last_transfer_ps - run_first_activity_ps) / clk_period_ps)
      fail($sformatf("%s: RUN_CYCLES %0d outside [%0d, %0d]", what, value,
                     (run_last_transfer_ps - run_first_activity_ps) / clk_period_ps,
                     (irq_ps - run_start_ps) / clk_period_ps + 1));
    end_expectations();
    write_register(IRQ_STATUS, 32'h1, 0, "clear DONE");
    wait_pclk(1);
    if (irq)
      fail($sformatf("%s: irq still high after DONE was cleared", what));
    expect_register(IRQ_STATUS, 32'h0, {what, ": IRQ_STATUS after clear"});
    note($sformatf("%s done: %0d beats, %0d results, %0d corrected, %0d uncorrectable, SATURATED %0d, RUN_CYCLES %0d",
                   what, beats_seen, results_seen, corrected_reads, uncorrected_reads, run_saturated,
                   figure_run_cycles));
  endtask

  task automatic run_and_check(bit capture_phase, bit filter_phase, string what);
    start_run(capture_phase, filter_phase);
    wait_done(what);
  endtask

  // After a reset alone: no run starts, no irq rises, nothing moves
  task automatic expect_rest_body(string what, int cycles);
    logic [31:0] status;
    expect_quiet = 1;
    wait_cycles(cycles);
    read_register(STATUS, status);
    if (status[0])
      fail($sformatf("%s: BUSY set with no run started", what));
    expect_register(IRQ_STATUS, 32'h0, {what, ": IRQ_STATUS"});
    if (irq)
      fail($sformatf("%s: irq high", what));
  endtask

  // Main reset alone: the APB side clears BUSY, flags ABORTED if a run was
  // lost, and starts nothing.
  task automatic after_main_reset_body(string what, bit aborted);
    wait_main_out_of_reset_body(what);
    expect_register(STATUS, aborted ? 32'h2 : 32'h0, {what, ": STATUS"});
    expect_register(SATURATED, saturated_expected, {what, ": SATURATED of the last completed run"});
    expect_rest_body(what, 300);
  endtask

  // APB reset: every register returns to its reset value and the main
  // domain is held at rest through the reset-state level.
  task automatic after_apb_reset_body(string what);
    wait_main_out_of_reset_body(what);
    expect_register(STATUS, 32'h0, {what, ": STATUS"});
    expect_register(SATURATED, 32'h0, {what, ": SATURATED"});
    expect_rest_body(what, 300);
    expect_shadow_body({what, ": registers"});
  endtask

  // RESETS
  bit reset_pending = 0;
  bit reset_main;
  bit reset_apb;
  real reset_length_ns;

  initial forever begin
    wait (reset_pending);
    resets_held++;
    west_enable = 0;
    if (reset_main)
      rst_n = 1'b0;
    if (reset_apb)
      presetn = 1'b0;
    fork
      begin
        #(pclk_period_ns * 3.0);
        if (!presetn)
          apb_reset_acting = 1;
        #(pclk_period_ns * 1.0);
        if (!rst_n || !presetn) begin
          end_expectations();
          record_defined = 0;
          reset_settled = 1;
        end
      end
    join_none
    #(reset_length_ns);
    rst_n = 1'b1;
    if (reset_apb) begin
      presetn = 1'b1;
      apb_reset_acting = 0;
      clear_shadow();
      irq_allowed = 0;
      saturated_expected = 0;
    end
    end_expectations();
    record_defined = 0;
    reset_settled = 0;
    resets_held--;
    reset_pending = 0;
  end

  task automatic reset_pulse(bit main, bit apb, real length_ns);
    reset_main = main;
    reset_apb = apb;
    reset_length_ns = length_ns;
    reset_pending = 1;
    wait (!reset_pending);
  endtask

  // Reset length of five APB clock periods, the specification's minimum
  real minimum_reset_ns;

  task automatic first_reset();
    rst_n = 1'b0;
    presetn = 1'b0;
    resets_held = 1;
    #(pclk_period_ns * 6.0);
    @(negedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;
    resets_held = 0;
    clear_shadow();
    saturated_expected = 0;
    expect_quiet = 1;
    checks_on = 1;
    wait_main_out_of_reset("first reset");
    expect_register(ID, ID_VALUE, "ID");
    expect_register(STATUS, 32'h0, "STATUS after the first reset");
    expect_register(SATURATED, 32'h0, "SATURATED after the first reset");
    expect_register(IRQ_STATUS, 32'h0, "IRQ_STATUS after the first reset");
    expect_shadow("after the first reset");
    write_register(IRQ_ENABLE, 32'h1);
  endtask

  // CROSS-CHECK OF THE BENCH MODEL
  string case_folder = "tests/cases/";
  logic [127:0] case_lines [2048];

  task automatic load_case(string name, output record_parameters_t record, output settings_t s, output int listed,
                           output int first_beat_line, output int result_count, output int first_result_line);
    string path = {case_folder, "check_", name, ".hex"};
    foreach (case_lines[i])
      case_lines[i] = '1;
    $readmemh(path, case_lines);
    record.seed = int'(case_lines[0][31:0]);
    record.offset = int'(case_lines[1][31:0]);
    record.amp = int'(case_lines[2][31:0]);
    record.period = int'(case_lines[3][31:0]);
    record.noise_shift = int'(case_lines[4][31:0]);
    record.step_at = int'(case_lines[5][31:0]);
    record.step = int'(case_lines[6][31:0]);
    s = '{default: 0};
    s.warmup = int'(case_lines[7][31:0]);
    s.window_code = int'(case_lines[8][31:0]);
    s.hp_b0 = sign24(case_lines[9][31:0]);
    s.hp_c1 = sign24(case_lines[10][31:0]);
    s.hp_c2 = sign24(case_lines[11][31:0]);
    s.lp_b0 = sign24(case_lines[12][31:0]);
    s.lp_b1 = sign24(case_lines[13][31:0]);
    s.lp_b2 = sign24(case_lines[14][31:0]);
    s.lp_c1 = sign24(case_lines[15][31:0]);
    s.lp_c2 = sign24(case_lines[16][31:0]);
    s.lp_shift = int'(case_lines[17][3:0]);
    listed = case_lines[18] < 1024 ? int'(case_lines[18][31:0]) : 0;
    first_beat_line = 19;
    result_count = int'(case_lines[19 + listed][31:0]);
    first_result_line = 20 + listed;
  endtask

  task automatic cross_check_body(string name, output record_parameters_t record, output settings_t s);
    int listed;
    int first_beat_line;
    int result_count;
    int first_result_line;
    int errors = 0;
    load_case(name, record, s, listed, first_beat_line, result_count, first_result_line);
    // Lines past the end of the file keep their filling of ones
    if (listed == 0 || result_count < 0 || result_count > 128 ||
        case_lines[first_result_line + result_count + 2] == '1) begin
      fail($sformatf("cross-check file for case %s is missing or cut short", name));
      return;
    end
    generate_record(record);
    capture(s);
    filter(s);
    for (int i = 0; i < listed; i++)
      if (beat(i) !== case_lines[first_beat_line + i]) begin
        errors++;
        if (errors < 5)
          fail($sformatf("bench model, case %s beat %0d: model %h, reference %h", name, i, beat(i),
                         case_lines[first_beat_line + i]));
      end
    if (results.size() != result_count)
      fail($sformatf("bench model, case %s: %0d results, reference %0d", name, results.size(), result_count));
    for (int i = 0; i < result_count && i < results.size(); i++)
      if (results[i] !== case_lines[first_result_line + i][63:0]) begin
        errors++;
        if (errors < 8)
          fail($sformatf("bench model, case %s result %0d: model %h, reference %h", name, i, results[i],
                         case_lines[first_result_line + i][63:0]));
      end
    if (corrected_reads != longint'(case_lines[first_result_line + result_count][31:0]) ||
        uncorrected_reads != longint'(case_lines[first_result_line + result_count + 1][31:0]))
      fail($sformatf("bench model, case %s: counters %0d and %0d, reference %0d and %0d", name, corrected_reads,
                     uncorrected_reads, case_lines[first_result_line + result_count][31:0],
                     case_lines[first_result_line + result_count + 1][31:0]));
    if (limited_samples != longint'(case_lines[first_result_line + result_count + 2][31:0]))
      fail($sformatf("bench model, case %s: %0d limited samples, reference %0d", name, limited_samples,
                     case_lines[first_result_line + result_count + 2][31:0]));
    note($sformatf("bench model against reference case %s: %0d beats and %0d results compared, %0d differ", name,
                   listed, result_count, errors));
    note($sformatf("case %s: %0d limited samples delivered, %0d in warm-ups", name, limited_samples,
                   limited_in_warmup));
  endtask

  task automatic load_coefficients_body(string name, inout settings_t s);
    logic [31:0] lines [9];
    string path = {case_folder, "coef_", name, ".hex"};
    foreach (lines[i])
      lines[i] = '1;
    $readmemh(path, lines);
    if (lines[8] == '1) begin
      fail($sformatf("coefficient set %s is missing or cut short", name));
      return;
    end
    s.hp_b0 = sign24(lines[0]);
    s.hp_c1 = sign24(lines[1]);
    s.hp_c2 = sign24(lines[2]);
    s.lp_b0 = sign24(lines[3]);
    s.lp_b1 = sign24(lines[4]);
    s.lp_b2 = sign24(lines[5]);
    s.lp_c1 = sign24(lines[6]);
    s.lp_c2 = sign24(lines[7]);
    s.lp_shift = int'(lines[8][3:0]);
  endtask

  // TESTS
  function automatic record_parameters_t record_of(int seed, int offset, int amp, int period, int noise_shift,
                                               int step_at = SAMPLES, int step = 0);
    record_parameters_t record;
    record.seed = seed;
    record.offset = offset;
    record.amp = amp;
    record.period = period;
    record.noise_shift = noise_shift;
    record.step_at = step_at;
    record.step = step;
    return record;
  endfunction

  task automatic report_figures(string what);
    longint rate = figure_filter_cycles > 0 ? figure_reads * 1000 / figure_filter_cycles : 0;
    if (latency_count != BEATS * 8)
      fail($sformatf("%s: latency measured for %0d samples, expected %0d", what, latency_count, BEATS * 8));
    $display("FIGURE latency_cycles %0d", max_latency);
    $display("FIGURE filter_rate %0d", rate);
    note($sformatf("%s: %0d filter reads in %0d cycles", what, figure_reads, figure_filter_cycles));
    if (rate < 1980)
      fail($sformatf("%s: filter rate %0d reads per 1000 cycles, below 1980", what, rate));
    if (max_latency > latency_limit)
      fail($sformatf("%s: latency %0d cycles exceeds %0d", what, max_latency, latency_limit));
  endtask

  task automatic test_workload();
    record_parameters_t record;
    settings_t s;
    first_reset();
    cross_check("warmup0_window1024", record, s);
    s.warmup = 1024;
    configure(s);
    expect_latency = 1;
    start_run(1, 1);
    if (run_saturated != 0)
      fail($sformatf("bench: the workload's record limits %0d samples, where SATURATED must read 0", run_saturated));
    wait_done("workload");
    report_figures("workload");
  endtask

  task automatic test_warmup();
    record_parameters_t record;
    settings_t s;
    first_reset();
    cross_check("warmup8192_window8192", record, s);
    configure(s);
    expect_latency = 1;
    run_and_check(1, 1, "warm-up 8192, windows of 8192");
    s.warmup = 0;
    s.window_code = 1;
    load_coefficients("hp6000_lp10", s);
    configure(s);
    run_and_check(0, 1, "warm-up 0, windows of 2048");
    $display("FIGURE latency_cycles %0d", max_latency);
  endtask

  function automatic longint field_of(logic [63:0] value, int low, int width);
    longint field = longint'((value >> low) & ((64'd1 << width) - 1));
    return low == 48 && field >= 32768 ? field - 65536 : field;
  endfunction

  // A record with a large offset must give the window results of the same
  // record without it, because the high-pass starts from its steady state.
  task automatic test_offset();
    record_parameters_t record;
    settings_t s;
    logic [63:0] plain [$];
    logic [63:0] shifted [$];
    int differ = 0;
    first_reset();
    cross_check("warmup1000_offset", record, s);
    configure(s);
    expect_latency = 1;
    run_and_check(1, 1, "clipped record");

    // Both section states saturate: a high-pass resonant at the period of
    // the sawtooth, and a low-pass that passes its input with a gain of 4
    s.hp_b0 = 8388607;
    s.hp_c1 = 45000;
    s.hp_c2 = -43823;
    s.lp_b0 = 8388607;
    s.lp_b1 = 0;
    s.lp_b2 = 0;
    s.lp_c1 = 4194304;
    s.lp_c2 = -2097152;
    s.lp_shift = 0;
    configure(s);
    run_and_check(0, 1, "saturated states");
    note($sformatf("saturated states: %0d high-pass and %0d low-pass samples clipped", high_pass_clips,
                   low_pass_clips));
    if (high_pass_clips == 0 || low_pass_clips == 0)
      fail("bench: the coefficients meant to saturate both section states did not");

    s = '{default: 0};
    load_coefficients("hp5000_lp100", s);
    s.warmup = 512;
    s.window_code = 2;
    make_record(record_of(31, 0, 3000, 2500, 5));
    run_model(s);
    plain = results;
    make_record(record_of(31, 24000, 3000, 2500, 5));
    run_model(s);
    shifted = results;
    configure(s);
    run_and_check(1, 1, "offset 24000");
    if (seen_results.size() != plain.size())
      fail($sformatf("offset: %0d window results seen, expected %0d", seen_results.size(), plain.size()));
    foreach (plain[i]) begin
      if (i >= seen_results.size())
        break;
      for (int field = 0; field < 3; field++) begin
        int low = field == 0 ? 0 : field == 1 ? 16 : 48;
        int width = field == 1 ? 24 : 16;
        longint model_difference = field_of(shifted[i], low, width) - field_of(plain[i], low, width);
        longint seen_difference = field_of(seen_results[i], low, width) - field_of(plain[i], low, width);
        if (model_difference != 0)
          differ++;
        if ((seen_difference < 0 ? -seen_difference : seen_difference) >
            (model_difference < 0 ? -model_difference : model_difference))
          fail($sformatf("offset: result %0d field at bit %0d differs by %0d without offset, the model by %0d", i,
                         low, seen_difference, model_difference));
      end
    end
    note($sformatf("offset: %0d fields of %0d window results differ from the record without offset in the model",
                   differ, plain.size()));
  endtask

  // Accesses whose access phase falls in each pclk cycle after START: back to
  // back from the second cycle on, or from the third with one idle cycle.
  task automatic busy_writes(bit capture_phase, bit filter_phase, bit odd);
    logic [11:0] targets [$] = '{CTRL, WARMUP, WINDOW, HP_B0, HP_C1, HP_C2, LP_B0, LP_B1, LP_B2, LP_C1, LP_C2, LP_SHIFT,
                                 INJ0_WORD, INJ0_MASK_LO, INJ0_MASK_HI, INJ1_WORD, INJ1_MASK_LO, INJ1_MASK_HI, CTRL};
    write_register(CTRL, {29'h0, filter_phase, capture_phase, 1'b1}, 0, "START", !odd);
    foreach (targets[i]) begin
      logic [31:0] value = ~shadow[targets[i][6:2]] & writable_bits(targets[i]);
      if (targets[i] == CTRL)
        value = i == 0 ? 32'h5 : 32'h6;
      if (targets[i] == WARMUP)
        value = 32'd100;
      write_register(targets[i], value, 1, $sformatf("%0d accesses after START", i + 1), i != targets.size() - 1);
    end
    expect_shadow("after writes refused while busy");
    write_register(IRQ_ENABLE, 32'h1, 0, "while busy");
    write_register(IRQ_STATUS, 32'h0, 0, "while busy");
  endtask

  // A double error in the last word of segment 3 is also segment 4's warm-up,
  // and a single error in word 0 is read again for every warm-up sample of
  // segment 0.
  task automatic test_errors();
    settings_t s = '{default: 0};
    first_reset();
    make_record(record_of(99, 0, 3000, 3000, 4));
    load_coefficients("hp5000_lpthrough", s);
    s.warmup = 256;
    s.window_code = 0;
    s.inj0_enable = 1;
    s.inj0_word = 16383;
    s.inj0_mask = 39'h0000_0208_00;
    s.inj1_enable = 1;
    s.inj1_word = 0;
    s.inj1_mask = 39'h0000_0000_20;
    configure(s);
    expect_latency = 1;
    busy_writes(1, 0, 0);
    wait_done("capture with injected errors");
    busy_writes(0, 1, 1);
    wait_done("filter with injected errors");
    if (corrected_reads != 258 || uncorrected_reads != 4)
      fail($sformatf("bench model: %0d corrected and %0d uncorrectable reads, expected 258 and 4", corrected_reads,
                     uncorrected_reads));
    for (int k = 0; k < 8; k++) begin
      if (segment_results[3][k][47] != (k == 7) || segment_results[4][k][47] != 1 || segment_results[5][k][47] != 0)
        fail($sformatf("bench model: ERR flags of window %0d wrong", k));
    end

    // A check bit alone in the last word of segment 5, read again in the
    // warm-up of segment 6 by the other lane, and three bits of one word
    s.inj0_word = 24575;
    s.inj0_mask = 39'h10_0000_0000;
    s.inj1_word = 40000;
    s.inj1_mask = 39'h01_0000_0003;
    s.warmup = 4;
    s.window_code = 3;
    configure(s);
    run_and_check(1, 1, "check-bit and triple errors");
  endtask

  task automatic wait_beats(int count, longint limit_cycles);
    longint begin_cycle = cycle;
    while (beats_seen < count) begin
      @(posedge clk);
      if (cycle - begin_cycle > limit_cycles) begin
        fail($sformatf("%0d of %0d beats after %0d cycles", beats_seen, count, limit_cycles));
        finish_run();
      end
    end
  endtask

  // Coefficients of stable sections with random low bits, so that every
  // digit of the multipliers is exercised. The loop gains c1 + c2 follow the
  // corner (omega squared) and c1 the damping (2 zeta omega).
  function automatic void random_coefficients(inout settings_t s);
    real hp_gain = 1000.0 + $urandom_range(2000);
    real hp_zeta = 0.5 + $urandom_range(500) / 1000.0;
    real lp_omega = 0.05 + $urandom_range(250) / 1000.0;
    real lp_zeta = 0.5 + $urandom_range(500) / 1000.0;
    int lp_gain;
    s.hp_b0 = (1 << 22) - (1 << 20) + int'($urandom_range((1 << 21) - 1));
    s.hp_c1 = int'(2.0 * hp_zeta * $sqrt(hp_gain) * 32768.0);
    s.hp_c2 = int'(hp_gain) - s.hp_c1;
    s.lp_c1 = int'(2.0 * lp_zeta * lp_omega * 2097152.0);
    lp_gain = int'(lp_omega * lp_omega * 2097152.0);
    s.lp_c2 = lp_gain - s.lp_c1;
    s.lp_shift = 2 + $urandom_range(4);
    s.lp_b0 = (lp_gain << s.lp_shift) / 4 + int'($urandom_range(255));
    s.lp_b1 = (lp_gain << s.lp_shift) / 2 - int'($urandom_range(255));
    s.lp_b2 = (lp_gain << s.lp_shift) / 4 + int'($urandom_range(255));
  endfunction

  // Back-pressure on either stream pauses the whole filter phase. win_ready
  // held low stops ftie only once the result FIFO is full. The record
  // carries a single error and an uncorrectable triple error in segments of
  // lane 1.
  task automatic test_backpressure();
    settings_t s = '{default: 0};
    int beats_before;
    int stalled_at;
    longint reads_before;
    first_reset();
    make_record(record_of(4242, -500, 6000, 700, 3, 70000, 3000));
    random_coefficients(s);
    s.warmup = 64;
    s.window_code = 0;
    s.inj0_enable = 1;
    s.inj0_word = 54025;
    s.inj0_mask = 39'h00_0010_0000;
    s.inj1_enable = 1;
    s.inj1_word = 24699;
    s.inj1_mask = 39'h70_0000_0000;
    configure(s);
    note($sformatf("coefficients %0d %0d %0d, %0d %0d %0d %0d %0d, shift %0d", s.hp_b0, s.hp_c1, s.hp_c2, s.lp_b0,
                   s.lp_b1, s.lp_b2, s.lp_c1, s.lp_c2, s.lp_shift));
    west_gap_percent = 30;
    start_run(1, 1);

    // random readiness on both streams
    ftie_mode = RANDOM;
    ftie_percent = 60;
    win_mode = RANDOM;
    win_percent = 40;
    wait_beats(2500, 100000);

    // win_ready low for four windows while ftie_ready is high
    ftie_mode = ALWAYS;
    win_mode = ALWAYS;
    wait_cycles(200);
    win_mode = HELD_LOW;
    beats_before = beats_seen;
    wait_cycles(4 * 4 * 1024);
    stalled_at = beats_seen;
    reads_before = reads_matched;
    wait_cycles(2000);
    note($sformatf("win_ready low: %0d beats flowed, then %0d", stalled_at - beats_before, beats_seen - stalled_at));
    if (stalled_at - beats_before < 1024)
      fail($sformatf("only %0d beats flowed while win_ready was low, expected a window of 1024",
                     stalled_at - beats_before));
    if (beats_seen != stalled_at || reads_matched != reads_before)
      fail("the filter phase went on with win_ready low and the result FIFO full");
    win_mode = ALWAYS;

    // ftie_ready low while win_ready is high
    ftie_mode = HELD_LOW;
    wait_cycles(1500);
    reads_before = reads_matched;
    wait_cycles(1500);
    if (reads_matched != reads_before)
      fail("bank reads went on with ftie_ready low and the beat FIFO full");
    ftie_mode = ALWAYS;

    // short bursts on both
    ftie_mode = BURSTS;
    win_mode = BURSTS;
    wait_beats(10000, 200000);
    ftie_mode = ALWAYS;
    win_mode = ALWAYS;
    wait_done("back-pressure");
  endtask

  // Coefficients across the register range, in radix-4 Booth digit patterns (666666 has the
  // digits -2, +2, -2 and so on, CCCCCD the digits +1, -1, +1). Over the three passes every digit
  // of the eight coefficients takes a magnitude of one and of two, and a positive and a negative
  // value, so a lost digit term changes the output of both lanes. The top digit of a feedback
  // coefficient reaches its last values only in an unstable section, so the second pass runs the
  // high-pass unstable (HP_C1 negative, HP_C2 positive) and the third the low-pass. Both have no
  // warm-up, and the growth is seen from the start of every segment until the state clips.
  task automatic test_coefficients();
    logic [23:0] values [3][8] = '{
      '{24'h666666, 24'h666666, 24'hCCCCCD, 24'h666666, 24'h666666, 24'h666666, 24'h4CCCCD, 24'hD88889},
      '{24'hCCCCCD, 24'hCCCCCD, 24'h666666, 24'hCCCCCD, 24'hCCCCCD, 24'hCCCCCD, 24'h666666, 24'hF22222},
      '{24'h999999, 24'h4CCCCD, 24'hE66666, 24'h555555, 24'hAAAAAA, 24'h333333, 24'hCCCCCD, 24'h666666}};
    int shifts [3] = '{2, 5, 15};
    int warmups [3] = '{37, 0, 0};
    settings_t s = '{default: 0};
    first_reset();
    make_record(record_of(2024, 0, 1500, 1900, 6, 50000, 800));
    expect_latency = 1;
    for (int pass = 0; pass < 3; pass++) begin
      string what = $sformatf("coefficient pass %0d", pass);
      s.hp_b0 = sign24(32'(values[pass][0]));
      s.hp_c1 = sign24(32'(values[pass][1]));
      s.hp_c2 = sign24(32'(values[pass][2]));
      s.lp_b0 = sign24(32'(values[pass][3]));
      s.lp_b1 = sign24(32'(values[pass][4]));
      s.lp_b2 = sign24(32'(values[pass][5]));
      s.lp_c1 = sign24(32'(values[pass][6]));
      s.lp_c2 = sign24(32'(values[pass][7]));
      s.lp_shift = shifts[pass];
      s.warmup = warmups[pass];
      s.window_code = pass;
      configure(s);
      expect_shadow(what);
      run_and_check(pass == 0, 1, what);
      note($sformatf("%s: %0d high-pass and %0d low-pass samples clipped", what, high_pass_clips, low_pass_clips));

      // A stable section must not clip, because clipping could hide the low digits that it carries.
      if ((high_pass_clips != 0) != (pass == 1) || (low_pass_clips != 0) != (pass == 2))
        fail($sformatf("bench: %s clipped %0d high-pass and %0d low-pass samples, against its purpose", what,
                       high_pass_clips, low_pass_clips));
    end
  endtask

  // RESET TESTS
  settings_t reset_settings;

  task automatic reset_setup();
    reset_settings = '{default: 0};
    load_coefficients("hp5000_lp100", reset_settings);
    reset_settings.warmup = 0;
    reset_settings.window_code = 3;
    make_record(record_of(5, 0, 2000, 1000, 5));
    west_idle_junk = 1;
    first_reset();
    configure(reset_settings);
  endtask

  task automatic wait_west_beats(int count);
    longint begin_cycle = cycle;
    while (west_taken_count < count) begin
      @(posedge clk);
      if (cycle - begin_cycle > 4 * BEATS) begin
        fail($sformatf("only %0d west beats taken", west_taken_count));
        finish_run();
      end
    end
  endtask

  task automatic first_cycle_status(string what, bit aborted);
    logic [31:0] status;
    bit error;
    int waited;
    apb_access(0, STATUS, 32'h0, status, error, 0, 1, waited);
    if (error || status[1:0] != {aborted, 1'b0})
      fail($sformatf("%s: first access after the reset read STATUS %h with pslverr %0d", what, status, error));
  endtask

  task automatic test_main_reset();
    logic [31:0] cycles_before;
    logic [31:0] corrected_before;
    logic [31:0] saturated_before;
    reset_setup();

    @(negedge pclk);
    reset_pulse(1, 0, minimum_reset_ns);
    first_cycle_status("main reset, idle, no run yet", 0);
    after_main_reset("main reset, idle, no run yet", 0);

    run_and_check(1, 0, "first capture");
    @(negedge pclk);
    reset_pulse(1, 0, minimum_reset_ns);
    first_cycle_status("main reset, idle, after one run", 0);
    after_main_reset("main reset, idle, after one run", 0);

    // START in the first cycle after a main reset: refused while STATUS.MAIN_RESET is seen, else a normal run
    @(negedge pclk);
    reset_pulse(1, 0, minimum_reset_ns);
    write_register(CTRL, 32'h3, -1, "START in the first cycle after a main reset", 0, 1);
    if (!bench_busy) begin
      note("START in the first cycle after a main reset was refused");
      after_main_reset("START refused after a main reset", 0);
      start_run(1, 0);
    end
    wait_done("second capture");

    @(negedge pclk);
    reset_pulse(1, 0, minimum_reset_ns);
    first_cycle_status("main reset, idle, after two runs", 0);
    after_main_reset("main reset, idle, after two runs", 0);

    // mid-capture, with STATUS read and a START tried while the reset is held
    start_run(1, 0);
    wait_west_beats(3000);
    fork
      reset_pulse(1, 0, 2.0 * minimum_reset_ns);
      begin
        #(pclk_period_ns * 4.0);
        expect_register(STATUS, 32'h6, "STATUS during a main reset");
        write_register(CTRL, 32'h3, 1, "START during a main reset");
      end
    join
    after_main_reset("main reset in the capture phase", 1);
    expect_shadow("configuration kept across a main reset");

    // mid-filter, and a configuration write in the first cycle after it
    start_run(1, 1);
    wait_beats(2000, 200000);
    @(negedge pclk);
    reset_pulse(1, 0, minimum_reset_ns);
    write_register(WINDOW, 32'h2, 0, "in the first cycle after a main reset", 0, 1);
    after_main_reset("main reset in the filter phase", 1);
    expect_shadow("configuration kept across a main reset");

    // a whole run afterwards, then main resets during status reads
    run_and_check(1, 1, "capture and filter after main resets");
    read_register(RUN_CYCLES, cycles_before);
    read_register(CORRECTED, corrected_before);
    read_register(SATURATED, saturated_before);
    for (int k = 0; k < 4; k++) begin
      fork
        begin
          #(pclk_period_ns * (0.3 + 0.45 * k));
          reset_pulse(1, 0, minimum_reset_ns);
        end
        begin
          expect_register(RUN_CYCLES, cycles_before, "read during a main reset");
          expect_register(CORRECTED, corrected_before, "read during a main reset");
          expect_register(SATURATED, saturated_before, "read during a main reset");
        end
      join
      wait_main_out_of_reset("main reset during a status read");
    end
    expect_register(RUN_CYCLES, cycles_before, "after main resets during status reads");
    expect_register(STATUS, 32'h0, "STATUS after main resets with no run");
  endtask

  task automatic check_registers();
    logic [11:0] unlisted [$] = '{12'h01C, 12'h02C, 12'h048, 12'h04C, 12'h05C, 12'h06C, 12'h080, 12'h084, 12'h400,
                                  12'hFFC};
    logic [11:0] read_only [$] = '{ID, STATUS, CORRECTED, UNCORRECTED, RUN_CYCLES, SATURATED};
    logic [31:0] value;
    expect_register(ID, ID_VALUE, "ID");
    expect_shadow("reset values");
    foreach (read_only[i])
      write_register(read_only[i], 32'hFFFF_FFFF, 1, "read-only register");
    expect_register(ID, ID_VALUE, "ID after a write");
    expect_register(STATUS, 32'h0, "STATUS after a write");
    expect_register(SATURATED, 32'h0, "SATURATED after a write");
    foreach (unlisted[i]) begin
      write_register(unlisted[i], 32'hFFFF_FFFF, 1, "unlisted address");
      read_register(unlisted[i], value, 1);
      if (value != 0)
        fail($sformatf("unlisted address %h read %h", unlisted[i], value));
    end
    foreach (config_registers[i])
      if (config_registers[i] != WARMUP && config_registers[i] != CTRL)
        write_register(config_registers[i], 32'hFFFF_FFFF);
    write_register(IRQ_ENABLE, 32'hFFFF_FFFF);
    write_register(CTRL, 32'hFFFF_FFF6);
    write_register(WARMUP, 32'd8192);
    expect_shadow("all writable bits set");
    write_register(WARMUP, 32'd8193, 1, "W above 8192");
    write_register(WARMUP, 32'h0000_FFFF, 1, "W above 8192");
    expect_register(WARMUP, 32'd8192, "after refused writes");
    write_register(CTRL, 32'h1, 1, "START with neither CAPTURE nor FILTER");
    expect_register(STATUS, 32'h0, "after a refused START");
    foreach (config_registers[i])
      write_register(config_registers[i], 32'h0);
    write_register(IRQ_ENABLE, 32'h0);
    write_register(WINDOW | 12'h3, 32'h2);
    expect_register(WINDOW | 12'h1, 32'h2, "address bits 1:0 ignored");
    expect_shadow("after clearing");
    expect_register(IRQ_STATUS, 32'h0, "IRQ_STATUS with no run");
  endtask

  task automatic first_access_after_apb_reset(string what, bit write);
    logic [31:0] value;
    bit error;
    int waited;
    apb_access(write, write ? IRQ_ENABLE : ID, 32'h1, value, error, 0, 1, waited);
    if (waited < 1)
      fail($sformatf("%s: access whose setup phase fell in the internal reset completed without waiting", what));
    if (error || (!write && value != ID_VALUE))
      fail($sformatf("%s: first access after the reset read %h with pslverr %0d", what, value, error));
  endtask

  task automatic test_apb_reset();
    reset_setup();
    check_registers();
    configure(reset_settings);

    @(negedge pclk);
    reset_pulse(0, 1, minimum_reset_ns);
    first_access_after_apb_reset("APB reset, idle, no run yet", 0);
    after_apb_reset("APB reset, idle, no run yet");

    configure(reset_settings);
    write_register(IRQ_ENABLE, 32'h1);
    run_and_check(1, 0, "first capture");
    @(negedge pclk);
    reset_pulse(0, 1, minimum_reset_ns);
    first_access_after_apb_reset("APB reset, idle, after one run", 1);
    after_apb_reset("APB reset, idle, after one run");

    configure(reset_settings);
    run_and_check(1, 0, "second capture");

    // an access started while presetn is low waits for the reset to end
    fork
      reset_pulse(0, 1, minimum_reset_ns);
      begin
        logic [31:0] value;
        bit error;
        int waited;
        #(pclk_period_ns * 2.5);
        apb_access(0, ID, 32'h0, value, error, 0, 0, waited);
        if (error || value != ID_VALUE || waited < 2)
          fail($sformatf("access during an APB reset: read %h, pslverr %0d, %0d wait cycles", value, error, waited));
      end
    join
    after_apb_reset("APB reset, idle, after two runs");

    // mid-capture
    configure(reset_settings);
    write_register(IRQ_ENABLE, 32'h1);
    start_run(1, 0);
    wait_west_beats(3000);
    reset_pulse(0, 1, minimum_reset_ns);
    after_apb_reset("APB reset in the capture phase");

    // mid-filter
    configure(reset_settings);
    write_register(IRQ_ENABLE, 32'h1);
    start_run(1, 1);
    wait_beats(2000, 200000);
    reset_pulse(0, 1, minimum_reset_ns);
    after_apb_reset("APB reset in the filter phase");

    configure(reset_settings);
    write_register(IRQ_ENABLE, 32'h1);
    run_and_check(1, 1, "capture and filter after APB resets");
  endtask

  // START whose task returns at the access edge, so that a reset can follow
  // at any offset from it
  task automatic start_at_edge(bit capture_phase, bit filter_phase);
    write_register(CTRL, {29'h0, filter_phase, capture_phase, 1'b1}, 0, "START", 1);
    fork
      begin
        @(negedge pclk);
        psel = 1'b0;
        penable = 1'b0;
      end
    join_none
  endtask

  task automatic restore_after(bit apb);
    if (apb) begin
      configure(reset_settings);
      write_register(IRQ_ENABLE, 32'h1);
    end
  endtask

  // Resets swept over the cycles of the start handshake
  task automatic test_sweep_start();
    reset_setup();
    write_register(IRQ_ENABLE, 32'h1);
    for (int k = 0; k < 24; k++) begin
      start_at_edge(1, 0);
      #(clk_period_ns * (1.1 * k + 0.05));
      reset_pulse(1, 0, minimum_reset_ns);
      after_main_reset($sformatf("main reset %0.1f cycles after START", 1.1 * k), 1);
    end
    for (int k = 0; k < 10; k++) begin
      start_at_edge(1, 0);
      #(pclk_period_ns * 0.37 * k + 0.05);
      reset_pulse(0, 1, minimum_reset_ns);
      after_apb_reset($sformatf("APB reset %0.2f APB cycles after START", 0.37 * k));
      restore_after(1);
    end
    for (int k = 0; k < 8; k++) begin
      start_at_edge(1, 0);
      #(clk_period_ns * (2.3 * k + 0.05));
      reset_pulse(1, 1, minimum_reset_ns);
      after_apb_reset($sformatf("both resets %0.1f cycles after START", 2.3 * k));
      restore_after(1);
    end
    run_and_check(1, 0, "capture after the sweep");
  endtask

  // Resets swept over the done handshake of capture runs. The first run
  // measures where irq rises after the last beat.
  task automatic test_sweep_done();
    real offsets [$];
    int kinds [$];                  // 1 main, 2 APB, 3 both
    longint last_beat_ps;
    real irq_delay;
    int same_cycle = 0;
    reset_setup();
    write_register(IRQ_ENABLE, 32'h1);
    start_run(1, 0);
    wait_west_beats(BEATS);
    last_beat_ps = now_ps();
    wait (irq == 1'b1);
    irq_delay = real'(now_ps() - last_beat_ps) / 1000.0;
    wait_done("calibration capture");
    note($sformatf("irq rises %0.1f ns after the last west beat", irq_delay));

    for (int k = 0; k < 10; k++) begin
      offsets.push_back(0.3 + 9.1 * k);
      kinds.push_back(1);
    end
    offsets = {offsets, 0.9, 30.2, irq_delay - 2.7, irq_delay + 3.3, 20.5, irq_delay - 1.1};
    kinds = {kinds, 2, 2, 2, 2, 3, 3};
    foreach (offsets[i]) begin
      logic [31:0] status;
      logic [31:0] irq_status;
      bit main = kinds[i] != 2;
      bit apb = kinds[i] != 1;
      string kind = apb ? main ? "both resets" : "APB reset" : "main reset";
      string what = $sformatf("%s %0.1f ns after the last beat", kind, offsets[i]);
      start_run(1, 0);
      wait_west_beats(BEATS);
      #(offsets[i] > 0.0 ? offsets[i] : 0.01);
      reset_pulse(main, apb, minimum_reset_ns);
      wait_main_out_of_reset(what);
      wait_not_busy(what);
      read_register(STATUS, status);
      read_register(IRQ_STATUS, irq_status);
      note($sformatf("%s: STATUS %h, IRQ_STATUS %h", what, status, irq_status));
      if (apb && (status != 0 || irq_status != 0))
        fail($sformatf("%s: STATUS %h and IRQ_STATUS %h, expected reset values", what, status, irq_status));
      if (!apb && !(status[1] || irq_status[0]))
        fail($sformatf("%s: the run was neither done nor aborted", what));
      if (irq_status[0])
        write_register(IRQ_STATUS, 32'h1);
      expect_rest(what, 100);
      restore_after(apb);
    end

    // DONE cleared by a write in each cycle around the one that sets it
    for (int k = 0; k < 8; k++) begin
      logic [31:0] irq_status;
      longint write_edge_ps;
      int cycles_after;
      string what = $sformatf("DONE cleared %0.1f ns after the expected irq", 2.5 * k - 10.0);
      start_run(1, 0);
      wait_west_beats(BEATS);
      #(irq_delay - 1.5 * pclk_period_ns + 2.5 * k - 10.0);
      irq_rise_edge_ps = -1;
      write_register(IRQ_STATUS, 32'h1, 0, what);
      write_edge_ps = apb_edge_ps;
      wait_not_busy(what);
      read_register(IRQ_STATUS, irq_status);
      if (irq_rise_edge_ps < 0) begin
        fail($sformatf("%s: irq never rose", what));
        continue;
      end
      cycles_after = int'((write_edge_ps - irq_rise_edge_ps) / longint'(pclk_period_ns * 1000.0));
      if (write_edge_ps == irq_rise_edge_ps)
        same_cycle++;
      if (irq_status[0] != (write_edge_ps <= irq_rise_edge_ps))
        fail($sformatf("%s: clear %0d cycles after DONE was set left IRQ_STATUS %h", what, cycles_after, irq_status));
      if (irq_status[0])
        write_register(IRQ_STATUS, 32'h1);
      end_expectations();
    end
    note($sformatf("DONE set and cleared in one cycle %0d times", same_cycle));
    if (same_cycle == 0)
      fail("no clear of IRQ_STATUS met the setting of DONE in one cycle");
    run_and_check(1, 0, "capture after the sweep");
  endtask

  // Resets swept over APB accesses, then resets at random points of random traffic
  task automatic test_sweep_apb();
    logic [31:0] cycles_before;
    reset_setup();
    write_register(IRQ_ENABLE, 32'h1);
    run_and_check(1, 0, "capture");
    read_register(RUN_CYCLES, cycles_before);

    for (int k = 0; k < 12; k++) begin
      fork
        write_register(WARMUP, 32'(100 + k), 0, "write across a main reset");
        begin
          #(clk_period_ns * (2.1 * k + 0.3));
          reset_pulse(1, 0, minimum_reset_ns);
        end
      join
      expect_register(WARMUP, 32'(100 + k), "write across a main reset");
      expect_register(RUN_CYCLES, cycles_before, "after a main reset");
    end
    for (int k = 0; k < 12; k++) begin
      fork
        expect_register(RUN_CYCLES, cycles_before, "read across a main reset");
        begin
          #(clk_period_ns * (2.1 * k + 0.3));
          reset_pulse(1, 0, minimum_reset_ns);
        end
      join
    end
    wait_main_out_of_reset("main resets across APB accesses");
    for (int k = 0; k < 8; k++) begin
      fork
        write_register(WINDOW, 32'h3, 0, "write across an APB reset");
        begin
          #(clk_period_ns * (3.1 * k + 0.3));
          reset_pulse(0, 1, minimum_reset_ns);
        end
      join
      after_apb_reset($sformatf("APB reset %0d across a write", k));
    end
    configure(reset_settings);
    write_register(IRQ_ENABLE, 32'h1);

    // random traffic and resets
    for (int i = 0; i < 10; i++) begin
      int kind = $urandom_range(2);
      bit main = kind != 1;
      bit apb = kind != 0;
      real length = minimum_reset_ns * (1.0 + $urandom_range(100) / 100.0);
      string what = $sformatf("random reset %0d (main %0d, APB %0d, %0.1f ns)", i, main, apb, length);
      start_run(1, $urandom_range(1));
      wait_cycles($urandom_range(BEATS - 200));
      #($urandom_range(1000) / 1000.0 * pclk_period_ns);
      reset_pulse(main, apb, length);
      if (apb)
        after_apb_reset(what);
      else
        after_main_reset(what, 1);
      restore_after(apb);
    end
    run_and_check(1, 1, "capture and filter after random resets");
  endtask

  // SATURATION COUNT
  longint pclk_period_ps = 10000;
  longint count_read_edge [$];      // pclk edge of each read of SATURATED
  logic [31:0] count_read_value [$];
  int reads_at_done = 0;            // reads at the edge that copies the count
  int reads_after_done = 0;         // reads in the first pclk cycle after it

  task automatic read_count(bit chained);
    logic [31:0] value;
    bit error;
    int waited;
    apb_access(0, SATURATED, 32'h0, value, error, chained, 0, waited);
    if (error)
      fail("read of SATURATED completed with pslverr");
    count_read_edge.push_back(apb_edge_ps);
    count_read_value.push_back(value);
  endtask

  // Reads SATURATED right after START, every 100 APB cycles until the last transfer, then back to
  // back until irq has risen. Back-to-back reads complete on every second edge, so parity (0 or 1,
  // or -1 for either) picks the edges by their count from the START edge.
  task automatic read_count_through_run(longint start_edge_ps, int parity);
    count_read_edge.delete();
    count_read_value.delete();
    irq_rise_edge_ps = -1;
    read_count(0);
    for (int i = 1; !run_transfers_done; i++) begin
      @(posedge pclk);
      if (i % 100 == 0)
        read_count(0);
    end

    @(posedge pclk);
    if (parity >= 0 && ((now_ps() - start_edge_ps) / pclk_period_ps) % 2 != parity)
      @(posedge pclk);
    for (int i = 0; irq_rise_edge_ps < 0 || count_read_edge[$] < irq_rise_edge_ps + 2 * pclk_period_ps; i++) begin
      if (i == 200) begin
        fail("no irq within 400 APB cycles of the last transfer");
        break;
      end
      read_count(1);
    end
    read_count(0);
  endtask

  // DONE, the copy of the count and the fall of BUSY share the edge after which irq rises. A read
  // at that edge or before it gives the count of the run before, a read after it the new count.
  // Returns the reads in the first cycle after that edge.
  function automatic int judge_count_reads(string what, logic [31:0] old_count, logic [31:0] new_count);
    int at_done = 0;
    int after_done = 0;
    foreach (count_read_edge[i]) begin
      logic [31:0] expected = count_read_edge[i] > irq_rise_edge_ps ? new_count : old_count;
      longint cycles = (count_read_edge[i] - irq_rise_edge_ps) / pclk_period_ps;
      if (count_read_value[i] !== expected)
        fail($sformatf("%s: SATURATED read %0d at %0d APB cycles from done, expected %0d", what, count_read_value[i],
                       cycles, expected));
      if (cycles == 0)
        at_done++;
      if (cycles == 1)
        after_done++;
    end
    reads_at_done += at_done;
    reads_after_done += after_done;
    note($sformatf("%s: %0d reads of SATURATED, %0d at the edge of done and %0d in the first cycle after it", what,
                   count_read_edge.size(), at_done, after_done));
    return after_done;
  endfunction

  // The limited record runs first under back-pressure on both east streams, then as a capture
  // alone, which counts 0. Two filter-only runs follow, read back to back around done with opposite
  // parities, so that one read falls at the edge of done and one in the first cycle after it. They
  // take the same time from START because the second starts a multiple of eight APB cycles
  // (100 clk cycles, whole slot rounds) after the first. Each reset alone ends a run at the last.
  task automatic test_saturation();
    record_parameters_t record;
    settings_t s;
    settings_t unstable;
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] corrected_before;
    bit error;
    int waited;
    longint first_start_ps;
    longint first_done_cycles;
    longint start_ps;
    int first_cycle_reads;
    int parity;
    first_reset();
    cross_check("warmup128_limited", record, s);
    for (int segment = 0; segment < SEGMENTS; segment++)
      if (limited_in_segment[segment] == 0)
        fail($sformatf("bench: segment %0d of the limited record has no limited sample", segment));
    if (limited_in_warmup == 0)
      fail("bench: no warm-up sample of the limited record is limited");
    configure(s);

    // back-pressure on both streams, and win_ready held low until the filter phase stops
    start_run(1, 1);
    fork
      begin
        int beats_before;
        ftie_mode = RANDOM;
        ftie_percent = 15;
        win_mode = RANDOM;
        win_percent = 10;
        wait_beats(4000, 200000);
        // Beats also pause through the warm-up between rounds, so the stop must last longer.
        ftie_mode = ALWAYS;
        win_mode = HELD_LOW;
        do begin
          beats_before = beats_seen;
          wait_cycles(4 * s.warmup + 500);
        end while (beats_seen != beats_before);
        if (beats_seen == BEATS)
          fail("the filter phase went on to its end with win_ready held low");
        ftie_mode = BURSTS;
        win_mode = BURSTS;
        wait_beats(12000, 200000);
        ftie_mode = ALWAYS;
        win_mode = ALWAYS;
      end
      read_count_through_run(apb_edge_ps, -1);
    join
    wait_done("limited record under back-pressure");
    void'(judge_count_reads("limited record under back-pressure", 32'h0, run_saturated));
    if (figure_filter_cycles < 8 * (SEGMENT_LEN + s.warmup) + 2000)
      fail($sformatf("bench: back-pressure did not pause the filter phase (%0d cycles)", figure_filter_cycles));

    // refused writes
    write_register(SATURATED, ~saturated_expected, 1, "write to SATURATED");
    write_register(SATURATED, 32'h0, 1, "write to SATURATED");
    expect_register(SATURATED, saturated_expected, "after refused writes");
    expect_shadow("after refused writes to SATURATED");

    // capture alone
    previous = saturated_expected;
    start_run(1, 0);
    read_count_through_run(apb_edge_ps, -1);
    wait_done("capture alone");
    void'(judge_count_reads("capture alone", previous, run_saturated));

    // A high-pass with both poles outside the unit circle runs to the state limit within the
    // warm-up and stays there, so nearly every delivered sample is limited.
    unstable = s;
    unstable.hp_b0 = 1024;
    unstable.hp_c1 = -8388608;
    unstable.hp_c2 = -8388608;
    configure(unstable);
    previous = saturated_expected;
    start_run(0, 1);
    first_start_ps = apb_edge_ps;
    read_count_through_run(first_start_ps, -1);
    wait_done("unstable high-pass");
    first_cycle_reads = judge_count_reads("unstable high-pass", previous, run_saturated);
    if (run_saturated < 130000)
      fail($sformatf("bench: the unstable high-pass limits only %0d samples", run_saturated));
    first_done_cycles = (irq_rise_edge_ps - first_start_ps) / pclk_period_ps;
    parity = int'((first_done_cycles + (first_cycle_reads > 0 ? 0 : 1)) % 2);

    // same start phase, other parity
    configure(s);
    previous = saturated_expected;
    do
      @(posedge pclk);
    while ((now_ps() + 2 * pclk_period_ps - first_start_ps) % (8 * pclk_period_ps) != 0);
    start_run(0, 1);
    start_ps = apb_edge_ps;
    read_count_through_run(start_ps, parity);
    wait_done("limited record again");
    void'(judge_count_reads("limited record again", previous, run_saturated));
    if ((irq_rise_edge_ps - start_ps) / pclk_period_ps != first_done_cycles)
      fail($sformatf("done came %0d APB cycles after START, %0d in the run before",
                     (irq_rise_edge_ps - start_ps) / pclk_period_ps, first_done_cycles));
    if (reads_at_done == 0 || reads_after_done == 0)
      fail($sformatf("%0d reads of SATURATED at the edge of done and %0d in the first cycle after it", reads_at_done,
                     reads_after_done));

    // main reset in a run
    configure(unstable);
    read_register(CORRECTED, corrected_before);
    start_run(0, 1);
    wait_beats(3000, 100000);
    @(negedge pclk);
    reset_pulse(1, 0, minimum_reset_ns);
    apb_access(0, SATURATED, 32'h0, value, error, 0, 1, waited);
    if (error || value !== saturated_expected)
      fail($sformatf("first read after a main reset in a run: SATURATED %0d with pslverr %0d, expected %0d", value,
                     error, saturated_expected));
    after_main_reset("main reset in a limiting run", 1);
    expect_register(CORRECTED, corrected_before, "after a main reset in a run");

    // APB reset in a run
    start_run(1, 0);
    wait_west_beats(3000);
    @(negedge pclk);
    reset_pulse(0, 1, minimum_reset_ns);
    apb_access(0, SATURATED, 32'h0, value, error, 0, 1, waited);
    if (waited < 1 || error || value !== 32'h0)
      fail($sformatf("first read after an APB reset in a run: SATURATED %0d with pslverr %0d after %0d wait cycles",
                     value, error, waited));
    after_apb_reset("APB reset in a limiting run");
  endtask

  task automatic run_test(string name);
    case (name)
      "workload":     test_workload();
      "warmup":       test_warmup();
      "offset":       test_offset();
      "errors":       test_errors();
      "backpressure": test_backpressure();
      "coefficients": test_coefficients();
      "main_reset":   test_main_reset();
      "apb_reset":    test_apb_reset();
      "sweep_start":  test_sweep_start();
      "sweep_done":   test_sweep_done();
      "sweep_apb":    test_sweep_apb();
      "saturation":   test_saturation();
      default:        fail($sformatf("no test named %s", name));
    endcase
    $display("FIGURE cycles %0d", cycle);
  endtask

  // MAIN
  real watchdog_us = 400.0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("latency_limit=%d", latency_limit));
    void'($value$plusargs("cases=%s", case_folder));
    minimum_reset_ns = 5.0 * pclk_period_ns;
    pclk_period_ps = longint'(pclk_period_ns * 1000.0);
    case (test_name)
      "workload":     watchdog_us = 200.0;
      "backpressure": watchdog_us = 250.0;
      "sweep_start":  watchdog_us = 150.0;
      "sweep_done":   watchdog_us = 600.0;
      "sweep_apb":    watchdog_us = 450.0;
      "offset":       watchdog_us = 450.0;
      "saturation":   watchdog_us = 400.0;
      default:        watchdog_us = 350.0;
    endcase
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
        finish_run();
      end
    join_none
    #1;
    if (jtf_tb_log_pkg::bank_instances != BANKS || jtf_tb_log_pkg::bank_name_clash)
      fail($sformatf("%0d SRAM instances, bank numbers not 0 to 31 in their instance names",
                     jtf_tb_log_pkg::bank_instances));
    run_test(test_name);
    finish_run();
  end

endmodule
