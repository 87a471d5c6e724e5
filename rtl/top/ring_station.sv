// Ring bus flop station

module ring_station (
  input  logic         clk,
  input  logic [527:0] data_in,
  output logic [527:0] data_out
);

  // Keep no reset here because the ring owner resets its own traffic, and a
  // reset of the fabric domain must not drop a flit in flight.
  always_ff @(posedge clk) begin
    data_out <= data_in;
  end

endmodule
