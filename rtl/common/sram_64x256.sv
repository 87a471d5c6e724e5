// Output SRAM, 64 result lines of LANES FP32 values

module sram_64x256 #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                ce,
  input  logic                we,
  input  logic [5:0]          addr,
  input  logic [32*LANES-1:0] wdata,
  output logic [32*LANES-1:0] rdata
);

  logic [255:0] macro_wdata;
  // Upper read bits are unused below eight lanes
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] macro_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  // Map onto the 256-bit macro; with fewer lanes the upper bits are written
  // as zero and their read data is left unused.
  assign macro_wdata = 256'(wdata);
  assign rdata = macro_rdata[32*LANES-1:0];

  fakeram7_64x256 u_ram (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (macro_wdata),
    .rd_out  (macro_rdata)
  );

endmodule
