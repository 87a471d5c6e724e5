// AHB-Lite response checks

module scu_tb_ahb_checker (
  input  logic hclk,
  input  logic hresetn,
  input  logic hready,
  input  logic hreadyout,
  input  logic hresp
);

  timeunit 1ns;
  timeprecision 1ps;

  import scu_tb_pkg::*;

  logic previous_readyout = 1'b1;
  logic previous_resp = 1'b0;
  bit previous_owned = 1;
  bit previous_valid = 0;
  bit armed = 0;
  int errors_seen = 0;
  int violations = 0;

  function automatic void violation(string message);
    violations++;
    if (violations <= 10)
      fail({"AHB: ", message});
  endfunction

  // ERROR takes two cycles: HREADYOUT low with HRESP high, then both high.
  // A first cycle that the bus did not wait for (HREADY high from another
  // subordinate) answered no transfer, so its second cycle is not checked.
  always @(posedge hclk) begin
    if (hresetn === 1'b1) begin
      if (armed) begin
        assert (!$isunknown({hreadyout, hresp}))
          else violation("HREADYOUT or HRESP unknown");
        if (previous_valid && previous_owned && previous_resp === 1'b1 && previous_readyout === 1'b0)
          assert (hresp === 1'b1 && hreadyout === 1'b1)
            else violation($sformatf("first ERROR cycle followed by HREADYOUT %b HRESP %b", hreadyout,
                                     hresp));
        if (hresp === 1'b1 && hreadyout === 1'b1) begin
          assert (previous_valid && previous_resp === 1'b1 && previous_readyout === 1'b0)
            else violation("ERROR completed without its first cycle");
          errors_seen++;
        end
      end
      previous_valid <= 1;
      previous_owned <= hready === hreadyout;
      previous_readyout <= hreadyout;
      previous_resp <= hresp;
    end
    else begin
      if (armed)
        assert (hreadyout === 1'b0)
          else violation("HREADYOUT high during a fabric reset");
      if (hresetn === 1'b0)
        armed <= 1;
      previous_valid <= 0;
    end
  end

endmodule
