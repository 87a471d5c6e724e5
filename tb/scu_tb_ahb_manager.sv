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
  int gap_percent = 0;
  int transfers = 0;

  task automatic drive_idle();
    hsel = 1'(random32());
    htrans = IDLE;
    haddr = 16'(random32());
    hwrite = 1'(random32());
    hsize = 3'd2;
  endtask

  function automatic void finish_data_phase(bit error, logic [31:0] data);
    if (!data_phase.select || data_phase.trans == IDLE) begin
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
        if (hreadyout === 1'b1) begin
          if (data_valid)
            finish_data_phase(hresp === 1'b1, hrdata);
          data_valid = address_valid;
          data_phase = address_phase;
          data_waits = 0;
          address_valid = 0;
        end
        else begin
          if (hreadyout !== 1'b0)
            fail("AHB: HREADYOUT unknown");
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
        address_phase = registers.requests.pop_front();
        address_valid = 1;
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
