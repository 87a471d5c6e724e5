// PLL divider limit of a speed grade

`timescale 1ns/1ps

module pll_divider_tb;

  logic        ref_clk = 1'b0;
  logic        ref_rst_n = 1'b0;
  logic        req_valid = 1'b0;
  logic        req_write = 1'b0;
  logic [1:0]  req_word = 2'd0;
  logic [31:0] req_wdata = 32'd0;
  logic        rsp_valid;
  logic        rsp_error;
  logic [31:0] rsp_rdata;
  logic [7:0]  pll_div;
  logic        pll_reset;
  logic        select_pll;
  logic        force_ref;
  logic        core_run;

  int div_max = 47;
  int failures = 0;

  pll_control dut (
    .ref_clk    (ref_clk),
    .ref_rst_n  (ref_rst_n),
    .req_valid  (req_valid),
    .req_write  (req_write),
    .req_word   (req_word),
    .req_wdata  (req_wdata),
    .rsp_valid  (rsp_valid),
    .rsp_error  (rsp_error),
    .rsp_rdata  (rsp_rdata),
    .pll_div    (pll_div),
    .pll_reset  (pll_reset),
    .pll_lock   (1'b0),
    .select_pll (select_pll),
    .force_ref  (force_ref),
    .on_pll     (1'b0),
    .on_ref     (1'b1),
    .core_run   (core_run)
  );

  always #5 ref_clk = ~ref_clk;

  // one register access, answered in the next cycle
  task automatic access(input logic write, input logic [31:0] data, output logic error, output logic [31:0] rdata);
    @(negedge ref_clk);
    req_valid = 1'b1;
    req_write = write;
    req_word = 2'd0;
    req_wdata = data;
    @(negedge ref_clk);
    req_valid = 1'b0;
    error = rsp_error;
    rdata = rsp_rdata;
  endtask

  task automatic expect_write(input int value, input logic refused);
    logic error;
    logic [31:0] rdata;
    access(1'b1, value, error, rdata);
    $display("PLL_DIV %0d answered %s", value, error ? "ERROR" : "OKAY");
    if (error !== refused) begin
      $error("PLL_DIV %0d answered %s, expected %s", value, error ? "ERROR" : "OKAY",
             refused ? "ERROR" : "OKAY");
      failures++;
    end
  endtask

  task automatic expect_divider(input int value);
    logic error;
    logic [31:0] rdata;
    access(1'b0, 32'd0, error, rdata);
    if (rdata[7:0] !== value[7:0]) begin
      $error("PLL_DIV reads %0d, expected %0d", rdata[7:0], value);
      failures++;
    end
    repeat (4) @(posedge ref_clk);
    if (pll_div !== value[7:0]) begin
      $error("DIV pin at %0d, expected %0d", pll_div, value);
      failures++;
    end
  endtask

  initial begin
    void'($value$plusargs("div_max=%d", div_max));
    $display("PLL divider test: highest accepted divider %0d", div_max);

    // reset value
    repeat (3) @(posedge ref_clk);
    ref_rst_n = 1'b1;
    repeat (2) @(posedge ref_clk);
    expect_divider(47);

    // highest divider taken, the next one refused
    expect_write(div_max, 1'b0);
    expect_divider(div_max);
    expect_write(div_max + 1, 1'b1);
    expect_write(0, 1'b1);
    expect_divider(div_max);

    if (failures == 0) $display("PLL divider test: PASS");
    else $display("PLL divider test: FAIL, %0d errors", failures);
    $finish;
  end

endmodule
