// AHB-Lite manager

module scu_tb_ahb_manager (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  timeunit 1ns;
  timeprecision 1ps;

  import scu_tb_pkg::*;

  localparam logic [1:0] IDLE = 2'b00;
  localparam int WAIT_LIMIT = 4000;

  // pipeline state, read by the reset tests
  bit address_valid = 0;
  register_request_t address_phase;
  bit data_valid = 0;
  register_request_t data_phase;
  int data_waits = 0;
  int gap_percent = 15;
  int foreign_percent = 10;
  int transfers = 0;
  int foreign_transfers = 0;

  // Model a second subordinate with wait states, which owns the data phase
  // of every unselected transfer and then drives HREADY.
  bit other_phase = 0;
  logic other_ready = 1'b1;

  // Set other_wait to give the second subordinate that many wait states
  // from now on, and default_slave to let idle cycles address no
  // subordinate, so that a default subordinate holds HREADY high.
  int other_wait = -1;
  bit default_slave = 0;
  bit default_phase = 0;

  assign hready = other_phase ? other_ready : default_phase ? 1'b1 : hreadyout;

  task automatic drive_idle();
    hsel = default_slave ? 1'b0 : 1'(random32());
    htrans = IDLE;
    haddr = 16'(random32());
    hwrite = 1'(random32());
    hsize = 3'd2;
  endtask

  function automatic register_request_t foreign_request();
    register_request_t request;
    request.select = 0;
    request.trans = 2'b10;
    request.write = 1'(random32());
    request.size = 3'd2;
    request.address = 16'(random32());
    request.wdata = random32();
    request.tag = -1;
    return request;
  endfunction

  function automatic void finish_data_phase(bit error, logic [31:0] data);
    if (data_phase.tag < 0) begin
      foreign_transfers++;
      return;
    end
    if (data_phase.trans == IDLE) begin
      if (error || data_waits != 0)
        fail($sformatf("AHB: %s %s at %h answered with %0d waits and %s",
                       data_phase.select ? "selected" : "unselected",
                       data_phase.trans == IDLE ? "IDLE" : "NONSEQ", data_phase.address,
                       data_waits, error ? "ERROR" : "OKAY"));
    end
    else begin
      transfers++;
      if (!error && !data_phase.write && $isunknown(data))
        fail($sformatf("AHB: read of %h returned unknown data", data_phase.address));
    end
    registers.complete(data_phase.tag, data, error);
  endfunction

  initial begin
    drive_idle();
    hwdata = '0;
    forever begin
      // sample what the edge takes
      @(posedge hclk);
      if (hresetn === 1'b1) begin
        if (hready === 1'b1) begin
          if (data_valid)
            finish_data_phase(!other_phase && hresp === 1'b1, hrdata);
          data_valid = address_valid;
          data_phase = address_phase;
          data_waits = 0;
          address_valid = 0;
        end
        else begin
          if (hready !== 1'b0)
            fail("AHB: HREADY unknown");
          if (data_valid) begin
            data_waits++;
            if (data_waits == WAIT_LIMIT) begin
              fail($sformatf("AHB: %s of %h waits %0d cycles", data_phase.write ? "write" : "read",
                             data_phase.address, WAIT_LIMIT));
              finish_data_phase(1'b1, 'x);
              data_valid = 0;
            end
          end
        end
      end

      // drive in the middle of the cycle
      @(negedge hclk);
      if (!address_valid && hresetn === 1'b1 && registers.requests.size() > 0 &&
          !random_percent(gap_percent)) begin
        if (random_percent(foreign_percent))
          address_phase = foreign_request();
        else
          address_phase = registers.requests.pop_front();
        address_valid = 1;
      end
      other_phase = data_valid && !data_phase.select && data_phase.trans != IDLE;
      default_phase = default_slave && !data_valid;
      if (other_wait < 0)
        other_ready = random_percent(60);
      else begin
        other_ready = other_wait == 0;
        if (other_wait > 0)
          other_wait--;
      end
      if (address_valid) begin
        hsel = address_phase.select;
        htrans = address_phase.trans;
        haddr = address_phase.address;
        hwrite = address_phase.write;
        hsize = address_phase.size;
      end
      else begin
        drive_idle();
      end
      if (data_valid && data_phase.write)
        hwdata = data_phase.wdata;
      else
        hwdata = random32();
    end
  end

endmodule
