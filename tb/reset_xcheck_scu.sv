// Top four-state reset check

module reset_xcheck_scu;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_REF_CYCLES = 4;
  localparam int SETTLE_FAB_CYCLES = 16;
  localparam int CHECK_FAB_CYCLES = 256;
  localparam int LOCK_TIMEOUT_NS = 20000;

  // The model's 2 us lock would only lengthen the run.
  localparam int SHORT_LOCK_NS = 200;

  // clocks, resets and inputs held at known values
  logic         ref_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         ref_rst_n = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic         axi_awready = 1'b0;
  logic         axi_wready = 1'b0;
  logic [3:0]   axi_bid = '0;
  logic [1:0]   axi_bresp = '0;
  logic         axi_bvalid = 1'b0;
  logic         axi_arready = 1'b0;
  logic [3:0]   axi_rid = '0;
  logic [255:0] axi_rdata = '0;
  logic [1:0]   axi_rresp = '0;
  logic         axi_rlast = 1'b0;
  logic         axi_rvalid = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [15:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic [511:0] ring_in_data = '0;
  logic [15:0]  ring_in_ctrl = '0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [11:0]  scan_in = '0;

  // outputs
  logic         axi_aclk;
  logic         axi_aresetn;
  logic [3:0]   axi_awid;
  logic [47:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_awvalid;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_bready;
  logic [3:0]   axi_arid;
  logic [47:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arvalid;
  logic         axi_rready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic [511:0] ring_out_data;
  logic [15:0]  ring_out_ctrl;
  logic         irq;
  logic [11:0]  scan_out;

  scu dut (
    .ref_clk       (ref_clk),
    .fab_clk       (fab_clk),
    .ref_rst_n     (ref_rst_n),
    .core_rst_n    (core_rst_n),
    .fab_rst_n     (fab_rst_n),
    .axi_aclk      (axi_aclk),
    .axi_aresetn   (axi_aresetn),
    .axi_awid      (axi_awid),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_awsize    (axi_awsize),
    .axi_awburst   (axi_awburst),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_bid       (axi_bid),
    .axi_bresp     (axi_bresp),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_arid      (axi_arid),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_rid       (axi_rid),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .ring_in_data  (ring_in_data),
    .ring_in_ctrl  (ring_in_ctrl),
    .ring_out_data (ring_out_data),
    .ring_out_ctrl (ring_out_ctrl),
    .irq           (irq),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #5ns ref_clk = ~ref_clk;
  always #0.5ns fab_clk = ~fab_clk;

  // Report the first control output that is not 0 or 1
  function automatic bit first_unknown(input int cycle);
    string name;
    logic [15:0] value;
    name = "";
    value = '0;
    if ($isunknown(axi_aclk)) begin name = "axi_aclk"; value = 16'(axi_aclk); end
    else if ($isunknown(axi_aresetn)) begin name = "axi_aresetn"; value = 16'(axi_aresetn); end
    else if ($isunknown(axi_awvalid)) begin name = "axi_awvalid"; value = 16'(axi_awvalid); end
    else if ($isunknown(axi_wvalid)) begin name = "axi_wvalid"; value = 16'(axi_wvalid); end
    else if ($isunknown(axi_bready)) begin name = "axi_bready"; value = 16'(axi_bready); end
    else if ($isunknown(axi_arvalid)) begin name = "axi_arvalid"; value = 16'(axi_arvalid); end
    else if ($isunknown(axi_rready)) begin name = "axi_rready"; value = 16'(axi_rready); end
    else if ($isunknown(ahb_hreadyout)) begin name = "ahb_hreadyout"; value = 16'(ahb_hreadyout); end
    else if ($isunknown(ahb_hresp)) begin name = "ahb_hresp"; value = 16'(ahb_hresp); end
    else if ($isunknown(irq)) begin name = "irq"; value = 16'(irq); end
    else if ($isunknown(ring_out_ctrl)) begin name = "ring_out_ctrl"; value = ring_out_ctrl; end
    if (name != "") $error("reset_xcheck: %s is %b at %0t, fabric cycle %0d", name, value, $realtime, cycle);
    return name != "";
  endfunction

  initial begin
    int errors;

    pll_model_pkg::lock_time_ns = SHORT_LOCK_NS;

    // Release the three resets away from their clock edges
    $display("reset_xcheck scu: resets held for %0d reference cycles", RESET_REF_CYCLES);
    repeat (RESET_REF_CYCLES) @(posedge ref_clk);
    @(negedge ref_clk);
    ref_rst_n = 1'b1;
    @(negedge fab_clk);
    fab_rst_n = 1'b1;
    core_rst_n = 1'b1;
    $display("reset_xcheck scu: resets released at %0t", $realtime);

    // Wait for the lock, the switch to CLKOUT and the core's own release
    fork
      begin
        wait (dut.u_pll.LOCK === 1'b1);
        $display("reset_xcheck scu: PLL locked at %0t", $realtime);
        wait (dut.u_core_clock_mux.on_pll === 1'b1);
        $display("reset_xcheck scu: core on CLKOUT at %0t", $realtime);
        wait (axi_aresetn === 1'b1);
        $display("reset_xcheck scu: core reset released at %0t", $realtime);
      end
      begin
        #(LOCK_TIMEOUT_NS * 1ns);
        $error("reset_xcheck: core not running on CLKOUT out of reset after %0d ns", LOCK_TIMEOUT_NS);
        $finish;
      end
    join_any
    disable fork;
    repeat (SETTLE_FAB_CYCLES) @(negedge fab_clk);

    // Sample the controls on every falling fabric edge
    $display("reset_xcheck scu: checking 11 control outputs for %0d fabric cycles", CHECK_FAB_CYCLES);
    errors = 0;
    for (int cycle = 0; cycle < CHECK_FAB_CYCLES; cycle++) begin
      @(negedge fab_clk);
      if (first_unknown(cycle)) begin
        errors++;
        break;
      end
    end

    if (errors == 0) $display("RESET_XCHECK PASS scu: every control output known for %0d fabric cycles", CHECK_FAB_CYCLES);
    $finish;
  end

endmodule
