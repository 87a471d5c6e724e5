// Two-flop synchronizer

module sync_2ff (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first;
  logic second;

  // Sample the foreign signal twice
  always_ff @(posedge clk) begin
    first <= d;
    second <= first;
  end

  assign q = second;

endmodule
