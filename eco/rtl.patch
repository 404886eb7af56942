diff -ruN a/rtl/jtf.sv b/rtl/jtf.sv
--- a/rtl/jtf.sv
+++ b/rtl/jtf.sv
@@ -46,6 +46,7 @@
   logic [31:0] corrected_count;
   logic [31:0] uncorrected_count;
   logic [31:0] run_cycles;
+  logic [jtf_pkg::SATURATED_W-1:0] saturated_count;
 
   jtf_regs #(
     .LANES(LANES)
@@ -69,7 +70,8 @@
     .done(done),
     .corrected_count(corrected_count),
     .uncorrected_count(uncorrected_count),
-    .run_cycles(run_cycles)
+    .run_cycles(run_cycles),
+    .saturated_count(saturated_count)
   );
 
   // SEQUENCER
@@ -86,6 +88,7 @@
   logic filter_active;
   logic [LANES-1:0] corrected;
   logic [LANES-1:0] uncorrectable;
+  logic [LANES-1:0] saturated;
 
   jtf_seq #(
     .LANES(LANES)
@@ -110,9 +113,11 @@
     .filter_active(filter_active),
     .corrected(corrected),
     .uncorrectable(uncorrectable),
+    .saturated(saturated),
     .corrected_count(corrected_count),
     .uncorrected_count(uncorrected_count),
-    .run_cycles(run_cycles)
+    .run_cycles(run_cycles),
+    .saturated_count(saturated_count)
   );
 
   // WRITE BUS
@@ -188,6 +193,7 @@
   logic [LANES-1:0][15:0] lane_sample;
   jtf_pkg::tag_t [LANES-1:0] lane_out_tag;
   logic [LANES-1:0] lane_error;
+  logic [LANES-1:0] lane_saturated;
   logic [LANES-1:0] result_valid;
   logic [LANES-1:0][63:0] result_data;
 
@@ -203,6 +209,7 @@
       .in_tag(lane_in_tag[lane]),
       .out_sample(lane_sample[lane]),
       .out_tag(lane_out_tag[lane]),
+      .out_saturated(lane_saturated[lane]),
       .out_error(lane_error[lane]),
       .corrected(corrected[lane]),
       .uncorrectable(uncorrectable[lane])
@@ -220,6 +227,9 @@
       .result_valid(result_valid[lane]),
       .result_data(result_data[lane])
     );
+
+    // A limited sample counts when the east port delivers it: valid and outside the warm-up.
+    assign saturated[lane] = lane_saturated[lane] & lane_out_tag[lane].valid & ~lane_out_tag[lane].warmup;
   end
 
   // EAST PORT
diff -ruN a/rtl/jtf_lane.sv b/rtl/jtf_lane.sv
--- a/rtl/jtf_lane.sv
+++ b/rtl/jtf_lane.sv
@@ -9,6 +9,7 @@
   input  logic in_high,
   input  jtf_pkg::tag_t in_tag,
   output logic signed [15:0] out_sample,
+  output logic out_saturated,
   output jtf_pkg::tag_t out_tag,
   output logic out_error,
   output logic corrected,
@@ -143,6 +144,12 @@
     end
   end
 
+  // SATURATION FLAG
+  // Set beside out_sample where the limit compare replaced the rounded result.
+  always_ff @(posedge lane_clk) begin
+    out_saturated <= (scaled > 19'sd32767) || (scaled < -19'sd32768);
+  end
+
   always_comb begin
     out_tag = tag_q[STAGES-1];
     out_tag.valid = valid_q[STAGES-1];
diff -ruN a/rtl/jtf_pkg.sv b/rtl/jtf_pkg.sv
--- a/rtl/jtf_pkg.sv
+++ b/rtl/jtf_pkg.sv
@@ -11,6 +11,8 @@
   localparam int SEGMENT_LEN = 8192;
   localparam int WARMUP_MAX = 8192;
   localparam int CAPTURE_BEATS = 16384;
+  // A run delivers at most 131,072 samples, so 18 bits hold the saturation count.
+  localparam int SATURATED_W = 18;
 
   // COEFFICIENTS
   localparam int COEF_W = 24;
