// Crossbar and chunk bank model
module scu_engine_bank_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic         req_write,
  input  logic [9:0]   req_addr,
  input  logic [255:0] req_wdata,
  output logic         rsp_valid,
  output logic [255:0] rsp_rdata
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LINES = 1024;
  localparam int READ_DELAY = 4;
  localparam int LAUNCH_TO_CAPTURE = READ_DELAY + 1;

  logic [255:0] line [LINES];

  // contention and state of the random source
  int unsigned grant_percent = 100;
  logic [31:0] random_state = 32'h2545_f491;
  logic [3:0]  bank_grant = 4'hf;
  logic        idle_ready = 1'b1;

  // read return pipeline
  logic         pipe_valid [READ_DELAY];
  logic [255:0] pipe_data [READ_DELAY];

  // request held from the last cycle
  logic         waiting = 1'b0;
  logic         waiting_write = 1'b0;
  logic [9:0]   waiting_addr = '0;
  logic [255:0] waiting_wdata = '0;
  longint       waiting_since = 0;

  // counts for the bench
  longint       cycle = 0;
  int unsigned  errors = 0;
  int unsigned  reads = 0;
  int unsigned  writes = 0;
  int unsigned  stall_cycles = 0;
  int unsigned  last_read_latency = 0;
  logic         reset_acted = 1'b0;

  initial begin
    for (int stage = 0; stage < READ_DELAY; stage++) begin
      pipe_valid[stage] = 1'b0;
      pipe_data[stage] = '0;
    end
    for (int index = 0; index < LINES; index++)
      line[index] = '0;
  end

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // Set the share of cycles in which each bank grants, and the seed.
  task automatic set_contention(input int unsigned percent, input int unsigned seed);
    grant_percent = percent;
    random_state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
    if (random_state == 0)
      random_state = 32'h1;
  endtask

  task automatic write_line(input int index, input logic [255:0] data);
    line[index] = data;
  endtask

  function automatic logic [255:0] read_line(input int index);
    return line[index];
  endfunction

  task automatic clear_counts();
    reads = 0;
    writes = 0;
    stall_cycles = 0;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR: bank model, cycle %0d: %s", cycle, message);
  endtask

  // Grant per bank, so that ready follows the request's address in the same cycle.
  assign req_ready = rst_n && (req_valid ? bank_grant[req_addr[9:8]] : idle_ready);
  assign rsp_valid = pipe_valid[READ_DELAY - 1];
  assign rsp_rdata = pipe_valid[READ_DELAY - 1] ? pipe_data[READ_DELAY - 1] : {8{random_state}};

  always @(posedge clk) begin
    logic [31:0] state;
    logic [3:0]  grant;
    logic        accepted;
    longint      since;

    cycle <= cycle + 1;

    // draw next cycle's grants
    state = random_state;
    for (int bank = 0; bank < 4; bank++) begin
      state = next_random(state);
      grant[bank] = (state % 100) < grant_percent;
    end
    state = next_random(state);
    random_state <= state;
    bank_grant <= grant;
    idle_ready <= state[31];

    // Reads in flight still return during and after a reset, which the engine must ignore.
    pipe_valid[0] <= 1'b0;
    for (int stage = 1; stage < READ_DELAY; stage++) begin
      pipe_valid[stage] <= pipe_valid[stage - 1];
      pipe_data[stage] <= pipe_data[stage - 1];
    end

    if (!rst_n) begin
      reset_acted <= 1'b1;
      waiting <= 1'b0;
    end else begin
      if (reset_acted && $isunknown(req_valid))
        fail("xbar_req_valid is unknown");
      if (reset_acted && req_valid === 1'b1 && $isunknown({req_write, req_addr}))
        fail("xbar_req_write or xbar_req_addr is unknown while valid");

      // check that a waiting request is held
      if (waiting) begin
        if (req_valid !== 1'b1)
          fail($sformatf("request to line 0x%03h withdrawn before it was accepted", waiting_addr));
        else if (req_write !== waiting_write || req_addr !== waiting_addr)
          fail($sformatf("request changed while waiting: write %0d line 0x%03h became write %0d line 0x%03h",
                         waiting_write, waiting_addr, req_write, req_addr));
        else if (waiting_write && req_wdata !== waiting_wdata)
          fail($sformatf("write data changed while waiting, line 0x%03h", waiting_addr));
      end

      // accept, write or start a read
      accepted = req_valid === 1'b1 && req_ready;
      since = (waiting && req_valid === 1'b1) ? waiting_since : cycle;
      if (accepted) begin
        if (req_write) begin
          if ($isunknown(req_wdata))
            fail($sformatf("write of unknown data to line 0x%03h", req_addr));
          line[req_addr] <= req_wdata;
          writes++;
        end else begin
          last_read_latency <= int'(cycle - since) + LAUNCH_TO_CAPTURE;
          reads++;
        end
      end else if (req_valid === 1'b1) begin
        stall_cycles++;
      end
      waiting <= req_valid === 1'b1 && !accepted;
      waiting_since <= since;
      waiting_write <= req_write;
      waiting_addr <= req_addr;
      waiting_wdata <= req_wdata;

      pipe_valid[0] <= accepted && !req_write;
      pipe_data[0] <= line[req_addr];
    end
  end
endmodule
