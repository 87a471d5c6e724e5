// AXI4 manager protocol checks

module scu_tb_axi_checker (
  input  logic         aclk,
  input  logic         aresetn,

  input  logic [3:0]   awid,
  input  logic [47:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awvalid,
  input  logic         awready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  input  logic         wready,
  input  logic         bvalid,
  input  logic         bready,

  input  logic [3:0]   arid,
  input  logic [47:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arvalid,
  input  logic         arready,
  input  logic         rvalid,
  input  logic         rready
);

  timeunit 1ns;
  timeprecision 1ps;

  import scu_tb_pkg::*;

  // Judge the outputs only once the reset has acted at an edge.
  bit armed = 0;
  bit previous_in_reset = 1;

  logic previous_awvalid = 0;
  logic previous_awready = 0;
  logic [65:0] previous_aw = '0;
  logic previous_wvalid = 0;
  logic previous_wready = 0;
  logic [288:0] previous_w = '0;
  logic previous_arvalid = 0;
  logic previous_arready = 0;
  logic [65:0] previous_ar = '0;

  int awlen_queue[$];
  int wburst_queue[$];
  int wbeats = 0;
  int violations = 0;

  realtime last_edge = 0;
  realtime last_rise = 0;
  int clock_edges = 0;
  realtime period = 0;
  realtime longest_period = 0;

  function automatic void violation(string message);
    violations++;
    if (violations <= 10)
      fail({"AXI: ", message});
  endfunction

  function automatic void check_address(string channel, logic [47:0] address, logic [7:0] length,
                                        logic [2:0] size, logic [1:0] burst, logic [3:0] id);
    assert (!$isunknown({address, length, size, burst, id}))
      else violation($sformatf("%s payload unknown", channel));
    assert (length <= 8'd15)
      else violation($sformatf("%s burst of %0d beats", channel, int'(length) + 1));
    assert (size == 3'd5)
      else violation($sformatf("%s size %0d", channel, size));
    assert (burst == 2'b01)
      else violation($sformatf("%s burst type %0d", channel, burst));
    assert (id == 4'd0)
      else violation($sformatf("%s id %0d", channel, id));
    assert (address[4:0] == 5'd0)
      else violation($sformatf("%s address %h not line aligned", channel, address));
    assert (int'(address[8:0]) + (int'(length) + 1) * 32 <= 512)
      else violation($sformatf("%s address %h with %0d beats crosses 512 bytes", channel, address,
                               int'(length) + 1));
  endfunction

  // reset: no VALID while axi_aresetn is low
  always @(posedge aclk)
    if (aresetn === 1'b0)
      armed <= 1;

  always @(negedge aresetn or posedge awvalid or posedge wvalid or posedge arvalid) begin
    #1ps;
    if (armed && aresetn !== 1'b1)
      assert ({awvalid, wvalid, arvalid} === 3'b000)
        else violation($sformatf("VALID high while axi_aresetn is low (aw %b w %b ar %b)", awvalid,
                                 wvalid, arvalid));
  end

  // READY outputs fall at the first edge of the reset
  bit reset_at_previous_edge = 0;
  always @(posedge aclk) begin
    if (armed && aresetn !== 1'b1) begin
      assert ({awvalid, wvalid, arvalid} === 3'b000)
        else violation("VALID high at an edge while axi_aresetn is low");
      if (reset_at_previous_edge)
        assert ({rready, bready} === 2'b00)
          else violation($sformatf("RREADY %b BREADY %b after an edge in reset", rready, bready));
    end
    reset_at_previous_edge <= armed && aresetn !== 1'b1;
  end

  // handshakes and payloads
  always @(posedge aclk) begin
    if (armed && aresetn === 1'b1) begin
      assert (!$isunknown({awvalid, wvalid, arvalid, bready, rready}))
        else violation("VALID or READY unknown");

      if (!previous_in_reset) begin
        if (previous_awvalid && !previous_awready)
          assert (awvalid && {awid, awaddr, awlen, awsize, awburst} == previous_aw)
            else violation("AWVALID fell or AW payload changed before AWREADY");
        if (previous_wvalid && !previous_wready)
          assert (wvalid && {wdata, wstrb, wlast} == previous_w)
            else violation("WVALID fell or W payload changed before WREADY");
        if (previous_arvalid && !previous_arready)
          assert (arvalid && {arid, araddr, arlen, arsize, arburst} == previous_ar)
            else violation("ARVALID fell or AR payload changed before ARREADY");
      end

      // no new address in the cycle after a handshake
      if (!previous_in_reset) begin
        if (previous_awvalid && previous_awready)
          assert (!awvalid)
            else violation("AWVALID high in the cycle after an AW handshake");
        if (previous_arvalid && previous_arready)
          assert (!arvalid)
            else violation("ARVALID high in the cycle after an AR handshake");
      end

      if (awvalid)
        check_address("AW", awaddr, awlen, awsize, awburst, awid);
      if (arvalid)
        check_address("AR", araddr, arlen, arsize, arburst, arid);
      if (wvalid) begin
        assert (!$isunknown({wdata, wstrb, wlast}))
          else violation("W payload unknown");
        assert (wstrb == '1)
          else violation($sformatf("WSTRB %h", wstrb));
      end

      // WLAST against the burst lengths, in order
      if (awvalid && awready)
        awlen_queue.push_back(int'(awlen) + 1);
      if (wvalid && wready) begin
        wbeats++;
        if (wlast) begin
          wburst_queue.push_back(wbeats);
          wbeats = 0;
        end
        else if (wbeats >= 16) begin
          violation("W burst longer than 16 beats without WLAST");
        end
      end
      while (awlen_queue.size() > 0 && wburst_queue.size() > 0) begin
        int expected;
        int seen;
        expected = awlen_queue.pop_front();
        seen = wburst_queue.pop_front();
        assert (expected == seen)
          else violation($sformatf("WLAST after %0d beats of a %0d-beat burst", seen, expected));
      end

      previous_in_reset <= 0;
    end
    else begin
      awlen_queue.delete();
      wburst_queue.delete();
      wbeats = 0;
      previous_in_reset <= 1;
    end
    previous_awvalid <= awvalid;
    previous_awready <= awready;
    previous_aw <= {awid, awaddr, awlen, awsize, awburst};
    previous_wvalid <= wvalid;
    previous_wready <= wready;
    previous_w <= {wdata, wstrb, wlast};
    previous_arvalid <= arvalid;
    previous_arready <= arready;
    previous_ar <= {arid, araddr, arlen, arsize, arburst};
  end

  // Allow a pulse shorter than half the fastest period only with the core in reset.
  always @(aclk) begin
    realtime now;
    realtime width;
    now = $realtime;
    width = now - last_edge;
    if (aclk === 1'b1) begin
      period = now - last_rise;
      if (clock_edges > 2 && period > longest_period)
        longest_period = period;
      last_rise = now;
    end
    last_edge = now;
    clock_edges++;
    if (clock_edges > 3 && width < 0.42ns) begin
      #1ps;
      if (aresetn !== 1'b0)
        violation($sformatf("axi_aclk pulse of %0.3f ns with the core out of reset", width / 1ns));
    end
  end

endmodule
