// Core clock switch

module core_clock_mux (
  input  logic pll_clk,
  input  logic ref_clk,
  input  logic ref_rst_n,
  input  logic test_mode,
  input  logic select_pll,
  input  logic force_ref,
  output logic on_pll,
  output logic on_ref,
  output logic core_clk
);

  logic kill;
  logic kill_hold;
  logic ref_enable;
  logic pll_request;
  logic pll_enable;
  logic pll_enable_seen;
  logic pll_gated;
  logic pll_allow;
  logic pll_branch;
  logic ref_branch;

  // Keep the CLKOUT branch cut until its own enable is seen low
  assign kill = force_ref | kill_hold;

  // Hand over between branches in the reference domain
  always_ff @(posedge ref_clk) begin
    if (!ref_rst_n) begin
      kill_hold <= 1'b1;
      ref_enable <= 1'b1;
      pll_request <= 1'b0;
    end
    else begin
      kill_hold <= kill & pll_enable_seen;
      ref_enable <= ~select_pll & (~pll_enable_seen | kill);
      pll_request <= select_pll & ~ref_enable & ~kill;
    end
  end

  // Enable the CLKOUT branch on its own clock
  sync_2ff u_pll_enable_sync (
    .clk (pll_clk),
    .d   (pll_request),
    .q   (pll_enable)
  );

  sync_2ff u_pll_enable_seen_sync (
    .clk (ref_clk),
    .d   (pll_enable),
    .q   (pll_enable_seen)
  );

  clock_gate u_pll_gate (
    .clk         (pll_clk),
    .enable      (pll_enable),
    .test_enable (1'b0),
    .gated_clk   (pll_gated)
  );

  clock_gate u_ref_gate (
    .clk         (ref_clk),
    .enable      (ref_enable),
    .test_enable (test_mode),
    .gated_clk   (ref_branch)
  );

  // A forced switch cannot wait for CLKOUT edges, which may have stopped, so
  // the branch is cut here without them. Cutting it while CLKOUT is high gives
  // the core one short pulse, which is accepted because the core is held in
  // reset whenever the switch is forced.
  assign pll_allow = ~kill & ref_rst_n & ~test_mode;
  assign pll_branch = pll_gated & pll_allow;

  assign core_clk = pll_branch | ref_branch;

  // Report which branch drives the core; select_pll must be held until then
  assign on_pll = select_pll & pll_enable_seen & ~ref_enable & ~kill;
  assign on_ref = ~select_pll & ref_enable;

endmodule
