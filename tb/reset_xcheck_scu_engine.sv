// Engine four-state reset check

module reset_xcheck_scu_engine;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime HALF_PERIOD = 0.4255ns;
  localparam int RESET_CYCLES = 4;
  localparam int SETTLE_CYCLES = 8;
  localparam int CHECK_CYCLES = 64;

  // clock, reset and inputs held at known values
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         csr_valid = 1'b0;
  logic         csr_write = 1'b0;
  logic [7:0]   csr_addr = '0;
  logic [31:0]  csr_wdata = '0;
  logic         xbar_req_ready = 1'b0;
  logic         xbar_rsp_valid = 1'b0;
  logic [255:0] xbar_rsp_rdata = '0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;

  // outputs
  logic         csr_ready;
  logic         csr_rvalid;
  logic [31:0]  csr_rdata;
  logic         csr_done;
  logic         xbar_req_valid;
  logic         xbar_req_write;
  logic [9:0]   xbar_req_addr;
  logic [255:0] xbar_req_wdata;
  logic [7:0]   scan_out;

  scu_engine dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .csr_valid      (csr_valid),
    .csr_ready      (csr_ready),
    .csr_write      (csr_write),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_rvalid     (csr_rvalid),
    .csr_rdata      (csr_rdata),
    .csr_done       (csr_done),
    .xbar_req_valid (xbar_req_valid),
    .xbar_req_ready (xbar_req_ready),
    .xbar_req_write (xbar_req_write),
    .xbar_req_addr  (xbar_req_addr),
    .xbar_req_wdata (xbar_req_wdata),
    .xbar_rsp_valid (xbar_rsp_valid),
    .xbar_rsp_rdata (xbar_rsp_rdata),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(HALF_PERIOD) clk = ~clk;

  // Report the first control output that is not 0 or 1
  task automatic check_controls(input int cycle);
    if ($isunknown(csr_ready)) $error("reset_xcheck: csr_ready is %b at %0t, cycle %0d", csr_ready, $realtime, cycle);
    if ($isunknown(csr_rvalid)) $error("reset_xcheck: csr_rvalid is %b at %0t, cycle %0d", csr_rvalid, $realtime, cycle);
    if ($isunknown(csr_done)) $error("reset_xcheck: csr_done is %b at %0t, cycle %0d", csr_done, $realtime, cycle);
    if ($isunknown(xbar_req_valid)) begin
      $error("reset_xcheck: xbar_req_valid is %b at %0t, cycle %0d", xbar_req_valid, $realtime, cycle);
    end
  endtask

  initial begin
    int errors;

    // Reset, then release it away from the clock edge
    $display("reset_xcheck scu_engine: reset for %0d cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    $display("reset_xcheck scu_engine: reset released at %0t", $realtime);
    repeat (SETTLE_CYCLES) @(negedge clk);

    // Sample the controls in the middle of each cycle
    $display("reset_xcheck scu_engine: checking 4 control outputs for %0d cycles", CHECK_CYCLES);
    errors = 0;
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      if ($isunknown({csr_ready, csr_rvalid, csr_done, xbar_req_valid})) begin
        check_controls(cycle);
        errors++;
        break;
      end
    end

    if (errors == 0) $display("RESET_XCHECK PASS scu_engine: every control output known for %0d cycles", CHECK_CYCLES);
    $finish;
  end

endmodule
