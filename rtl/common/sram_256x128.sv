// Value SRAM, 256 blocks of LANES BF16 values

module sram_256x128 #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                ce,
  input  logic                we,
  input  logic [7:0]          addr,
  input  logic [16*LANES-1:0] wdata,
  output logic [16*LANES-1:0] rdata
);

  logic [127:0] macro_wdata;
  // Upper read bits are unused below eight lanes
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] macro_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  // Map onto the 128-bit macro; with fewer lanes the upper bits are written
  // as zero and their read data is left unused.
  assign macro_wdata = 128'(wdata);
  assign rdata = macro_rdata[16*LANES-1:0];

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (macro_wdata),
    .rd_out  (macro_rdata)
  );

endmodule
