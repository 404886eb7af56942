// APB register file, reset synchronizers and the start and done handshake.
module jtf_regs #(
  parameter int LANES = 2
) (
  input  logic pclk,
  input  logic presetn,
  input  logic [11:0] paddr,
  input  logic psel,
  input  logic penable,
  input  logic pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic pready,
  output logic pslverr,
  output logic irq,
  input  logic clk,
  input  logic rst_n,
  output logic rst,
  output jtf_pkg::config_t cfg,
  output logic start,
  input  logic done,
  input  logic [31:0] corrected_count,
  input  logic [31:0] uncorrected_count,
  input  logic [31:0] run_cycles,
  input  logic [jtf_pkg::SATURATED_W-1:0] saturated_count
);

  import jtf_pkg::*;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_WARMUP = 12'h014;
  localparam logic [11:0] ADDR_WINDOW = 12'h018;
  localparam logic [11:0] ADDR_HP_B0 = 12'h020;
  localparam logic [11:0] ADDR_HP_C1 = 12'h024;
  localparam logic [11:0] ADDR_HP_C2 = 12'h028;
  localparam logic [11:0] ADDR_LP_B0 = 12'h030;
  localparam logic [11:0] ADDR_LP_B1 = 12'h034;
  localparam logic [11:0] ADDR_LP_B2 = 12'h038;
  localparam logic [11:0] ADDR_LP_C1 = 12'h03C;
  localparam logic [11:0] ADDR_LP_C2 = 12'h040;
  localparam logic [11:0] ADDR_LP_SHIFT = 12'h044;
  localparam logic [11:0] ADDR_INJ0_WORD = 12'h050;
  localparam logic [11:0] ADDR_INJ0_MASK_LO = 12'h054;
  localparam logic [11:0] ADDR_INJ0_MASK_HI = 12'h058;
  localparam logic [11:0] ADDR_INJ1_WORD = 12'h060;
  localparam logic [11:0] ADDR_INJ1_MASK_LO = 12'h064;
  localparam logic [11:0] ADDR_INJ1_MASK_HI = 12'h068;
  localparam logic [11:0] ADDR_CORRECTED = 12'h070;
  localparam logic [11:0] ADDR_UNCORRECTED = 12'h074;
  localparam logic [11:0] ADDR_RUN_CYCLES = 12'h078;
  localparam logic [11:0] ADDR_SATURATED = 12'h07C;

  localparam logic [31:0] ID_VALUE = {16'h4A54, 8'd2, 8'(LANES)};

  // RESET SYNCHRONIZERS

  logic presetn_sync;
  logic apb_reset;
  logic rst_n_sync;
  logic presetn_level;
  logic main_reset_seen;

  // The raw pins feed only these chains, so the chains carry no reset.
  jtf_sync u_presetn_sync (
    .clk(pclk),
    .rst(1'b0),
    .d(presetn),
    .q(presetn_sync)
  );

  jtf_sync u_rst_n_sync (
    .clk(clk),
    .rst(1'b0),
    .d(rst_n),
    .q(rst_n_sync)
  );

  assign apb_reset = ~presetn_sync;

  // APB reset state in clk
  jtf_sync u_apb_reset_level (
    .clk(clk),
    .rst(1'b0),
    .d(presetn_sync),
    .q(presetn_level)
  );

  always_ff @(posedge clk) begin
    rst <= ~rst_n_sync | ~presetn_level;
  end

  // Held at 1 through the APB reset, so that the main domain, which follows
  // the APB reset a few cycles later, is never taken to be out of reset.
  jtf_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_main_reset_level (
    .clk(pclk),
    .rst(apb_reset),
    .d(rst),
    .q(main_reset_seen)
  );

  // APB DECODE

  logic [11:0] address;
  logic access;
  logic write_access;
  logic read_access;
  logic known_address;
  logic read_only;
  logic config_address;
  logic start_request;
  logic start_refused;
  logic warmup_too_large;
  logic write_error;
  logic write_enable;
  logic start_accepted;
  logic busy;

  assign address = {paddr[11:2], 2'b00};
  assign access = psel & penable & ~apb_reset;
  assign write_access = access & pwrite;
  assign read_access = access & ~pwrite;

  always_comb begin
    known_address = 1'b1;
    read_only = 1'b0;
    config_address = 1'b0;
    case (address)
      ADDR_ID,
      ADDR_STATUS,
      ADDR_CORRECTED,
      ADDR_UNCORRECTED,
      ADDR_RUN_CYCLES,
      ADDR_SATURATED: begin
        read_only = 1'b1;
      end
      ADDR_CTRL,
      ADDR_WARMUP,
      ADDR_WINDOW,
      ADDR_HP_B0,
      ADDR_HP_C1,
      ADDR_HP_C2,
      ADDR_LP_B0,
      ADDR_LP_B1,
      ADDR_LP_B2,
      ADDR_LP_C1,
      ADDR_LP_C2,
      ADDR_LP_SHIFT,
      ADDR_INJ0_WORD,
      ADDR_INJ0_MASK_LO,
      ADDR_INJ0_MASK_HI,
      ADDR_INJ1_WORD,
      ADDR_INJ1_MASK_LO,
      ADDR_INJ1_MASK_HI: begin
        config_address = 1'b1;
      end
      ADDR_IRQ_STATUS,
      ADDR_IRQ_ENABLE: begin
      end
      default: begin
        known_address = 1'b0;
      end
    endcase
  end

  // write errors
  assign start_request = (address == ADDR_CTRL) & pwdata[0];
  assign start_refused = busy | main_reset_seen | ~(pwdata[1] | pwdata[2]);
  assign warmup_too_large = (address == ADDR_WARMUP) & (pwdata > 32'(WARMUP_MAX));

  assign write_error = ~known_address
                     | read_only
                     | (config_address & busy)
                     | (start_request & start_refused)
                     | warmup_too_large;

  assign write_enable = write_access & ~write_error;
  assign start_accepted = write_enable & start_request;

  assign pready = ~apb_reset;
  assign pslverr = access & (pwrite ? write_error : ~known_address);

  // CONFIGURATION REGISTERS

  logic capture;
  logic filter;
  logic [13:0] warmup;
  logic [1:0] window;
  logic [COEF_W-1:0] hp_b0;
  logic [COEF_W-1:0] hp_c1;
  logic [COEF_W-1:0] hp_c2;
  logic [COEF_W-1:0] lp_b0;
  logic [COEF_W-1:0] lp_b1;
  logic [COEF_W-1:0] lp_b2;
  logic [COEF_W-1:0] lp_c1;
  logic [COEF_W-1:0] lp_c2;
  logic [3:0] lp_shift;
  logic inj0_enable;
  logic [15:0] inj0_word;
  logic [CODE_W-1:0] inj0_mask;
  logic inj1_enable;
  logic [15:0] inj1_word;
  logic [CODE_W-1:0] inj1_mask;
  logic irq_enable;

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      capture <= 1'b0;
      filter <= 1'b0;
      warmup <= '0;
      window <= '0;
      hp_b0 <= '0;
      hp_c1 <= '0;
      hp_c2 <= '0;
      lp_b0 <= '0;
      lp_b1 <= '0;
      lp_b2 <= '0;
      lp_c1 <= '0;
      lp_c2 <= '0;
      lp_shift <= '0;
      inj0_enable <= 1'b0;
      inj0_word <= '0;
      inj0_mask <= '0;
      inj1_enable <= 1'b0;
      inj1_word <= '0;
      inj1_mask <= '0;
      irq_enable <= 1'b0;
    end else if (write_enable) begin
      case (address)
        ADDR_CTRL: begin
          capture <= pwdata[1];
          filter <= pwdata[2];
        end
        ADDR_IRQ_ENABLE: begin
          irq_enable <= pwdata[0];
        end
        ADDR_WARMUP: begin
          warmup <= pwdata[13:0];
        end
        ADDR_WINDOW: begin
          window <= pwdata[1:0];
        end
        ADDR_HP_B0: begin
          hp_b0 <= pwdata[COEF_W-1:0];
        end
        ADDR_HP_C1: begin
          hp_c1 <= pwdata[COEF_W-1:0];
        end
        ADDR_HP_C2: begin
          hp_c2 <= pwdata[COEF_W-1:0];
        end
        ADDR_LP_B0: begin
          lp_b0 <= pwdata[COEF_W-1:0];
        end
        ADDR_LP_B1: begin
          lp_b1 <= pwdata[COEF_W-1:0];
        end
        ADDR_LP_B2: begin
          lp_b2 <= pwdata[COEF_W-1:0];
        end
        ADDR_LP_C1: begin
          lp_c1 <= pwdata[COEF_W-1:0];
        end
        ADDR_LP_C2: begin
          lp_c2 <= pwdata[COEF_W-1:0];
        end
        ADDR_LP_SHIFT: begin
          lp_shift <= pwdata[3:0];
        end
        ADDR_INJ0_WORD: begin
          inj0_enable <= pwdata[31];
          inj0_word <= pwdata[15:0];
        end
        ADDR_INJ0_MASK_LO: begin
          inj0_mask[31:0] <= pwdata;
        end
        ADDR_INJ0_MASK_HI: begin
          inj0_mask[CODE_W-1:32] <= pwdata[CODE_W-33:0];
        end
        ADDR_INJ1_WORD: begin
          inj1_enable <= pwdata[31];
          inj1_word <= pwdata[15:0];
        end
        ADDR_INJ1_MASK_LO: begin
          inj1_mask[31:0] <= pwdata;
        end
        ADDR_INJ1_MASK_HI: begin
          inj1_mask[CODE_W-1:32] <= pwdata[CODE_W-33:0];
        end
        default: begin
        end
      endcase
    end
  end

  // HANDSHAKE, PCLK SIDE

  logic request;       // four-phase request, rises on an accepted START
  logic ack;
  logic ack_seen;
  logic finishing;     // done seen, waiting for ack to fall
  logic run_done;
  logic aborted;
  logic done_status;

  jtf_sync u_ack_sync (
    .clk(pclk),
    .rst(apb_reset),
    .d(ack),
    .q(ack_seen)
  );

  // A run that has reached done before a main reset is not aborted, so a
  // run ends with exactly one of DONE and ABORTED.
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      request <= 1'b0;
      finishing <= 1'b0;
      aborted <= 1'b0;
    end else begin
      if (start_accepted) begin
        request <= 1'b1;
      end else if (request & (ack_seen | main_reset_seen)) begin
        request <= 1'b0;
      end

      if (request & ack_seen) begin
        finishing <= 1'b1;
      end else if (~ack_seen) begin
        finishing <= 1'b0;
      end

      if (start_accepted) begin
        aborted <= 1'b0;
      end else if (request & main_reset_seen & ~ack_seen) begin
        aborted <= 1'b1;
      end
    end
  end

  assign busy = request | finishing;
  assign run_done = finishing & ~ack_seen;

  // interrupt
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      done_status <= 1'b0;
    end else if (run_done) begin
      done_status <= 1'b1;
    end else if (write_enable & (address == ADDR_IRQ_STATUS) & pwdata[0]) begin
      done_status <= 1'b0;
    end
  end

  assign irq = done_status & irq_enable;

  // Counters are stable in clk from done until the next start, and the next
  // start waits for this handshake, so the copy is a qualified crossing. It
  // is taken when BUSY clears, together with DONE.
  logic [31:0] corrected;
  logic [31:0] uncorrected;
  logic [31:0] cycles;
  logic [SATURATED_W-1:0] saturated;

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      corrected <= '0;
      uncorrected <= '0;
      cycles <= '0;
    end else if (run_done) begin
      corrected <= corrected_count;
      uncorrected <= uncorrected_count;
      cycles <= run_cycles;
    end
  end

  // The saturation count crosses with the error counters, under the same acknowledge.
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      saturated <= '0;
    end else if (run_done) begin
      saturated <= saturated_count;
    end
  end

  // READ DATA

  always_comb begin
    prdata = '0;
    if (read_access) begin
      case (address)
        ADDR_ID: prdata = ID_VALUE;
        ADDR_CTRL: prdata = {29'd0, filter, capture, 1'b0};
        ADDR_STATUS: prdata = {29'd0, main_reset_seen, aborted, busy};
        ADDR_IRQ_STATUS: prdata = {31'd0, done_status};
        ADDR_IRQ_ENABLE: prdata = {31'd0, irq_enable};
        ADDR_WARMUP: prdata = {18'd0, warmup};
        ADDR_WINDOW: prdata = {30'd0, window};
        ADDR_HP_B0: prdata = {8'd0, hp_b0};
        ADDR_HP_C1: prdata = {8'd0, hp_c1};
        ADDR_HP_C2: prdata = {8'd0, hp_c2};
        ADDR_LP_B0: prdata = {8'd0, lp_b0};
        ADDR_LP_B1: prdata = {8'd0, lp_b1};
        ADDR_LP_B2: prdata = {8'd0, lp_b2};
        ADDR_LP_C1: prdata = {8'd0, lp_c1};
        ADDR_LP_C2: prdata = {8'd0, lp_c2};
        ADDR_LP_SHIFT: prdata = {28'd0, lp_shift};
        ADDR_INJ0_WORD: prdata = {inj0_enable, 15'd0, inj0_word};
        ADDR_INJ0_MASK_LO: prdata = inj0_mask[31:0];
        ADDR_INJ0_MASK_HI: prdata = {25'd0, inj0_mask[CODE_W-1:32]};
        ADDR_INJ1_WORD: prdata = {inj1_enable, 15'd0, inj1_word};
        ADDR_INJ1_MASK_LO: prdata = inj1_mask[31:0];
        ADDR_INJ1_MASK_HI: prdata = {25'd0, inj1_mask[CODE_W-1:32]};
        ADDR_CORRECTED: prdata = corrected;
        ADDR_UNCORRECTED: prdata = uncorrected;
        ADDR_RUN_CYCLES: prdata = cycles;
        ADDR_SATURATED: prdata = 32'(saturated);
        default: prdata = '0;
      endcase
    end
  end

  // HANDSHAKE, CLK SIDE

  logic request_seen;
  logic active;        // shadow loaded, run not yet done
  logic load;
  logic loaded;

  jtf_sync u_request_sync (
    .clk(clk),
    .rst(rst),
    .d(request),
    .q(request_seen)
  );

  assign load = request_seen & ~active & ~ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      ack <= 1'b0;
      loaded <= 1'b0;
      start <= 1'b0;
    end else begin
      loaded <= load;
      start <= loaded;

      if (load) begin
        active <= 1'b1;
      end else if (done) begin
        active <= 1'b0;
      end

      if (active & done) begin
        ack <= 1'b1;
      end else if (~request_seen) begin
        ack <= 1'b0;
      end
    end
  end

  // SHADOW CONFIGURATION

  // The pclk registers cannot change while the request is up, so the copy
  // taken on load is stable. It is undefined until the first run.
  always_ff @(posedge clk) begin
    if (load) begin
      cfg.capture <= capture;
      cfg.filter <= filter;
      cfg.warmup <= warmup;
      cfg.window <= window;
      cfg.hp_b0 <= hp_b0;
      cfg.hp_c1 <= hp_c1;
      cfg.hp_c2 <= hp_c2;
      cfg.lp_b0 <= lp_b0;
      cfg.lp_b1 <= lp_b1;
      cfg.lp_b2 <= lp_b2;
      cfg.lp_c1 <= lp_c1;
      cfg.lp_c2 <= lp_c2;
      cfg.lp_shift <= lp_shift;
      cfg.inj0_enable <= inj0_enable;
      cfg.inj0_word <= inj0_word;
      cfg.inj0_mask <= inj0_mask;
      cfg.inj1_enable <= inj1_enable;
      cfg.inj1_word <= inj1_word;
      cfg.inj1_mask <= inj1_mask;
    end
  end

endmodule
