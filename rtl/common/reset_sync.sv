// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out,
  output logic rst_n_sync
);

  logic first;
  logic second;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first <= 1'b0;
      second <= 1'b0;
    end
    else begin
      first <= 1'b1;
      second <= first;
    end
  end

  // Bypass in test mode so that scan controls the reset from its port. The
  // mux is built from cells because synthesis otherwise adds a consensus term
  // (rst_n_in & second), which keeps the raw reset in the functional timing
  // and crossing paths even with test_mode held at 0.
  logic test_mode_n;

  INVx1_ASAP7_75t_R u_bypass_select (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_n_in),
    .B1 (test_mode_n),
    .B2 (second),
    .Y  (rst_n_out)
  );

  // Give the output gates a copy without the bypass, which would otherwise
  // put the reset's source into their functional timing paths.
  assign rst_n_sync = second;

endmodule
