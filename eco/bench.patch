diff -ruN a/tb/jtf_tb.sv b/tb/jtf_tb.sv
--- a/tb/jtf_tb.sv
+++ b/tb/jtf_tb.sv
@@ -168,8 +168,9 @@
   localparam logic [11:0] CORRECTED    = 12'h070;
   localparam logic [11:0] UNCORRECTED  = 12'h074;
   localparam logic [11:0] RUN_CYCLES   = 12'h078;
+  localparam logic [11:0] SATURATED    = 12'h07C;
 
-  localparam logic [31:0] ID_VALUE = 32'h4A54_0100 | LANES;
+  localparam logic [31:0] ID_VALUE = 32'h4A54_0200 | LANES;
   localparam int START_BIT = 0;
   localparam int CAPTURE_BIT = 1;
   localparam int FILTER_BIT = 2;
@@ -287,6 +288,10 @@
   longint reads_matched = 0;
   longint first_read_ps = -1;
 
+  // SATURATED of the last completed run, and of the run under way
+  logic [31:0] saturated_expected = 0;
+  logic [31:0] run_saturated = 0;
+
   // Figures of the last completed run
   longint figure_reads = 0;
   longint figure_filter_cycles = 0;
@@ -775,6 +780,7 @@
     irq_allowed = 0;
     expect_quiet = 0;
     bench_busy = 1;
+    run_saturated = 0;
     if (capture_phase) begin
       capture(run_settings);
       foreach (written[w])
@@ -794,6 +800,7 @@
       if (!record_defined)
         fail("bench error: filter-only run with no defined record");
       filter(run_settings);
+      run_saturated = 32'(limited_samples);
       foreach (read_ps[s, n])
         read_ps[s][n] = -1;
       beats_expected = BEATS;
@@ -1011,6 +1018,8 @@
       figure_reads = reads_matched;
       figure_filter_cycles = (run_last_transfer_ps - first_read_ps) / clk_period_ps + 1;
     end
