// Ring bus driver and checker

module scu_tb_ring (
  input  logic         fab_clk,
  output logic [511:0] ring_in_data,
  output logic [15:0]  ring_in_ctrl,
  input  logic [511:0] ring_out_data,
  input  logic [15:0]  ring_out_ctrl
);

  timeunit 1ns;
  timeprecision 1ps;

  import scu_tb_pkg::*;

  logic [527:0] sampled_in [3];
  int driven = 0;
  int checked = 0;
  int mismatches = 0;

  function automatic logic [527:0] random_flit();
    logic [527:0] flit;
    for (int i = 0; i < 17; i++)
      flit[32*i +: 32] = random32();
    return flit;
  endfunction

  initial begin
    ring_in_data = '0;
    ring_in_ctrl = '0;
    for (int i = 0; i < 3; i++)
      sampled_in[i] = '0;
  end

  // drive a new flit in the middle of every cycle
  always @(negedge fab_clk) begin
    logic [527:0] flit;
    flit = random_flit();
    ring_in_data <= flit[511:0];
    ring_in_ctrl <= flit[527:512];
    driven++;
  end

  // Compare every output with the input sampled two edges earlier, in reset or not.
  always @(posedge fab_clk) begin
    sampled_in[2] = sampled_in[1];
    sampled_in[1] = sampled_in[0];
    sampled_in[0] = {ring_in_ctrl, ring_in_data};
    if (driven >= 3) begin
      checked++;
      assert ({ring_out_ctrl, ring_out_data} === sampled_in[2])
        else begin
          mismatches++;
          if (mismatches <= 5)
            fail($sformatf("ring: flit %0d out ctrl %h data %h..., expected ctrl %h data %h...",
                           checked, ring_out_ctrl, ring_out_data[511:448], sampled_in[2][527:512],
                           sampled_in[2][511:448]));
        end
    end
  end

endmodule
