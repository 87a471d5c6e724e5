// PLL simulation model

module analog_pll (
  input  logic       REFCLK,
  input  logic [7:0] DIV,
  input  logic       RESET,
  output logic       LOCK,
  output logic       CLKOUT
);

  timeunit 1ns;
  timeprecision 1ps;

  // CLKOUT runs this much faster than its target while the loop acquires
  localparam real ACQUIRE_FACTOR = 0.9;

  /* verilator lint_off PROCASSINIT */
  realtime     last_ref_edge;
  real         ref_period_ps = 0.0;
  real         disturbed_ps = 0.0;
  logic        reset_seen = 1'bx;
  logic [7:0]  div_seen = 'x;
  logic        ref_seen = 1'b0;
  logic        locked = 1'b0;
  logic        clock = 1'b0;
  bit          have_ref_edge = 1'b0;
  /* verilator lint_on PROCASSINIT */

  function automatic real now_ps();
    return $realtime / 1ps;
  endfunction

  function automatic bit can_run();
    return (RESET === 1'b0) && !$isunknown(DIV) && (DIV != 8'd0)
           && !pll_model_pkg::force_unlock && (ref_period_ps > 0.0);
  endfunction

  // Measure the reference and time the lock
  always @(REFCLK or RESET or DIV) begin
    if ((RESET !== reset_seen) || (DIV !== div_seen)) begin
      reset_seen = RESET;
      div_seen = DIV;
      disturbed_ps = now_ps();
      locked = 1'b0;
    end

    if ((REFCLK === 1'b1) && (ref_seen !== 1'b1)) begin
      if (have_ref_edge) begin
        ref_period_ps = ($realtime - last_ref_edge) / 1ps;
      end
      last_ref_edge = $realtime;
      have_ref_edge = 1'b1;

      if (!can_run()) begin
        disturbed_ps = now_ps();
        locked = 1'b0;
      end
      else if (now_ps() - disturbed_ps >= real'(pll_model_pkg::lock_time_ns) * 1000.0) begin
        locked = 1'b1;
      end
    end
    ref_seen = REFCLK;
  end

  // Generate CLKOUT, keeping the average period exact to the picosecond
  initial begin
    real half_ps;
    real next_edge_ps;

    next_edge_ps = 0.0;
    forever begin
      if (can_run()) begin
        half_ps = ref_period_ps * 2.0 / real'(DIV);
        if (!locked) begin
          half_ps = half_ps * ACQUIRE_FACTOR;
        end
        if (next_edge_ps < now_ps()) begin
          next_edge_ps = now_ps();
        end
        next_edge_ps = next_edge_ps + half_ps;
        /* verilator lint_off ZERODLY */
        #((next_edge_ps - now_ps()) * 1ps);
        /* verilator lint_on ZERODLY */
        if (can_run()) begin
          clock = ~clock;
        end
      end
      else begin
        if (RESET !== 1'b0) begin
          clock = 1'b0;
        end
        @(REFCLK or RESET or DIV);
      end
    end
  end

  assign LOCK = locked & !pll_model_pkg::force_unlock;
  assign CLKOUT = clock;

endmodule
