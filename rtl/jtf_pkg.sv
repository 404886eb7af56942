// Shared sizes, configuration and sample tag of the filter engine.
package jtf_pkg;

  // RECORD
  localparam int SAMPLE_W = 16;
  localparam int CODE_W = 39;
  localparam int BANKS = 32;
  localparam int BANK_ADDR_W = 11;
  localparam int COLUMNS = BANKS / 4;
  localparam int SEGMENTS = 16;
  localparam int SEGMENT_LEN = 8192;
  localparam int WARMUP_MAX = 8192;
  localparam int CAPTURE_BEATS = 16384;
  // A run delivers at most 131,072 samples, so 18 bits hold the saturation count.
  localparam int SATURATED_W = 18;

  // COEFFICIENTS
  localparam int COEF_W = 24;
  localparam int STATE_W = 24;

  // CONFIGURATION, STATIC DURING A RUN
  typedef struct packed {
    logic capture;
    logic filter;
    logic [13:0] warmup;
    logic [1:0] window;
    logic signed [COEF_W-1:0] hp_b0;
    logic signed [COEF_W-1:0] hp_c1;
    logic signed [COEF_W-1:0] hp_c2;
    logic signed [COEF_W-1:0] lp_b0;
    logic signed [COEF_W-1:0] lp_b1;
    logic signed [COEF_W-1:0] lp_b2;
    logic signed [COEF_W-1:0] lp_c1;
    logic signed [COEF_W-1:0] lp_c2;
    logic [3:0] lp_shift;
    logic inj0_enable;
    logic [15:0] inj0_word;
    logic [CODE_W-1:0] inj0_mask;
    logic inj1_enable;
    logic [15:0] inj1_word;
    logic [CODE_W-1:0] inj1_mask;
  } config_t;

  // SAMPLE TAG
  typedef struct packed {
    logic valid;         // a sample of some segment is in this slot
    logic first;         // first sample of the segment, n = -W
    logic warmup;        // n < 0, dropped at the lane output
    logic window_end;    // last sample of a window
    logic [1:0] slot;
    logic [3:0] segment;
  } tag_t;

endpackage
