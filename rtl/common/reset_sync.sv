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

  // Bypass in test mode so that scan controls the reset from its port
  assign rst_n_out = test_mode ? rst_n_in : second;

  // Give the output gates a copy without the bypass, which would otherwise
  // put the reset's source into their functional timing paths.
  assign rst_n_sync = second;

endmodule