diff -ruN a/rtl/jtf_regs.sv b/rtl/jtf_regs.sv
--- a/rtl/jtf_regs.sv
+++ b/rtl/jtf_regs.sv
@@ -21,7 +21,8 @@
   input  logic done,
   input  logic [31:0] corrected_count,
   input  logic [31:0] uncorrected_count,
-  input  logic [31:0] run_cycles
+  input  logic [31:0] run_cycles,
+  input  logic [jtf_pkg::SATURATED_W-1:0] saturated_count
 );
 
   import jtf_pkg::*;
@@ -51,8 +52,9 @@
   localparam logic [11:0] ADDR_CORRECTED = 12'h070;
   localparam logic [11:0] ADDR_UNCORRECTED = 12'h074;
   localparam logic [11:0] ADDR_RUN_CYCLES = 12'h078;
+  localparam logic [11:0] ADDR_SATURATED = 12'h07C;
 
-  localparam logic [31:0] ID_VALUE = {16'h4A54, 8'd1, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h4A54, 8'd2, 8'(LANES)};
 
   // RESET SYNCHRONIZERS
 
@@ -134,7 +136,8 @@
       ADDR_STATUS,
       ADDR_CORRECTED,
       ADDR_UNCORRECTED,
-      ADDR_RUN_CYCLES: begin
+      ADDR_RUN_CYCLES,
+      ADDR_SATURATED: begin
         read_only = 1'b1;
       end
       ADDR_CTRL,
@@ -363,6 +366,7 @@
   logic [31:0] corrected;
   logic [31:0] uncorrected;
   logic [31:0] cycles;
+  logic [SATURATED_W-1:0] saturated;
 
   always_ff @(posedge pclk) begin
     if (apb_reset) begin
@@ -376,6 +380,15 @@
     end
   end
 
+  // The saturation count crosses with the error counters, under the same acknowledge.
+  always_ff @(posedge pclk) begin
+    if (apb_reset) begin
+      saturated <= '0;
+    end else if (run_done) begin
+      saturated <= saturated_count;
+    end
+  end
+
   // READ DATA
 
   always_comb begin
@@ -407,6 +420,7 @@
         ADDR_CORRECTED: prdata = corrected;
         ADDR_UNCORRECTED: prdata = uncorrected;
         ADDR_RUN_CYCLES: prdata = cycles;
+        ADDR_SATURATED: prdata = 32'(saturated);
         default: prdata = '0;
       endcase
     end
diff -ruN a/rtl/jtf_seq.sv b/rtl/jtf_seq.sv
--- a/rtl/jtf_seq.sv
+++ b/rtl/jtf_seq.sv
@@ -24,9 +24,11 @@
   output logic filter_active,
   input  logic [LANES-1:0] corrected,
   input  logic [LANES-1:0] uncorrectable,
+  input  logic [LANES-1:0] saturated,
   output logic [31:0] corrected_count,
   output logic [31:0] uncorrected_count,
-  output logic [31:0] run_cycles
+  output logic [31:0] run_cycles,
+  output logic [jtf_pkg::SATURATED_W-1:0] saturated_count
 );
 
   localparam int COLUMNS = jtf_pkg::BANKS / 4;
@@ -334,4 +336,30 @@
     end
   end
 
+  // SATURATION COUNTER
+  // saturated flags the lane outputs that are valid, outside the warm-up and limited at the lane
+  // output. Like the error totals, the count is cleared by a start and never by reset.
+  logic [LANES-1:0] saturated_seen;
+  logic [jtf_pkg::SATURATED_W-1:0] saturated_total;
+
+  assign saturated_count = saturated_total;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      saturated_seen <= '0;
+    end
+    else begin
+      saturated_seen <= saturated;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (accept_start) begin
+      saturated_total <= '0;
+    end
+    else if (filter_active) begin
+      saturated_total <= saturated_total + jtf_pkg::SATURATED_W'($countones(saturated_seen));
+    end
+  end
+
 endmodule
