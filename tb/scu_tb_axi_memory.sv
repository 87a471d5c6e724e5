// AXI4 subordinate memory

module scu_tb_axi_memory #(
  parameter int LINES = 4096
) (
  input  logic         aclk,
  input  logic         aresetn,

  input  logic [3:0]   awid,
  input  logic [47:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic         awvalid,
  output logic         awready,
  input  logic [255:0] wdata,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,

  input  logic [3:0]   arid,
  input  logic [47:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic         arvalid,
  output logic         arready,
  output logic [3:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  timeunit 1ns;
  timeprecision 1ps;

  import scu_tb_pkg::*;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] DECERR = 2'b11;

  logic [255:0] lines [LINES];

  // traffic settings
  int ready_percent = 75;
  int valid_percent = 75;
  int delay_max = 8;
  int read_limit = 4;
  bit hold_aw = 0;
  bit hold_w = 0;
  bit hold_ar = 0;
  longint unsigned base_address = 0;

  // error injection, counted in bursts since clear_counts
  int error_read_burst = -1;
  int error_read_beat = 0;
  logic [1:0] error_read_response = 2'b10;
  int error_write_burst = -1;
  logic [1:0] error_write_response = 2'b10;
  int error_id_read_burst = -1;
  int error_id_write_burst = -1;
  bit error_injected = 0;
  longint unsigned error_address = 0;

  // statistics
  int read_bursts = 0;
  int write_bursts = 0;
  int read_beats = 0;
  int write_beats = 0;
  int most_reads = 0;
  int most_writes = 0;

  typedef struct {
    longint unsigned address;
    int length;
    logic [3:0] id;
    int error_beat;
    logic [1:0] error_response;
    longint due;
  } burst_t;

  typedef struct {
    logic [3:0] id;
    logic [1:0] response;
    longint due;
  } write_response_t;

  burst_t read_queue[$];
  burst_t write_queue[$];
  logic [256:0] beat_queue[$];
  write_response_t response_queue[$];
  int write_beat = 0;
  int read_beat = 0;
  longint cycle = 0;

  function automatic bit line_index(longint unsigned address, output int index);
    longint unsigned offset;
    index = 0;
    if (address < base_address)
      return 0;
    offset = address - base_address;
    if (offset >= 64'(LINES) * 32)
      return 0;
    index = int'(offset >> 5);
    return 1;
  endfunction

  function automatic void clear_counts();
    error_injected = 0;
    read_bursts = 0;
    write_bursts = 0;
    read_beats = 0;
    write_beats = 0;
  endfunction

  // Drop every burst in flight, as a subordinate does at its reset.
  task automatic drop_all();
    read_queue.delete();
    write_queue.delete();
    beat_queue.delete();
    response_queue.delete();
    write_beat = 0;
    read_beat = 0;
    awready <= 1'b0;
    wready <= 1'b0;
    arready <= 1'b0;
    bvalid <= 1'b0;
    rvalid <= 1'b0;
    rlast <= 1'b0;
  endtask

  initial begin
    awready = 1'b0;
    wready = 1'b0;
    arready = 1'b0;
    bvalid = 1'b0;
    bid = '0;
    bresp = '0;
    rvalid = 1'b0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    rlast = 1'b0;
  end

  // A subordinate drops its bursts as soon as its reset is asserted.
  always @(posedge aclk or negedge aresetn) begin
    burst_t burst;
    write_response_t response;
    int index;
    logic [256:0] beat;

    if (aresetn !== 1'b1) begin
      drop_all();
    end
    else begin
      cycle++;

      // take the handshakes of this edge
      if (awvalid && awready) begin
        burst.address = awaddr;
        burst.length = int'(awlen) + 1;
        burst.id = write_bursts == error_id_write_burst ? awid ^ 4'h5 : awid;
        burst.error_beat = -1;
        burst.error_response = OKAY;
        burst.due = 0;
        if (write_bursts == error_write_burst) begin
          burst.error_beat = 0;
          burst.error_response = error_write_response;
        end
        write_bursts++;
        write_queue.push_back(burst);
      end
      if (wvalid && wready)
        beat_queue.push_back({wlast, wdata});
      if (arvalid && arready) begin
        burst.address = araddr;
        burst.length = int'(arlen) + 1;
        burst.id = read_bursts == error_id_read_burst ? arid ^ 4'h5 : arid;
        burst.error_beat = -1;
        burst.error_response = OKAY;
        burst.due = cycle + longint'(random_range(1, delay_max));
        if (read_bursts == error_read_burst) begin
          burst.error_beat = error_read_beat;
          burst.error_response = error_read_response;
        end
        read_bursts++;
        read_queue.push_back(burst);
      end
      if (bvalid && bready)
        void'(response_queue.pop_front());
      if (rvalid && rready) begin
        read_beats++;
        read_beat++;
        if (read_beat == read_queue[0].length) begin
          void'(read_queue.pop_front());
          read_beat = 0;
        end
      end

      // store write beats once their burst is known
      while (write_queue.size() > 0 && beat_queue.size() > 0) begin
        beat = beat_queue.pop_front();
        write_beats++;
        if (write_queue[0].error_response == OKAY) begin
          if (line_index(write_queue[0].address + 64'(write_beat) * 32, index))
            lines[index] = beat[255:0];
          else
            write_queue[0].error_response = DECERR;
        end
        write_beat++;
        if (write_beat == write_queue[0].length || beat[256]) begin
          response.id = write_queue[0].id;
          response.response = write_queue[0].error_response;
          response.due = cycle + longint'(random_range(1, delay_max));
          response_queue.push_back(response);
          void'(write_queue.pop_front());
          write_beat = 0;
        end
      end

      if (read_queue.size() > most_reads)
        most_reads = read_queue.size();
      if (write_queue.size() + response_queue.size() > most_writes)
        most_writes = write_queue.size() + response_queue.size();

      // present the next outputs
      awready <= !hold_aw && random_percent(ready_percent);
      wready <= !hold_w && random_percent(ready_percent);
      arready <= !hold_ar && read_queue.size() < read_limit && random_percent(ready_percent);

      if (!(bvalid && !bready)) begin
        if (response_queue.size() > 0 && response_queue[0].due <= cycle && random_percent(valid_percent)) begin
          bvalid <= 1'b1;
          bid <= response_queue[0].id;
          bresp <= response_queue[0].response;
        end
        else begin
          bvalid <= 1'b0;
        end
      end

      if (!(rvalid && !rready)) begin
        if (read_queue.size() > 0 && read_queue[0].due <= cycle && random_percent(valid_percent)) begin
          burst = read_queue[0];
          rvalid <= 1'b1;
          rid <= burst.id;
          rlast <= read_beat == burst.length - 1;
          if (read_beat == burst.error_beat) begin
            rresp <= burst.error_response;
            rdata <= random_line();
            error_injected = 1;
            error_address = burst.address + 64'(read_beat) * 32;
          end
          else if (line_index(burst.address + 64'(read_beat) * 32, index)) begin
            rresp <= OKAY;
            rdata <= lines[index];
          end
          else begin
            rresp <= DECERR;
            rdata <= random_line();
          end
        end
        else begin
          rvalid <= 1'b0;
        end
      end
    end
  end

endmodule
