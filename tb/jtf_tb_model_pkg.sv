package jtf_tb_model_pkg;

  // SIZES
  localparam int LANES = 2;
  localparam int SAMPLES = 131072;
  localparam int WORDS = 65536;
  localparam int BANKS = 32;
  localparam int SEGMENTS = 16;
  localparam int SEGMENT_LEN = 8192;
  localparam int BEATS = 16384;
  localparam int MAX_WINDOWS = 8;

  typedef struct {
    int warmup;
    int window_code;
    int hp_b0;
    int hp_c1;
    int hp_c2;
    int lp_b0;
    int lp_b1;
    int lp_b2;
    int lp_c1;
    int lp_c2;
    int lp_shift;
    bit inj0_enable;
    int inj0_word;
    logic [38:0] inj0_mask;
    bit inj1_enable;
    int inj1_word;
    logic [38:0] inj1_mask;
  } settings_t;

  typedef struct {
    int seed;
    int offset;
    int amp;
    int period;
    int noise_shift;
    int step_at;
    int step;
  } record_parameters_t;

  // MODEL STATE
  shortint record_samples [SAMPLES];
  logic [38:0] stored [WORDS];
  shortint filtered [SEGMENTS][SEGMENT_LEN];
  logic [63:0] segment_results [SEGMENTS][MAX_WINDOWS];
  logic [63:0] results [$];
  longint corrected_reads;
  longint uncorrected_reads;
  longint high_pass_clips;
  longint low_pass_clips;
  longint limited_samples;                    // delivered and limited at the lane output
  longint limited_in_segment [SEGMENTS];
  longint limited_in_warmup;                  // limited, but dropped with the warm-up
  int window_length;

  // RECORD GENERATOR
  function automatic longint floor_div(longint a, longint b);
    longint q = a / b;
    if ((a % b != 0) && ((a < 0) != (b < 0)))
      q = q - 1;
    return q;
  endfunction

  function automatic void generate_record(record_parameters_t p);
    int unsigned s = p.seed;
    for (int a = 0; a < SAMPLES; a++) begin
      longint noise;
      longint ramp;
      longint value;
      s = s * 32'd1664525 + 32'd1013904223;
      noise = (longint'(s >> 16) - 32768) >>> p.noise_shift;
      ramp = floor_div(2 * longint'(p.amp) * (a % p.period), p.period) - p.amp;
      value = p.offset + ramp + noise + (a >= p.step_at ? p.step : 0);
      if (value > 32767)
        value = 32767;
      if (value < -32768)
        value = -32768;
      record_samples[a] = shortint'(value);
    end
  endfunction

  // SEC-DED CODE
  function automatic logic [6:0] column(int bit_index);
    int found = 0;
    if (bit_index >= 32)
      return 7'(1 << (bit_index - 32));
    for (int value = 0; value < 128; value++) begin
      if ($countones(7'(value)) == 3) begin
        if (found == bit_index)
          return 7'(value);
        found++;
      end
    end
    return 7'd0;
  endfunction

  logic [6:0] columns [39];

  function automatic void init_columns();
    for (int i = 0; i < 39; i++)
      columns[i] = column(i);
  endfunction

  function automatic logic [38:0] encode(logic [31:0] data);
    logic [6:0] check = '0;
    for (int i = 0; i < 32; i++)
      if (data[i])
        check ^= columns[i];
    return {check, data};
  endfunction

  function automatic logic [6:0] syndrome(logic [38:0] code);
    logic [6:0] s = '0;
    for (int i = 0; i < 39; i++)
      if (code[i])
        s ^= columns[i];
    return s;
  endfunction

  typedef enum int {READ_CLEAN, READ_CORRECTED, READ_UNCORRECTABLE} read_status_t;

  function automatic read_status_t decode(logic [38:0] code, output logic [31:0] data);
    logic [6:0] s = syndrome(code);
    data = code[31:0];
    if (s == 0)
      return READ_CLEAN;
    for (int i = 0; i < 39; i++) begin
      if (columns[i] == s) begin
        if (i < 32)
          data[i] = ~data[i];
        return READ_CORRECTED;
      end
    end
    return READ_UNCORRECTABLE;
  endfunction

  // CAPTURE
  function automatic logic [38:0] stored_word(int w, settings_t cfg);
    logic [38:0] code = encode({record_samples[2 * w + 1], record_samples[2 * w]});
    if (cfg.inj0_enable && cfg.inj0_word == w)
      code ^= cfg.inj0_mask;
    if (cfg.inj1_enable && cfg.inj1_word == w)
      code ^= cfg.inj1_mask;
    return code;
  endfunction

  function automatic void capture(settings_t cfg);
    init_columns();
    for (int w = 0; w < WORDS; w++)
      stored[w] = stored_word(w, cfg);
  endfunction

  function automatic int bank_of_word(int w);
    return 4 * (w >> 13) + (w & 3);
  endfunction

  function automatic int address_of_word(int w);
    return (w >> 2) & 2047;
  endfunction

  function automatic int sample_address(int segment, int n);
    int a = SEGMENT_LEN * segment + n;
    return a < 0 ? 0 : a;
  endfunction

  // LANE ARITHMETIC
  function automatic longint sat(longint value, int bits, output bit clipped);
    longint high = (longint'(1) <<< (bits - 1)) - 1;
    longint low = -(longint'(1) <<< (bits - 1));
    clipped = 0;
    if (value > high) begin
      clipped = 1;
      return high;
    end
    if (value < low) begin
      clipped = 1;
      return low;
    end
    return value;
  endfunction

  function automatic longint isqrt(longint value);
    longint root = 0;
    longint remainder = value;
    longint place = longint'(1) <<< 62;
    while (place > remainder)
      place = place >>> 2;
    while (place != 0) begin
      if (remainder >= root + place) begin
        remainder = remainder - root - place;
        root = (root >>> 1) + place;
      end else begin
        root = root >>> 1;
      end
      place = place >>> 2;
    end
    return root;
  endfunction

  function automatic int sign24(logic [31:0] value);
    return int'(signed'(value[23:0]));
  endfunction

  function automatic void filter(settings_t cfg);
    int windows;
    init_columns();
    window_length = 1024 << cfg.window_code;
    windows = SEGMENT_LEN / window_length;
    corrected_reads = 0;
    uncorrected_reads = 0;
    high_pass_clips = 0;
    low_pass_clips = 0;
    limited_samples = 0;
    limited_in_warmup = 0;
    results.delete();

    for (int segment = 0; segment < SEGMENTS; segment++) begin
      longint x_1 = 0, x_2 = 0, hp_y_1 = 0, hp_y_2 = 0, hp_r_1 = 0, hp_r_2 = 0;
      longint lp_x_1 = 0, lp_x_2 = 0, lp_y_1 = 0, lp_y_2 = 0, lp_r_1 = 0, lp_r_2 = 0;
      longint maximum = 0, minimum = 0, sumsq = 0;
      bit error_seen = 0;
      limited_in_segment[segment] = 0;

      for (int n = -cfg.warmup; n < SEGMENT_LEN; n++) begin
        int a = sample_address(segment, n);
        int w = a >> 1;
        logic [31:0] data;
        read_status_t status = decode(stored[w], data);
        longint x = a[0] ? longint'(signed'(data[31:16])) : longint'(signed'(data[15:0]));
        longint d, v, hp_y, hp_r, lp_n, lp_y, lp_r, z;
        bit clipped;

        if (status == READ_CORRECTED)
          corrected_reads++;
        if (status == READ_UNCORRECTABLE) begin
          uncorrected_reads++;
          error_seen = 1;
        end

        // Start from the steady state of a constant input
        if (n == -cfg.warmup) begin
          x_1 = x;
          x_2 = x;
          hp_y_1 = 0;
          hp_y_2 = 0;
          hp_r_1 = 0;
          hp_r_2 = 0;
          lp_x_1 = 0;
          lp_x_2 = 0;
          lp_y_1 = 0;
          lp_y_2 = 0;
          lp_r_1 = 0;
          lp_r_2 = 0;
        end

        // Section 1, high-pass
        d = x - 2 * x_1 + x_2;
        v = longint'(cfg.hp_b0) * d * (longint'(1) <<< 14)
          + ((2 * hp_y_1 - hp_y_2) <<< 30)
          - longint'(cfg.hp_c1) * hp_y_1
          - longint'(cfg.hp_c2) * hp_y_2
          + 2 * hp_r_1 - hp_r_2;
        hp_y = sat((v + (longint'(1) <<< 29)) >>> 30, 24, clipped);
        hp_r = clipped ? 0 : v - (hp_y <<< 30);
        high_pass_clips += clipped;
        x_2 = x_1;
        x_1 = x;
        hp_y_2 = hp_y_1;
        hp_y_1 = hp_y;
        hp_r_2 = hp_r_1;
        hp_r_1 = hp_r;

        // Section 2, low-pass
        lp_n = (longint'(cfg.lp_b0) * hp_y + longint'(cfg.lp_b1) * lp_x_1 + longint'(cfg.lp_b2) * lp_x_2)
             >>> cfg.lp_shift;
        v = lp_n
          + ((2 * lp_y_1 - lp_y_2) <<< 21)
          - longint'(cfg.lp_c1) * lp_y_1
          - longint'(cfg.lp_c2) * lp_y_2
          + 2 * lp_r_1 - lp_r_2;
        lp_y = sat((v + (longint'(1) <<< 20)) >>> 21, 24, clipped);
        lp_r = clipped ? 0 : v - (lp_y <<< 21);
        low_pass_clips += clipped;
        lp_x_2 = lp_x_1;
        lp_x_1 = hp_y;
        lp_y_2 = lp_y_1;
        lp_y_1 = lp_y;
        lp_r_2 = lp_r_1;
        lp_r_1 = lp_r;

        // Output rounding
        z = sat((lp_y + 32) >>> 6, 16, clipped);
        if (clipped && n < 0)
          limited_in_warmup++;
        if (clipped && n >= 0) begin
          limited_samples++;
          limited_in_segment[segment]++;
        end

        // Window reducer
        if (n >= 0) begin
          int k = n / window_length;
          filtered[segment][n] = shortint'(z);
          if (n % window_length == 0) begin
            maximum = z;
            minimum = z;
            sumsq = 0;
          end
          if (z > maximum)
            maximum = z;
          if (z < minimum)
            minimum = z;
          sumsq += z * z;
          if (n % window_length == window_length - 1) begin
            longint rms = isqrt((sumsq <<< 8) >>> (10 + cfg.window_code));
            segment_results[segment][k] = {16'(maximum), error_seen, 3'(k), 4'(segment), 24'(rms),
                                           16'(maximum - minimum)};
          end
        end
      end
    end

    // East order: window by window, segments in word order
    for (int round = 0; round < SEGMENTS / (4 * LANES); round++)
      for (int k = 0; k < windows; k++)
        for (int slot = 0; slot < 4; slot++)
          for (int lane = 0; lane < LANES; lane++)
            results.push_back(segment_results[4 * LANES * round + 4 * lane + slot][k]);
  endfunction

  function automatic int segment_of(int round, int lane, int slot);
    return 4 * LANES * round + 4 * lane + slot;
  endfunction

  function automatic logic [127:0] beat(int index);
    logic [127:0] data;
    int round = index / SEGMENT_LEN;
    int n = index % SEGMENT_LEN;
    for (int slot = 0; slot < 4; slot++)
      for (int lane = 0; lane < LANES; lane++)
        data[16 * (2 * slot + lane) +: 16] = filtered[segment_of(round, lane, slot)][n];
    return data;
  endfunction

  function automatic string describe_result(logic [63:0] value);
    return $sformatf("seg %0d win %0d err %0d max %0d p2p %0d rms %0d",
                     value[43:40], value[46:44], value[47], $signed(value[63:48]), value[15:0], value[39:16]);
  endfunction

endpackage