+    expect_register(SATURATED, run_saturated, {what, ": SATURATED"});
+    saturated_expected = run_saturated;
     read_register(RUN_CYCLES, value);
     figure_run_cycles = value;
     if (longint'(value) > (irq_ps - run_start_ps) / clk_period_ps + 1 ||
@@ -1024,8 +1033,9 @@
     if (irq)
       fail($sformatf("%s: irq still high after DONE was cleared", what));
     expect_register(IRQ_STATUS, 32'h0, {what, ": IRQ_STATUS after clear"});
-    note($sformatf("%s done: %0d beats, %0d results, %0d corrected and %0d uncorrectable reads, RUN_CYCLES %0d", what,
-                   beats_seen, results_seen, corrected_reads, uncorrected_reads, figure_run_cycles));
+    note($sformatf("%s done: %0d beats, %0d results, %0d corrected, %0d uncorrectable, SATURATED %0d, RUN_CYCLES %0d",
+                   what, beats_seen, results_seen, corrected_reads, uncorrected_reads, run_saturated,
+                   figure_run_cycles));
   endtask
 
   task automatic run_and_check(bit capture_phase, bit filter_phase, string what);
@@ -1051,6 +1061,7 @@
   task automatic after_main_reset_body(string what, bit aborted);
     wait_main_out_of_reset_body(what);
     expect_register(STATUS, aborted ? 32'h2 : 32'h0, {what, ": STATUS"});
+    expect_register(SATURATED, saturated_expected, {what, ": SATURATED of the last completed run"});
     expect_rest_body(what, 300);
   endtask
 
@@ -1059,6 +1070,7 @@
   task automatic after_apb_reset_body(string what);
     wait_main_out_of_reset_body(what);
     expect_register(STATUS, 32'h0, {what, ": STATUS"});
+    expect_register(SATURATED, 32'h0, {what, ": SATURATED"});
     expect_rest_body(what, 300);
     expect_shadow_body({what, ": registers"});
   endtask
@@ -1097,6 +1109,7 @@
       apb_reset_acting = 0;
       clear_shadow();
       irq_allowed = 0;
+      saturated_expected = 0;
     end
     end_expectations();
     record_defined = 0;
@@ -1126,22 +1139,27 @@
     presetn = 1'b1;
     resets_held = 0;
     clear_shadow();
+    saturated_expected = 0;
     expect_quiet = 1;
     checks_on = 1;
     wait_main_out_of_reset("first reset");
     expect_register(ID, ID_VALUE, "ID");
     expect_register(STATUS, 32'h0, "STATUS after the first reset");
+    expect_register(SATURATED, 32'h0, "SATURATED after the first reset");
     expect_register(IRQ_STATUS, 32'h0, "IRQ_STATUS after the first reset");
     expect_shadow("after the first reset");
     write_register(IRQ_ENABLE, 32'h1);
   endtask
 
   // CROSS-CHECK OF THE BENCH MODEL
+  // The bench runs from the top of the repository on the patched copy, whose cases hold the
+  // saturation count.
+  string case_folder = "build/jtf_eco/src/tests/cases/";
   logic [127:0] case_lines [2048];
 
   task automatic load_case(string name, output record_parameters_t record, output settings_t s, output int listed,
                            output int first_beat_line, output int result_count, output int first_result_line);
-    string path = {"tests/cases/check_", name, ".hex"};
+    string path = {case_folder, "check_", name, ".hex"};
     foreach (case_lines[i])
       case_lines[i] = '1;
     $readmemh(path, case_lines);
@@ -1179,7 +1197,7 @@
     load_case(name, record, s, listed, first_beat_line, result_count, first_result_line);
     // Lines past the end of the file keep their filling of ones
     if (listed == 0 || result_count < 0 || result_count > 128 ||
-        case_lines[first_result_line + result_count + 1] == '1) begin
+        case_lines[first_result_line + result_count + 2] == '1) begin
       fail($sformatf("cross-check file for case %s is missing or cut short", name));
       return;
     end
@@ -1207,13 +1225,18 @@
       fail($sformatf("bench model, case %s: counters %0d and %0d, reference %0d and %0d", name, corrected_reads,
                      uncorrected_reads, case_lines[first_result_line + result_count][31:0],
                      case_lines[first_result_line + result_count + 1][31:0]));
+    if (limited_samples != longint'(case_lines[first_result_line + result_count + 2][31:0]))
+      fail($sformatf("bench model, case %s: %0d limited samples, reference %0d", name, limited_samples,
+                     case_lines[first_result_line + result_count + 2][31:0]));
     note($sformatf("bench model against reference case %s: %0d beats and %0d results compared, %0d differ", name,
                    listed, result_count, errors));
+    note($sformatf("case %s: %0d limited samples delivered, %0d in warm-ups", name, limited_samples,
+                   limited_in_warmup));
   endtask
 
   task automatic load_coefficients_body(string name, inout settings_t s);
     logic [31:0] lines [9];
-    string path = {"tests/cases/coef_", name, ".hex"};
+    string path = {case_folder, "coef_", name, ".hex"};
     foreach (lines[i])
       lines[i] = '1;
     $readmemh(path, lines);
@@ -1268,6 +1291,8 @@
     configure(s);
     expect_latency = 1;
     start_run(1, 1);
+    if (run_saturated != 0)
+      fail($sformatf("bench: the workload's record limits %0d samples, where SATURATED must read 0", run_saturated));
     wait_done("workload");
     report_figures("workload");
   endtask
@@ -1601,6 +1626,7 @@
   task automatic test_main_reset();
     logic [31:0] cycles_before;
     logic [31:0] corrected_before;
+    logic [31:0] saturated_before;
     reset_setup();
 
     @(negedge pclk);
@@ -1657,6 +1683,7 @@
     run_and_check(1, 1, "capture and filter after main resets");
     read_register(RUN_CYCLES, cycles_before);
     read_register(CORRECTED, corrected_before);
+    read_register(SATURATED, saturated_before);
     for (int k = 0; k < 4; k++) begin
       fork
         begin
@@ -1666,6 +1693,7 @@
         begin
           expect_register(RUN_CYCLES, cycles_before, "read during a main reset");
           expect_register(CORRECTED, corrected_before, "read during a main reset");
+          expect_register(SATURATED, saturated_before, "read during a main reset");
         end
       join
       wait_main_out_of_reset("main reset during a status read");
@@ -1675,9 +1703,9 @@
   endtask
 
   task automatic check_registers();
-    logic [11:0] unlisted [$] = '{12'h01C, 12'h02C, 12'h048, 12'h04C, 12'h05C, 12'h06C, 12'h07C, 12'h080, 12'h400,
+    logic [11:0] unlisted [$] = '{12'h01C, 12'h02C, 12'h048, 12'h04C, 12'h05C, 12'h06C, 12'h080, 12'h084, 12'h400,
                                   12'hFFC};
-    logic [11:0] read_only [$] = '{ID, STATUS, CORRECTED, UNCORRECTED, RUN_CYCLES};
+    logic [11:0] read_only [$] = '{ID, STATUS, CORRECTED, UNCORRECTED, RUN_CYCLES, SATURATED};
     logic [31:0] value;
     expect_register(ID, ID_VALUE, "ID");
     expect_shadow("reset values");
@@ -1685,6 +1713,7 @@
       write_register(read_only[i], 32'hFFFF_FFFF, 1, "read-only register");
     expect_register(ID, ID_VALUE, "ID after a write");
     expect_register(STATUS, 32'h0, "STATUS after a write");
+    expect_register(SATURATED, 32'h0, "SATURATED after a write");
     foreach (unlisted[i]) begin
       write_register(unlisted[i], 32'hFFFF_FFFF, 1, "unlisted address");
       read_register(unlisted[i], value, 1);
@@ -1972,6 +2001,210 @@
     run_and_check(1, 1, "capture and filter after random resets");
   endtask
 
+  // SATURATION COUNT
+  longint pclk_period_ps = 10000;
+  longint count_read_edge [$];      // pclk edge of each read of SATURATED
+  logic [31:0] count_read_value [$];
+  int reads_at_done = 0;            // reads at the edge that copies the count
+  int reads_after_done = 0;         // reads in the first pclk cycle after it
+
+  task automatic read_count(bit chained);
+    logic [31:0] value;
+    bit error;
+    int waited;
+    apb_access(0, SATURATED, 32'h0, value, error, chained, 0, waited);
+    if (error)
+      fail("read of SATURATED completed with pslverr");
+    count_read_edge.push_back(apb_edge_ps);
+    count_read_value.push_back(value);
+  endtask
+
+  // Reads SATURATED right after START, every 100 APB cycles until the last transfer, then back to
+  // back until irq has risen. Back-to-back reads complete on every second edge, so parity (0 or 1,
+  // or -1 for either) picks the edges by their count from the START edge.
+  task automatic read_count_through_run(longint start_edge_ps, int parity);
+    count_read_edge.delete();
+    count_read_value.delete();
+    irq_rise_edge_ps = -1;
+    read_count(0);
+    for (int i = 1; !run_transfers_done; i++) begin
+      @(posedge pclk);
+      if (i % 100 == 0)
+        read_count(0);
+    end
+
+    @(posedge pclk);
+    if (parity >= 0 && ((now_ps() - start_edge_ps) / pclk_period_ps) % 2 != parity)
+      @(posedge pclk);
+    for (int i = 0; irq_rise_edge_ps < 0 || count_read_edge[$] < irq_rise_edge_ps + 2 * pclk_period_ps; i++) begin
+      if (i == 200) begin
+        fail("no irq within 400 APB cycles of the last transfer");
+        break;
+      end
+      read_count(1);
+    end
+    read_count(0);
+  endtask
+
+  // DONE, the copy of the count and the fall of BUSY share the edge after which irq rises. A read
+  // at that edge or before it gives the count of the run before, a read after it the new count.
+  // Returns the reads in the first cycle after that edge.
+  function automatic int judge_count_reads(string what, logic [31:0] old_count, logic [31:0] new_count);
+    int at_done = 0;
+    int after_done = 0;
+    foreach (count_read_edge[i]) begin
+      logic [31:0] expected = count_read_edge[i] > irq_rise_edge_ps ? new_count : old_count;
+      longint cycles = (count_read_edge[i] - irq_rise_edge_ps) / pclk_period_ps;
+      if (count_read_value[i] !== expected)
+        fail($sformatf("%s: SATURATED read %0d at %0d APB cycles from done, expected %0d", what, count_read_value[i],
+                       cycles, expected));
+      if (cycles == 0)
+        at_done++;
+      if (cycles == 1)
+        after_done++;
+    end
+    reads_at_done += at_done;
+    reads_after_done += after_done;
+    note($sformatf("%s: %0d reads of SATURATED, %0d at the edge of done and %0d in the first cycle after it", what,
+                   count_read_edge.size(), at_done, after_done));
+    return after_done;
+  endfunction
+
+  // The limited record runs first under back-pressure on both east streams, then as a capture
+  // alone, which counts 0. Two filter-only runs follow, read back to back around done with opposite
+  // parities, so that one read falls at the edge of done and one in the first cycle after it. They
+  // take the same time from START because the second starts a multiple of eight APB cycles
+  // (100 clk cycles, whole slot rounds) after the first. Each reset alone ends a run at the last.
+  task automatic test_saturation();
+    record_parameters_t record;
+    settings_t s;
+    settings_t unstable;
+    logic [31:0] previous;
+    logic [31:0] value;
+    logic [31:0] corrected_before;
+    bit error;
+    int waited;
+    longint first_start_ps;
+    longint first_done_cycles;
+    longint start_ps;
+    int first_cycle_reads;
+    int parity;
+    first_reset();
+    cross_check("warmup128_limited", record, s);
+    for (int segment = 0; segment < SEGMENTS; segment++)
+      if (limited_in_segment[segment] == 0)
+        fail($sformatf("bench: segment %0d of the limited record has no limited sample", segment));
+    if (limited_in_warmup == 0)
+      fail("bench: no warm-up sample of the limited record is limited");
+    configure(s);
+
+    // back-pressure on both streams, and win_ready held low until the filter phase stops
+    start_run(1, 1);
+    fork
+      begin
+        int beats_before;
+        ftie_mode = RANDOM;
+        ftie_percent = 15;
+        win_mode = RANDOM;
+        win_percent = 10;
+        wait_beats(4000, 200000);
+        // Beats also pause through the warm-up between rounds, so the stop must last longer.
+        ftie_mode = ALWAYS;
+        win_mode = HELD_LOW;
+        do begin
+          beats_before = beats_seen;
+          wait_cycles(4 * s.warmup + 500);
+        end while (beats_seen != beats_before);
+        if (beats_seen == BEATS)
+          fail("the filter phase went on to its end with win_ready held low");
+        ftie_mode = BURSTS;
+        win_mode = BURSTS;
+        wait_beats(12000, 200000);
+        ftie_mode = ALWAYS;
+        win_mode = ALWAYS;
+      end
+      read_count_through_run(apb_edge_ps, -1);
+    join
+    wait_done("limited record under back-pressure");
+    void'(judge_count_reads("limited record under back-pressure", 32'h0, run_saturated));
+    if (figure_filter_cycles < 8 * (SEGMENT_LEN + s.warmup) + 2000)
+      fail($sformatf("bench: back-pressure did not pause the filter phase (%0d cycles)", figure_filter_cycles));
+
+    // refused writes
+    write_register(SATURATED, ~saturated_expected, 1, "write to SATURATED");
+    write_register(SATURATED, 32'h0, 1, "write to SATURATED");
+    expect_register(SATURATED, saturated_expected, "after refused writes");
+    expect_shadow("after refused writes to SATURATED");
+
+    // capture alone
+    previous = saturated_expected;
+    start_run(1, 0);
+    read_count_through_run(apb_edge_ps, -1);
+    wait_done("capture alone");
+    void'(judge_count_reads("capture alone", previous, run_saturated));
+
+    // A high-pass with both poles outside the unit circle runs to the state limit within the
+    // warm-up and stays there, so nearly every delivered sample is limited.
+    unstable = s;
+    unstable.hp_b0 = 1024;
+    unstable.hp_c1 = -8388608;
+    unstable.hp_c2 = -8388608;
+    configure(unstable);
+    previous = saturated_expected;
+    start_run(0, 1);
+    first_start_ps = apb_edge_ps;
+    read_count_through_run(first_start_ps, -1);
+    wait_done("unstable high-pass");
+    first_cycle_reads = judge_count_reads("unstable high-pass", previous, run_saturated);
+    if (run_saturated < 130000)
+      fail($sformatf("bench: the unstable high-pass limits only %0d samples", run_saturated));
+    first_done_cycles = (irq_rise_edge_ps - first_start_ps) / pclk_period_ps;
+    parity = int'((first_done_cycles + (first_cycle_reads > 0 ? 0 : 1)) % 2);
+
+    // same start phase, other parity
+    configure(s);
+    previous = saturated_expected;
+    do
+      @(posedge pclk);
+    while ((now_ps() + 2 * pclk_period_ps - first_start_ps) % (8 * pclk_period_ps) != 0);
+    start_run(0, 1);
+    start_ps = apb_edge_ps;
+    read_count_through_run(start_ps, parity);
+    wait_done("limited record again");
+    void'(judge_count_reads("limited record again", previous, run_saturated));
+    if ((irq_rise_edge_ps - start_ps) / pclk_period_ps != first_done_cycles)
+      fail($sformatf("done came %0d APB cycles after START, %0d in the run before",
+                     (irq_rise_edge_ps - start_ps) / pclk_period_ps, first_done_cycles));
+    if (reads_at_done == 0 || reads_after_done == 0)
+      fail($sformatf("%0d reads of SATURATED at the edge of done and %0d in the first cycle after it", reads_at_done,
+                     reads_after_done));
+
+    // main reset in a run
+    configure(unstable);
+    read_register(CORRECTED, corrected_before);
+    start_run(0, 1);
+    wait_beats(3000, 100000);
+    @(negedge pclk);
+    reset_pulse(1, 0, minimum_reset_ns);
+    apb_access(0, SATURATED, 32'h0, value, error, 0, 1, waited);
+    if (error || value !== saturated_expected)
+      fail($sformatf("first read after a main reset in a run: SATURATED %0d with pslverr %0d, expected %0d", value,
+                     error, saturated_expected));
+    after_main_reset("main reset in a limiting run", 1);
+    expect_register(CORRECTED, corrected_before, "after a main reset in a run");
+
+    // APB reset in a run
+    start_run(1, 0);
+    wait_west_beats(3000);
+    @(negedge pclk);
+    reset_pulse(0, 1, minimum_reset_ns);
+    apb_access(0, SATURATED, 32'h0, value, error, 0, 1, waited);
+    if (waited < 1 || error || value !== 32'h0)
+      fail($sformatf("first read after an APB reset in a run: SATURATED %0d with pslverr %0d after %0d wait cycles",
+                     value, error, waited));
+    after_apb_reset("APB reset in a limiting run");
+  endtask
+
   task automatic run_test(string name);
     case (name)
       "workload":     test_workload();
@@ -1985,6 +2218,7 @@
       "sweep_start":  test_sweep_start();
       "sweep_done":   test_sweep_done();
       "sweep_apb":    test_sweep_apb();
+      "saturation":   test_saturation();
       default:        fail($sformatf("no test named %s", name));
     endcase
     $display("FIGURE cycles %0d", cycle);
@@ -1996,7 +2230,9 @@
   initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("latency_limit=%d", latency_limit));
+    void'($value$plusargs("cases=%s", case_folder));
     minimum_reset_ns = 5.0 * pclk_period_ns;
+    pclk_period_ps = longint'(pclk_period_ns * 1000.0);
     case (test_name)
       "workload":     watchdog_us = 200.0;
       "backpressure": watchdog_us = 250.0;
@@ -2004,6 +2240,7 @@
       "sweep_done":   watchdog_us = 600.0;
       "sweep_apb":    watchdog_us = 450.0;
       "offset":       watchdog_us = 450.0;
+      "saturation":   watchdog_us = 400.0;
       default:        watchdog_us = 350.0;
     endcase
     fork
diff -ruN a/tb/jtf_tb_model_pkg.sv b/tb/jtf_tb_model_pkg.sv
--- a/tb/jtf_tb_model_pkg.sv
+++ b/tb/jtf_tb_model_pkg.sv
@@ -50,6 +50,9 @@
   longint uncorrected_reads;
   longint high_pass_clips;
   longint low_pass_clips;
+  longint limited_samples;                    // delivered and limited at the lane output
+  longint limited_in_segment [SEGMENTS];
+  longint limited_in_warmup;                  // limited, but dropped with the warm-up
   int window_length;
 
   // RECORD GENERATOR
@@ -209,6 +212,8 @@
     uncorrected_reads = 0;
     high_pass_clips = 0;
     low_pass_clips = 0;
+    limited_samples = 0;
+    limited_in_warmup = 0;
     results.delete();
 
     for (int segment = 0; segment < SEGMENTS; segment++) begin
@@ -216,6 +221,7 @@
       longint lp_x_1 = 0, lp_x_2 = 0, lp_y_1 = 0, lp_y_2 = 0, lp_r_1 = 0, lp_r_2 = 0;
       longint maximum = 0, minimum = 0, sumsq = 0;
       bit error_seen = 0;
+      limited_in_segment[segment] = 0;
 
       for (int n = -cfg.warmup; n < SEGMENT_LEN; n++) begin
         int a = sample_address(segment, n);
@@ -286,6 +292,12 @@
 
         // Output rounding
         z = sat((lp_y + 32) >>> 6, 16, clipped);
+        if (clipped && n < 0)
+          limited_in_warmup++;
+        if (clipped && n >= 0) begin
+          limited_samples++;
+          limited_in_segment[segment]++;
+        end
 
         // Window reducer
         if (n >= 0) begin
diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -84,7 +84,8 @@
 next         8                 ``R``, the number of window results
 next ``R``   16                every window result of the run, in stream order
 next         8                 ``CORRECTED`` after the run (0)
-last         8                 ``UNCORRECTED`` after the run (0)
+next         8                 ``UNCORRECTED`` after the run (0)
+last         8                 ``SATURATED`` after the run
 ============ ================= ================================================
 
 The beats listed are ``n`` = 0 to 255 of round 0, that is of segments 0 to 7.
@@ -103,8 +104,15 @@
                                                                of 32,000 that clips at both
                                                                ends, step of -40,000 at
                                                                segment 7, ``n`` = 50
+check_warmup128_limited      128     2,048  hp5000_lpthrough   sawtooth of 4,000 over 700
+                                                               samples, noise to 32,768
 ============================ ======= ====== ================== =================================
 
 In ``check_warmup1000_offset`` the output saturates high at the sawtooth's
 jumps and low at the step, and the low saturation falls within the beats
 listed.
+
+In ``check_warmup128_limited`` the full-scale noise drives the lane output
+beyond both limits in every segment, so every lane and slot delivers limited
+samples of both signs, and some of them fall within the beats listed. The
+warm-ups hold limited samples too, which ``SATURATED`` does not count.
diff -ruN a/tests/cases/check_warmup0_window1024.hex b/tests/cases/check_warmup0_window1024.hex
--- a/tests/cases/check_warmup0_window1024.hex
+++ b/tests/cases/check_warmup0_window1024.hex
@@ -405,3 +405,4 @@
 03b97f00b72a1e40
 00000000
 00000000
+00000000
diff -ruN a/tests/cases/check_warmup1000_offset.hex b/tests/cases/check_warmup1000_offset.hex
--- a/tests/cases/check_warmup1000_offset.hex
+++ b/tests/cases/check_warmup1000_offset.hex
@@ -341,3 +341,4 @@
 11213f010d0430f6
 00000000
 00000000
+000012e6
diff -ruN a/tests/cases/check_warmup128_limited.hex b/tests/cases/check_warmup128_limited.hex
--- a/tests/cases/check_warmup128_limited.hex
+++ b/tests/cases/check_warmup128_limited.hex
@@ -0,0 +1,344 @@
+// generated by model/make_cases.py
+00000003
+00000000
+00000fa0
+000002bc
+00000000
+00020000
+00000000
+00000080
+00000001
+003ff173
+001d1deb
+00e2e8b3
+00400000
+00000000
+00000000
+00400000
+00e00000
+00000001
+00000100
+ebeb4e52da778000bfd925ac9bc50000
+5c6b2f4f0c6f04f180003b7682b25037
+e7583b9f92a51374b4ce0bff4d107fff
+e6c5643abc888000c8fe49590b667fff
+5c5d02761e6deeabd4717a78805924e7
+c960f67c8000a53a83c97fff80007fff
+959cacaeb22cf5f780005dee4de16571
+30c0264da50cc73f800046992fbc25ca
+cafbd91f257a800080007fffbc6fd1a8
+12c0bcc2f42bcb248c9036cbd9247fff
+542a96b9fb1c800018fc58a3ab00eab9
+80b916491d06dfa5f0557ffff7d67fff
+504bcb0b85f32db1b28e2c8fd3544d74
+d29f0d609881fff514f44eb345a17f87
+1a6f7fff8000dde5f266573e0dd172dc
+014915cffe203f3530a2441897d97fff
+559596a18000ea5d9aff7fffad48ec45
+8000d65e8d6e100e80007fffc80c1cf7
+08eeaa7e095ed6d680001e1080000922
+5c9809a6812d8000d98c7fff80000f9e
+13364b4a8000dda2d51e09be25275a99
+88537e4ffe7d206829401bfd08c8fc60
+12d09d35ce148491fde57fffa2a92aab
+13b2252c90e8ce678000503c28e237c1
+f64daee980008000f8da7fff80001eb7
+d5c3669e80003001c47f50e1cac45892
+c06ff94127fb8cda0338378c53717fff
+87af0678e09c8bd28000e7c72f067fff
+af8249c02f2ff63ea33e38f30b697fff
+824da0d082fbce78381f5212a16d7fff
+ff2743598000da8780007fff9ab0db68
+4c21f794306208ad8000ef0f955c3d20
+fff335c5a6e8097f411a725ad127030f
+c2fcdb49c2ad07ae80007fffde22f288
+3053f60ebb7badd9baa57a1d2d84ef59
+33ef041f80008000c3a97fff58e22531
+9bf7ff138000dea3f53651578f21ee5b
+50d7c6a928b3caf2b383221af21f63d9
+f31d4802e2cb800080007fff1bba6c4e
+1d22c18740ae11d397ab33e32158ce2a
+b2822c768000122117e27fffb6ea2c8b
+cb1c799b80004c91cad170e0d71e7fff
+51905a8b8000a465feb1ff3601a2064e
+901fefa2232daf62e8933f9ce12b3c60
+f0ff428e20739f17426e7fff578e7fff
+ddfb9875478a2f43800015ab3314e946
+4d57c84546e5ef01b3b1256992c0092d
+9cf85798c672ae67233a7fffb259683f
+154b588800fa8000dfeb19b0b163efe7
+2f4f41852eca8000e198ea5346c55447
+fe19c040c99eba07086b7fffb98a76c4
+993a7fff0f6d2ab3b8f87fff94e87c9e
+5dda7fff8985de2ca17d7fffabceccc2
+56290372800080008000f967e2c47fff
+b4f92bbfee5c93ce9aa3067fb8d52a0c
+a18a500c88ea8000a33f46d2ef577fff
+8000ec410a398c0680007fffc2aa0f7c
+410b63cddce710170ccf04fbee0aec19
+b9ed7fff2117016bdc4e7fff08cf7fff
+e49a3b24cd7c34e2ca8cf696f8bf2ab7
+fc0dbb49df2caf3f967e2b083eabd964
+889fb54d2701800080005b813d1b4557
+8000783acdea068e9fc27fffe15ee45c
+d54e345f400ab102c01cf3e680007fff
+8000fc700a98a32280007fffce3d302a
+e49d46298fd303ead0f306d8c141fe94
+80001f43cb6291d5811f0936a5ff358c
+162b350ab0d7e2ae800054a5410c3bd4
+2452c334800030d7affb22abcf3749db
+8000285580003ccc07567fff4d66e3b2
+e3c8f21c1abf3b87a73a7fffa2397fff
+8000bfbad7f5392180007689ffbf2a33
+8000c65bb0aa243ed23c0638e1ab1e9c
+80001774276fe8c98000fe2d80000a02
+2949776dafd910d48d197fffd7cc01d9
+2b3250d8c7e00057800073105b765d16
+80000b2642dcfa91f6106cd6961316ca
+09e2404bea9a344080006ace87067fff
+046a100a3a728000c7e17fffc1b37fff
+d3552f9abd8b2d76bf44ecdaed3a24cf
+031cc52de6d5bc8aa216354b494ee6c3
+2862f29c80004bf0489be6a4d4a77a17
+91d8f0ec1d118f84ff452f584db37fff
+12303d04f04d2eb3e584e16006cf0cc0
+22e9b43fbac6800029867fff8489f0d6
+153f76c5c156366703fa362ff3302f84
+dd63bd60092afcab8b7f3bfa800034fb
+8000a670434b9ff7400059415c887fff
+32059c1dc0003dce24e65f1e80007fff
+22a4974ad36380001ab65f150eee5d06
+d9827ffff6dab14a8000e1184b58cb9f
+b412a2d1035c05fc800027b2fbd7c870
+82d0a7413f4f8000d3357fff52a250ef
+9d89986080008000d90c7fffedefc860
+a295ed218000c77285f97fff0ea8332f
+c6479a0a0ea3f6a580000fe7f9297fff
+b0d9c8f32a215677800060bab6f07fff
+3d0aa9ceab7f2c3fb1f7eba55c977fff
+42b8270a2f31273e8000248121c6def6
+2c3d5ce70bdc503d039e009d249d2e36
+537d710ace85ffc221750b645c575426
+4c480e8810aae6988000fb5080000d31
+8000793c24b043a933470a9eaae27fff
+96675294992b8000b41a3cd0f8237fff
+9f022a79800015b524607c6dbc55209a
+16097fff06848d498ed67fffc0860b71
+e6d6bd7490948000922d34cdfce17fff
+0f95beec8fb153b927507fffe81f6fc8
+b6c7f257ba110a1294a57fff58606c1c
+490fbf9d3b1ac615c49105eaf6cd455c
+80005a7826361b962a59d5f2973a4fd3
+be7a7fffc3429a70dfd06d0e2530c591
+d7c35c6aad4c473980007ffff07f4d94
+8000b422145180008000623a37f355f7
+d4f3143fd9002dfa35683f14f983115e
+c7cff3dfe70e28c81e90150c80007fff
+a0ffe06b24f9800081757fffc5e5dd8e
+a1d87a31800059cdcee77153d98f7fff
+9bb82744f2ce94a3a284f831ba041df0
+331cd89980002c8dc704367544dec4c9
+14c9d87dba4493fc37d17fff9d353930
+1a2ac14c1894d5b2aef21f3aed3a6c40
+80005655243c1896287d7fff94a04a83
+f8e05fdba726248780007fff5c117fff
+264c0fe88000554880000ee04b690ce4
+47dff1000735c63e80007fff5c85dd94
+19f4e7f882b080004333d8a15d7a101e
+9d6fc5b33cbe8000f3b8e373d12ed17e
+e4d0ee5e80008000abc47c9be189c42c
+84a5dba8efb65ad5f259107b9b86cab7
+545fc7d3a69c30164e3b7fff5dae7fff
+fb441c2c18fe4fac4dbe356da9887fff
+9b399611cf63dff9da937fffadc87fff
+9fa34801df229d74b5c7249214587fff
+d18837ac8000dce6469473378000d125
+206228ea382a56d58000359e9dae7fff
+80007ffff0731ba742531d8e80006737
+c842dca622d84dc8149fefaa8f157fff
+112ecf3fb6318ac9b26636f6f7527fff
+80007d7ac16cefa433f111faaf50c215
+8345b3ab44c48c54dd97d4d13f48651c
+9a452e6a8000002ba67d018581190aaf
+a368b6ac1d944830ef357fff09a4125a
+24082a01bae3d830800035a1203d1baf
+26f3ccd305e6c314bc7228403b09d664
+4fe8efff8d9744bb80007fffbfa85504
+d26a515e27eebdead4f118d2c97c3d7d
+a2f8afa8fbd11fbb80003df1e467e628
+4bd799218000b93a35b24758ddac1fd0
+8000933d02e149303bed2fb1fc9120c8
+3820d04413eac2c547017fffc1f14e82
+368919ca451d3f0c800011fb98dc7016
+f1006f3cc6635b4580007fffe7cb59cd
+0c61c6de91028000ad2f2a80505dfea3
+e3c85a5ef78d84fa80007fff14c97f2c
+9ab75b22a1028000befb41aae3367fff
+df46ef35197440de2b51fd950378073b
+962dce76fa564a15f64ff0fe80007fff
+15afc7c2800041a2329d7fff338dd907
+012d5e798000e330f3be13198000d04b
+9ee4fa5a2c439ee190ac7fffbc260b0a
+3a955c79d99212d20fb7f356ccd6e22f
+b47717a243c7be822a414f3680007fff
+80005e4abfcac90029ccdd189b607fa4
+0145392d85c7d5e2e15bdba304c42fbc
+1d767fff8fe4167f99117fff29f87fff
+fe7f1fd0bde1f758d3c97fff313945a3
+43c87883e832350ca3067fff80007fff
+d04bce8d07271d821470d3f7e92fda1d
+b4fe4beab2058000455f7fff8000ea28
+1f20248b97f5b5e180002d7a800075cb
+36be96e88000def8ac20cd12f9b14be6
+8000026c959133f684aa7fff3b8b7fff
+80000d0ab6b180008915dc63e2f067d7
+a52d4c3846c506723e487fff80001630
+e80312998a80cdeb42cc2dc102f51f6c
+d394faebd55e1586acc17fff4c076543
+daf9b55be988dcb48dcf2803b9a77fff
+06dd25248684bd8e8000399b80007fff
+edfebb2680005d381a997fffc3197fff
+228add3e49961c8f45d37fff09ce7fff
+bb6e2149ed378000b44ed8a6030f5912
+aeb1b1f7800083d480003803cc63bfd7
+20101f5180009062e5e77fff80004a22
+4908e074800017a7538f7fff162a7fff
+0267af4846b30bb81efe7fff80001bae
+3f04ad3d93b519d13c30672b2d4f7fff
+45f43f6b9dbfaed808c37fff80006481
+99e72ff2800026b72b047d49a6742a88
+f8b9a020bc588000126c75e4f25a7fff
+04c7fb08bc3aca0cc5ec77dc197dfd60
+98940af94f03d92b17d045bbea664a70
+9caaaa44599e8000e9677fff42c63e0c
+80004cc18c7a80002c207fff5541101f
+c9a87ca880003bd88000d76aabc24ced
+ad964fa62fc7eaddc4d7223f8000f391
+fe06d3eb80005c22af544069badd7ebf
+80007549bf1ded74b1177fff2c6b2fc7
+8000b84dc44c1a8a80005853456570b6
+bad3fc478000bfa722331e5ae82a17e1
+4bb793da57aeb8ec36563902de11143f
+37e031f81055238280002fdb80005794
+5d890b5a832749cbfb5f62f4bc9a5797
+5106da9f4dc1efed54ca7fff8000eb7e
+48f87fff5285a8252e5e2470d3d1fd35
+ccda3f7743cacf9b4d27790de0403f6c
+bb0456a5dc26916c4fbb7fff0d4a7fff
+f60626361c4c800054693e8897e2b93a
+f729011e33d4580b42d8e7141c751309
+c390b991db2feb6c85491576b9e57fff
+431761f5c50bfe1e997e5235b83ec351
+37b2a686edcf8000b652beac890ae3df
+9842218a8000188b242246d59d9d12b1
+fcdd7a1480000e4582d57fff19567fff
+8eb35e2180008000be0526ad48e30463
+2a6926a444825b45800005bca64f7fff
+5220636bd19afd6722dccd2f3dfd3b2b
+287ba82b8000fdc7306f490b873ff29e
+80004575ecb1ccadaab4094ab32f646e
+80007c900aeb3704bc18667f80007499
+3776b27a518be76b3d3d511ff35859a9
+45b83b4a1e712ed388e816ff80005e1c
+80000665ced4830b8270b41580290406
+11367769863507a10d150bd99e34ef18
+d1b2f019d4e90e81a9cc60aa48f35211
+1a1e70f7cb8f3d920e92fdc7dbc11d55
+4e91b0dde30c603fc8e1c36ff8e745ba
+2d866044d64823af904c5afb54317143
+8000522880005de331f57fffbe027bd1
+e4907fffe7de9e7c8000b3599a672095
+5f9a18568a5e5de705df5679cb6e6e56
+c08beec6e8da31a12192e79480007cb2
+353126f92e643aaff8027fff8c4b6765
+cd8f0a17b981108535c509df3cd6627a
+eafea02b95355fe08f8adc32d4b072c9
+4558d74a06ddb2cbd8670180b4ab2f19
+8365d58e14e9814280005fb0a2fddd71
+d9c50abe42d18e673c7a0430c094d9da
+334c227e2bd835db8000fb1608e2e06b
+3c4451315e3f8e2f91703caece4fcb99
+de732a1c8000d518cf3ab25df9b62dc2
+61615207bab0c686a4e52bac187df18f
+ac482ab70925a2f7b6eecb64ade514c4
+536042902c6e373216857fff09b7e160
+94864b04bf7591bbbb7307c880901f8c
+558fc92ecfe35f42db2de4898000cba2
+fb94f6d780008ecc4507d5f05b843ede
+14eeee3480005db1cd653c3a3b42fca7
+f611e177ef04f567b7b9385c49de1d6b
+cf7702213a2c880534c5fc92b8b5d38b
+8000ed71cd23614780007fff8000d747
+3ce847891d7c43790e52b1590872fb4c
+8acd4bf080005597377d7fffbf6368c8
+b594d9ee5ca49c8693e14d3954906132
+e6867fff4b92047601403315fff37fff
+1a775571c7121e348472543a4a856dd3
+00000040
+7fff0004bb9bffff
+7fff0404a8a1ffff
+7fff0104af33ffff
+7fff0504b88cffff
+7fff0204c3caffff
+7fff0604afe4ffff
+7fff0304ad8bffff
+7fff0704a678ffff
+7fff10048d04ffff
+7fff1404a4bcffff
+7e4d11049f74fe4d
+7fff1504acb4ffff
+7fff12049c6fff5f
+7fff1604a1adffff
+7fff1304a64cffff
+7fff1704a44affff
+7fff20049df2ffff
+7fff2404acd7ffff
+7fff21049e15ffff
+7fff2504a33effff
+7fff220498c5ffff
+7fff260492eeffff
+7f162304a6f3ff16
+7fff27049124ffff
+7fff3004a724ffff
+7fff340494abffff
+7fff3104a4d0ffff
+7fff35049d98ffff
+7fff3204a579ffff
+7fff36049c31ffff
+7fff3304892cffff
+7fff3704a634ffff
+7fff08049e15ffff
+7fff0c04ac06ffff
+7fff0904a188ffff
+7fff0d049086ffff
+7fff0a04c425ffff
+7fff0e04ea1affff
+7fff0b04caeaffff
+7fff0f04a8b8ffff
+7ff918049389fff9
+7fff1c04b21affff
+7fff1904a07fffff
+7fff1d04aa98ffff
+7fff1a04af30ff5a
+7fff1e049c8affff
+7fff1b04a413ffff
+7fff1f049e29ffff
+7fff280490eaffff
+7fff2c04a9e9ffff
+7fff29048ea9ffff
+7fff2d0493d8ffff
+7e672a049a0ffe67
+7fff2e04a857ffff
+7fff2b04a105ffff
+7fff2f049d8dfe8d
+7fff38049b31ffff
+7fff3c04be1dffff
+7fff3904bc7bffff
+7fff3d049341ffff
+7fff3a04a842ffff
+7fff3e049baaffff
+7fff3b04a128ffff
+7fff3f04b49fffff
+00000000
+00000000
+00001211
diff -ruN a/tests/cases/check_warmup8192_window8192.hex b/tests/cases/check_warmup8192_window8192.hex
--- a/tests/cases/check_warmup8192_window8192.hex
+++ b/tests/cases/check_warmup8192_window8192.hex
@@ -293,3 +293,4 @@
 0a2e0f0032de14cf
 00000000
 00000000
+00000000
