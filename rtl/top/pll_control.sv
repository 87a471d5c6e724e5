// PLL control

module pll_control (
  input  logic        ref_clk,
  input  logic        ref_rst_n,

  input  logic        req_valid,
  input  logic        req_write,
  input  logic [1:0]  req_word,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] req_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        rsp_valid,
  output logic        rsp_error,
  output logic [31:0] rsp_rdata,

  output logic [7:0]  pll_div,
  output logic        pll_reset,
  input  logic        pll_lock,

  output logic        select_pll,
  output logic        force_ref,
  input  logic        on_pll,
  input  logic        on_ref,
  output logic        core_run
);

  // LOCK must stay high this many reference cycles before the core returns
  localparam int LOCK_STABLE_CYCLES = 64;
  localparam int COUNT_WIDTH = $clog2(LOCK_STABLE_CYCLES);

  // highest divider of the speed grade
  // Every grade starts at 47 (1.175 GHz from the 100 MHz reference). The
  // 1.3 GHz grade's build sets SCU_PLL_DIV_MAX to 52, so software can raise
  // the divider to 52 there.
`ifndef SCU_PLL_DIV_MAX
`define SCU_PLL_DIV_MAX 47
`endif
  localparam logic [7:0] DIV_RESET = 8'd47;
  localparam logic [7:0] DIV_MAX = 8'(`SCU_PLL_DIV_MAX);

  localparam logic [1:0] WORD_DIV = 2'd0;
  localparam logic [1:0] WORD_CTRL = 2'd1;
  localparam logic [1:0] WORD_STATUS = 2'd2;

  typedef enum logic [2:0] {
    START,
    WAIT_LOCK,
    TO_PLL,
    RUN,
    TO_REF,
    HELD
  } state_t;

  state_t state;
  state_t state_next;

  logic                   lock_seen;
  logic [7:0]             div_value;
  logic                   hold_value;
  logic                   change_pending;
  logic                   lock_lost;
  logic [7:0]             div_pin;
  logic                   reset_pin;
  logic                   select_pll_q;
  logic                   force_ref_q;
  logic                   core_run_q;
  logic [COUNT_WIDTH-1:0] lock_count;

  logic div_write;
  logic div_accepted;
  logic ctrl_write;
  logic status_write;
  logic lock_stable;
  logic lock_fell;
  logic apply_change;
  logic busy;

  sync_2ff u_lock_sync (
    .clk (ref_clk),
    .d   (pll_lock),
    .q   (lock_seen)
  );

  // Decode register writes
  assign div_write = req_valid & req_write & (req_word == WORD_DIV);
  assign div_accepted = (req_wdata[7:0] != 8'd0) & (req_wdata[7:0] <= DIV_MAX);
  assign ctrl_write = req_valid & req_write & (req_word == WORD_CTRL);
  assign status_write = req_valid & req_write & (req_word == WORD_STATUS);

  // Judge the lock and the planned change
  assign lock_stable = lock_seen & (lock_count == COUNT_WIDTH'(LOCK_STABLE_CYCLES - 1));
  assign lock_fell = ~lock_seen & ((state == TO_PLL) | (state == RUN) | (state == TO_REF));
  assign apply_change = change_pending & on_ref & ((state == WAIT_LOCK) | (state == TO_REF) | (state == HELD));
  // Report a planned change as busy; recovery from a lost lock is not one
  assign busy = change_pending | (core_run_q & (state != RUN) & (state != HELD));

  // Step the switch-over sequence
  always_comb begin
    state_next = state;
    unique case (state)
      START: begin
        state_next = hold_value ? HELD : WAIT_LOCK;
      end
      WAIT_LOCK: begin
        if (apply_change) begin
          state_next = hold_value ? HELD : WAIT_LOCK;
        end
        else if (lock_stable) begin
          state_next = TO_PLL;
        end
      end
      TO_PLL: begin
        if (lock_fell) begin
          state_next = WAIT_LOCK;
        end
        else if (on_pll) begin
          state_next = RUN;
        end
      end
      RUN: begin
        if (lock_fell) begin
          state_next = WAIT_LOCK;
        end
        else if (change_pending) begin
          state_next = TO_REF;
        end
      end
      TO_REF: begin
        if (lock_fell) begin
          state_next = WAIT_LOCK;
        end
        else if (apply_change) begin
          state_next = hold_value ? HELD : WAIT_LOCK;
        end
      end
      HELD: begin
        if (apply_change) begin
          state_next = hold_value ? HELD : WAIT_LOCK;
        end
      end
      default: begin
        state_next = START;
      end
    endcase
  end

  // Hold the software values and the pins
  always_ff @(posedge ref_clk) begin
    if (!ref_rst_n) begin
      state <= START;
      div_value <= DIV_RESET;
      hold_value <= 1'b0;
      change_pending <= 1'b0;
      lock_lost <= 1'b0;
      div_pin <= DIV_RESET;
      reset_pin <= 1'b1;
      select_pll_q <= 1'b0;
      force_ref_q <= 1'b1;
      core_run_q <= 1'b0;
      lock_count <= '0;
    end
    else begin
      state <= state_next;

      if (div_write & div_accepted) begin
        div_value <= req_wdata[7:0];
      end
      if (ctrl_write) begin
        hold_value <= req_wdata[0];
      end

      if ((div_write & div_accepted) | ctrl_write) begin
        change_pending <= 1'b1;
      end
      else if (apply_change) begin
        change_pending <= 1'b0;
      end

      if (lock_fell) begin
        lock_lost <= 1'b1;
      end
      else if (status_write & req_wdata[3]) begin
        lock_lost <= 1'b0;
      end

      // Release the PLL reset one cycle after ours
      if (state == START) begin
        reset_pin <= hold_value;
      end
      else if (apply_change) begin
        div_pin <= div_value;
        reset_pin <= hold_value;
      end

      // Count cycles of steady lock while waiting
      if ((state == WAIT_LOCK) & lock_seen & ~apply_change & ~lock_stable) begin
        lock_count <= lock_count + 1'b1;
      end
      else begin
        lock_count <= '0;
      end

      // Move the core clock and hold the core in reset on a lost lock
      if (lock_fell) begin
        select_pll_q <= 1'b0;
        force_ref_q <= 1'b1;
        core_run_q <= 1'b0;
      end
      else if ((state == WAIT_LOCK) & lock_stable & ~apply_change) begin
        select_pll_q <= 1'b1;
        force_ref_q <= 1'b0;
      end
      else if ((state == TO_PLL) & on_pll) begin
        core_run_q <= 1'b1;
      end
      else if ((state == RUN) & change_pending) begin
        select_pll_q <= 1'b0;
      end
    end
  end

  // Answer register accesses in the next cycle
  always_ff @(posedge ref_clk) begin
    if (!ref_rst_n) begin
      rsp_valid <= 1'b0;
      rsp_error <= 1'b0;
    end
    else begin
      rsp_valid <= req_valid;
      rsp_error <= div_write & ~div_accepted;
    end
  end

  always_ff @(posedge ref_clk) begin
    if (req_valid) begin
      unique case (req_word)
        WORD_DIV: rsp_rdata <= {24'd0, div_value};
        WORD_CTRL: rsp_rdata <= {31'd0, hold_value};
        WORD_STATUS: rsp_rdata <= {28'd0, lock_lost, busy, on_pll, lock_seen};
        default: rsp_rdata <= 32'd0;
      endcase
    end
  end

  assign pll_div = div_pin;
  assign pll_reset = reset_pin;
  assign select_pll = select_pll_q;
  assign force_ref = force_ref_q;
  assign core_run = core_run_q;

endmodule
