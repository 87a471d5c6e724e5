// fakeram7_256x256 simulation model

module fakeram7_256x256 (
  input  logic clk,
  input  logic ce_in,
  input  logic we_in,
  input  logic [7:0] addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [0:255];

  // Replace the addressed word on a write; read data appears after the edge.
  // A write and an idle cycle leave rd_out unknown, so a reader that samples
  // it at any other time is caught in four-state simulation.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1 && (^{we_in, addr_in}) !== 1'bx) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out <= 'x;
      end
      else begin
        rd_out <= memory[addr_in];
      end
    end
    else if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end
    else begin
      // Corrupt everything on unknown control, as the macro gives no guarantee then
      for (int word = 0; word < 256; word++) begin
        memory[word] <= 'x;
      end
      rd_out <= 'x;
    end
  end

endmodule
