// Refill engine between the AXI4 manager port and the banks

module refill_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,

  input  logic         start,
  input  logic         direction,
  input  logic [42:0]  line_address,
  input  logic [9:0]   bank_line,
  input  logic [8:0]   line_count,
  output logic         busy,
  output logic         done,
  output logic         error,
  output logic [1:0]   first_response,
  output logic         done_pulse,
  output logic         error_pulse,

  output logic         xbar_req_valid,
  input  logic         xbar_req_ready,
  output logic         xbar_req_write,
  output logic [9:0]   xbar_req_addr,
  output logic [255:0] xbar_req_wdata,
  input  logic         xbar_rsp_valid,
  input  logic [255:0] xbar_rsp_rdata,

  output logic [3:0]   axi_awid,
  output logic [47:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  output logic [3:0]   axi_arid,
  output logic [47:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [3:0]   axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready
);

  localparam int DEPTH = 8;
  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = POINTER_WIDTH + 1;
  localparam int MAX_BURSTS = 4;
  localparam int BURST_POINTER_WIDTH = $clog2(MAX_BURSTS);
  localparam int BURST_COUNT_WIDTH = BURST_POINTER_WIDTH + 1;

  // job
  logic                         busy_q;
  logic                         write_out;
  logic                         done_q;
  logic                         error_q;
  logic [1:0]                   first_response_q;
  logic                         done_pulse_q;
  logic                         error_pulse_q;

  // burst addresses
  logic [42:0]                  next_line;
  logic [8:0]                   lines_to_send;
  logic [BURST_COUNT_WIDTH-1:0] outstanding;
  logic                         address_valid;
  logic                         read_address_valid;
  logic                         write_address_valid;
  logic [42:0]                  address_line;
  logic [3:0]                   address_length;
  logic [4:0]                   burst_beats;
  logic                         burst_beats_valid;
  logic                         burst_to_boundary;

  // line buffer
  logic [255:0]                 buffer_data [DEPTH];
  logic [DEPTH-1:0]             buffer_skip;
  logic [POINTER_WIDTH-1:0]     buffer_write_pointer;
  logic [POINTER_WIDTH-1:0]     buffer_read_pointer;
  logic [COUNT_WIDTH-1:0]       buffer_count;

  // bank side
  logic [9:0]                   bank_pointer;
  logic [8:0]                   reads_left;
  logic [2:0]                   reads_in_flight;
  logic                         request_valid;
  logic                         request_write;
  logic [9:0]                   request_addr;
  logic [255:0]                 request_wdata;

  // AXI response registers
  logic                         read_valid;
  logic [255:0]                 read_data;
  logic [1:0]                   read_response;
  logic [3:0]                   read_id;
  logic                         read_last;
  logic                         read_ready;
  logic                         response_valid;
  logic [1:0]                   response_code;
  logic [3:0]                   response_id;
  logic                         response_ready;

  // write data queue at the port
  logic [255:0]                 write_queue_data [2];
  logic [1:0]                   write_queue_last;
  logic                         write_queue_write_pointer;
  logic                         write_queue_read_pointer;
  logic [1:0]                   write_queue_count;
  logic                         write_queue_valid;
  logic [3:0]                   beat;
  logic                         wdata_last_next;
  logic [3:0]                   length_queue [MAX_BURSTS];
  logic [BURST_POINTER_WIDTH-1:0] length_write_pointer;
  logic [BURST_POINTER_WIDTH-1:0] length_read_pointer;
  logic [BURST_COUNT_WIDTH-1:0] length_count;

  logic                         accepted;
  logic [4:0]                   to_boundary;
  logic [4:0]                   beats_next;
  logic                         send_burst;
  logic                         burst_complete;
  logic                         buffer_empty;
  logic                         head_skip;
  logic                         request_free;
  logic                         load_write;
  logic                         load_read;
  logic                         skip_line;
  logic                         push;
  logic                         pop;
  logic [255:0]                 push_data;
  logic                         push_skip;
  logic [COUNT_WIDTH-1:0]       count_next;
  logic [COUNT_WIDTH:0]         slots_used;
  logic                         load_wdata;
  logic [1:0]                   queue_count_held;
  logic [1:0]                   queue_count_taken;
  logic                         bad_read;
  logic                         bad_response;
  logic                         bad_event;
  logic                         finished;

  // Take a new job only while idle
  assign accepted = start & ~busy_q;

  // Size the next burst to the count and the 512-byte boundary
  // The size is registered a cycle ahead, with whether the burst ends on the
  // boundary, so that the next address is either the next 16-line block or a
  // carry-free add in the low four bits. Both are stale for one cycle after
  // the count or address moves.
  assign address_valid = read_address_valid | write_address_valid;
  assign to_boundary = 5'd16 - {1'b0, next_line[3:0]};
  assign beats_next = ({4'd0, to_boundary} > lines_to_send) ? lines_to_send[4:0] : to_boundary;

  always_ff @(posedge clk) begin
    burst_beats <= beats_next;
    burst_to_boundary <= ({4'd0, to_boundary} <= lines_to_send);
  end

  // Send a burst only with no address pending, so that ARREADY and AWREADY
  // reach nothing but their own VALID register.
  assign send_burst = busy_q & burst_beats_valid & (lines_to_send != 9'd0) & ~address_valid & (outstanding < BURST_COUNT_WIDTH'(MAX_BURSTS));
  assign burst_complete = write_out ? response_valid : (read_valid & read_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lines_to_send <= '0;
      outstanding <= '0;
      burst_beats_valid <= 1'b0;
      read_address_valid <= 1'b0;
      write_address_valid <= 1'b0;
    end
    else begin
      if (accepted) begin
        lines_to_send <= line_count;
      end
      else if (send_burst) begin
        lines_to_send <= lines_to_send - 9'(burst_beats);
      end

      if (send_burst & ~burst_complete) begin
        outstanding <= outstanding + 1'b1;
      end
      else if (~send_burst & burst_complete & (outstanding != '0)) begin
        outstanding <= outstanding - 1'b1;
      end

      burst_beats_valid <= ~accepted & ~send_burst;
      read_address_valid <= (send_burst & ~write_out) | (read_address_valid & ~axi_arready);
      write_address_valid <= (send_burst & write_out) | (write_address_valid & ~axi_awready);
    end
  end

  always_ff @(posedge clk) begin
    if (accepted) begin
      next_line <= line_address;
    end
    else if (send_burst & burst_to_boundary) begin
      next_line <= {next_line[42:4] + 39'd1, 4'd0};
    end
    else if (send_burst) begin
      next_line <= {next_line[42:4], next_line[3:0] + burst_beats[3:0]};
    end
    if (send_burst) begin
      address_line <= next_line;
    end
  end

  // Reset the burst length so that no AXI control output is unknown
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_length <= '0;
    end
    else if (send_burst) begin
      address_length <= 4'(burst_beats - 5'd1);
    end
  end

  // Register the read data and write responses at the port
  // RREADY counts a beat as arriving in every cycle in which it is high, so
  // that it never waits for this cycle's RVALID.
  assign read_ready = busy_q & ~write_out & ((count_next + COUNT_WIDTH'(axi_rready)) < COUNT_WIDTH'(DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      response_valid <= 1'b0;
      axi_rready <= 1'b0;
      response_ready <= 1'b0;
    end
    else begin
      read_valid <= axi_rvalid & axi_rready;
      response_valid <= axi_bvalid & response_ready;
      axi_rready <= read_ready;
      response_ready <= busy_q & write_out;
    end
  end

  // Capture the payloads in every cycle, so that VALID enables no flop
  always_ff @(posedge clk) begin
    read_data <= axi_rdata;
    read_response <= axi_rresp;
    read_id <= axi_rid;
    read_last <= axi_rlast;
    response_code <= axi_bresp;
    response_id <= axi_bid;
  end

  // Judge responses; a bad read beat is kept as a skipped line
  assign bad_read = read_valid & ((read_response != 2'd0) | (read_id != 4'd0));
  assign bad_response = response_valid & ((response_code != 2'd0) | (response_id != 4'd0));
  assign bad_event = bad_read | bad_response;

  // Buffer lines in either direction
  assign buffer_empty = buffer_count == '0;
  assign head_skip = buffer_skip[buffer_read_pointer];
  assign request_free = ~request_valid | xbar_req_ready;
  assign load_write = ~write_out & ~buffer_empty & ~head_skip & request_free;
  assign skip_line = ~write_out & ~buffer_empty & head_skip;
  assign slots_used = (COUNT_WIDTH+1)'(buffer_count) + (COUNT_WIDTH+1)'(reads_in_flight) + (COUNT_WIDTH+1)'(request_valid);
  assign load_read = busy_q & write_out & (reads_left != 9'd0) & request_free & (slots_used < (COUNT_WIDTH+1)'(DEPTH));
  assign load_wdata = write_out & ~buffer_empty & (length_count != '0) & (write_queue_count != 2'd2);

  assign push = write_out ? xbar_rsp_valid : read_valid;
  assign push_data = write_out ? xbar_rsp_rdata : read_data;
  assign push_skip = ~write_out & bad_read;
  assign pop = load_write | skip_line | load_wdata;
  assign count_next = buffer_count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_write_pointer <= '0;
      buffer_read_pointer <= '0;
      buffer_count <= '0;
    end
    else begin
      if (push) begin
        buffer_write_pointer <= buffer_write_pointer + 1'b1;
      end
      if (pop) begin
        buffer_read_pointer <= buffer_read_pointer + 1'b1;
      end
      buffer_count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      buffer_data[buffer_write_pointer] <= push_data;
      buffer_skip[buffer_write_pointer] <= push_skip;
    end
  end

  // Send bank writes and reads through one request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      reads_in_flight <= '0;
    end
    else begin
      if (load_write | load_read) begin
        request_valid <= 1'b1;
      end
      else if (xbar_req_ready) begin
        request_valid <= 1'b0;
      end

      if (request_valid & xbar_req_ready & ~request_write & ~xbar_rsp_valid) begin
        reads_in_flight <= reads_in_flight + 1'b1;
      end
      else if (~(request_valid & xbar_req_ready & ~request_write) & xbar_rsp_valid) begin
        reads_in_flight <= reads_in_flight - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accepted) begin
      bank_pointer <= bank_line;
    end
    else if (load_write | skip_line | load_read) begin
      bank_pointer <= {bank_pointer[9:8], bank_pointer[7:0] + 8'd1};
    end

    if (load_write | load_read) begin
      request_write <= load_write;
      request_addr <= bank_pointer;
    end
    if (load_write) begin
      request_wdata <= buffer_data[buffer_read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_left <= '0;
    end
    else if (accepted) begin
      reads_left <= direction ? line_count : 9'd0;
    end
    else if (load_read) begin
      reads_left <= reads_left - 1'b1;
    end
  end

  // Send write data in the burst lengths sent on AW
  assign wdata_last_next = beat == length_queue[length_read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      length_write_pointer <= '0;
      length_read_pointer <= '0;
      length_count <= '0;
      beat <= '0;
    end
    else begin
      if (send_burst & write_out) begin
        length_write_pointer <= length_write_pointer + 1'b1;
      end
      if (load_wdata & wdata_last_next) begin
        length_read_pointer <= length_read_pointer + 1'b1;
      end
      length_count <= length_count + BURST_COUNT_WIDTH'(send_burst & write_out) - BURST_COUNT_WIDTH'(load_wdata & wdata_last_next);

      if (load_wdata) begin
        beat <= wdata_last_next ? 4'd0 : beat + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send_burst & write_out) begin
      length_queue[length_write_pointer] <= 4'(burst_beats - 5'd1);
    end
  end

  // Queue two write beats at the port
  // A beat is queued only into a free entry, so WREADY moves nothing but the
  // read pointer, the count and the VALID register, and only selects between
  // next values that are ready before it arrives.
  assign queue_count_held = write_queue_count + 2'(load_wdata);
  assign queue_count_taken = queue_count_held - 2'(write_queue_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_queue_write_pointer <= 1'b0;
      write_queue_read_pointer <= 1'b0;
      write_queue_count <= '0;
      write_queue_valid <= 1'b0;
    end
    else begin
      if (load_wdata) begin
        write_queue_write_pointer <= ~write_queue_write_pointer;
      end
      write_queue_read_pointer <= axi_wready ? (write_queue_read_pointer ^ write_queue_valid) : write_queue_read_pointer;
      write_queue_count <= axi_wready ? queue_count_taken : queue_count_held;
      write_queue_valid <= axi_wready ? (queue_count_taken != 2'd0) : (queue_count_held != 2'd0);
    end
  end

  // Reset WLAST so that no AXI control output is unknown
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_queue_last <= '0;
    end
    else if (load_wdata) begin
      write_queue_last[write_queue_write_pointer] <= wdata_last_next;
    end
  end

  always_ff @(posedge clk) begin
    if (load_wdata) begin
      write_queue_data[write_queue_write_pointer] <= buffer_data[buffer_read_pointer];
    end
  end

  // Finish once every burst and every bank access is over
  assign finished = busy_q & (lines_to_send == 9'd0) & (outstanding == '0) & ~address_valid & (reads_left == 9'd0) & buffer_empty & ~request_valid & (reads_in_flight == '0) & ~read_valid & ~write_queue_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      write_out <= 1'b0;
      done_q <= 1'b0;
      error_q <= 1'b0;
      first_response_q <= '0;
      done_pulse_q <= 1'b0;
      error_pulse_q <= 1'b0;
    end
    else begin
      done_pulse_q <= finished;
      error_pulse_q <= bad_event;
      if (accepted) begin
        busy_q <= 1'b1;
        write_out <= direction;
        done_q <= 1'b0;
        error_q <= 1'b0;
        first_response_q <= '0;
      end
      else begin
        if (finished) begin
          busy_q <= 1'b0;
          done_q <= 1'b1;
        end
        if (bad_event & ~error_q) begin
          error_q <= 1'b1;
          first_response_q <= bad_read ? read_response : response_code;
        end
      end
    end
  end

  assign busy = busy_q;
  assign done = done_q;
  assign error = error_q;
  assign first_response = first_response_q;
  assign done_pulse = done_pulse_q;
  assign error_pulse = error_pulse_q;

  assign xbar_req_valid = request_valid;
  assign xbar_req_write = request_write;
  assign xbar_req_addr = request_addr;
  assign xbar_req_wdata = request_wdata;

  // Keep every VALID low from the first moment of a reset, before the
  // synchronous reset has reached the registers.
  assign axi_arvalid = read_address_valid & port_rst_n;
  assign axi_awvalid = write_address_valid & port_rst_n;
  assign axi_wvalid = write_queue_valid & port_rst_n;

  assign axi_awid = 4'd0;
  assign axi_awaddr = {address_line, 5'd0};
  assign axi_awlen = {4'd0, address_length};
  assign axi_awsize = 3'd5;
  assign axi_awburst = 2'b01;
  assign axi_wdata = write_queue_data[write_queue_read_pointer];
  assign axi_wstrb = '1;
  assign axi_wlast = write_queue_last[write_queue_read_pointer];
  assign axi_bready = response_ready;
  assign axi_arid = 4'd0;
  assign axi_araddr = {address_line, 5'd0};
  assign axi_arlen = {4'd0, address_length};
  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'b01;

endmodule
