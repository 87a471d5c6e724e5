// Chunk loader and bank port

module chunk_loader #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,

  // list control
  input  logic                list_start,
  input  logic [9:0]          list_addr,
  input  logic [7:0]          list_len,
  output logic                command_done,
  output logic                list_end,
  output logic                list_error,

  // command of the running RUN
  output logic [139:0]        command,
  output logic                run_start,
  output logic                lane_enable,
  output logic                run_hold,
  input  logic                run_done,
  input  logic                beat_valid,
  input  logic                beat_last,

  // level writer
  input  logic                writer_hold,
  input  logic                writer_done,
  input  logic                writer_valid,
  input  logic [9:0]          writer_addr,
  input  logic [255:0]        writer_data,
  output logic                writer_taken,

  // local SRAM writes
  output logic [5:0]          load_ce,
  output logic [7:0]          load_addr,
  output logic [127:0]        load_wdata,

  // output SRAM
  input  logic                result_valid,
  output logic                result_ce,
  output logic                result_we,
  output logic [5:0]          result_addr,
  input  logic [32*LANES-1:0] result_rdata,

  // bank port
  output logic                xbar_req_valid,
  input  logic                xbar_req_ready,
  output logic                xbar_req_write,
  output logic [9:0]          xbar_req_addr,
  output logic [255:0]        xbar_req_wdata,
  input  logic                xbar_rsp_valid,
  input  logic [255:0]        xbar_rsp_rdata,

  // statistics
  output logic                result_line,
  output logic                latency_valid,
  output logic [7:0]          latency
);

  localparam logic [3:0] OP_NOP = 4'd0;
  localparam logic [3:0] OP_LOAD = 4'd1;
  localparam logic [3:0] OP_RUN = 4'd3;

  // Response buffer lines, and the ring level at which the stream is held:
  // the stream can add four more beats after hold rises, one more passes
  // while hold is registered, and two lines are spare.
  localparam int BUFFER_LINES = 4;
  localparam logic [6:0] RING_HOLD_LEVEL = 7'd57;

  typedef enum logic [2:0] {
    IDLE,
    FETCH,
    WAIT_COMMAND,
    DECODE,
    LOAD,
    RUN,
    COMPLETE,
    FAIL
  } state_t;

  state_t       state;
  logic         run_active;

  // list progress
  logic [9:0]   fetch_addr;
  logic [7:0]   commands_left;

  // command fields
  logic [3:0]   command_op;
  logic [2:0]   load_target;
  logic [8:0]   load_count;
  logic [9:0]   load_source;
  logic [7:0]   load_dest;
  logic [1:0]   run_repeat;
  logic [9:0]   out_val;

  // load progress
  logic [9:0]   read_addr;
  logic [8:0]   reads_left;
  logic [8:0]   lines_left;
  logic [7:0]   dest_line;
  logic [1:0]   word;
  logic         value_target;
  logic         line_written;

  // request register and its sources
  logic         request_busy;
  logic         request_free;
  logic         read_wanted;
  logic         read_taken;
  logic         drain_taken;

  // response path
  logic [3:0]   response_due;
  logic         response_valid;
  logic [255:0] response_data;
  logic [255:0] buffer_line [BUFFER_LINES];
  logic [1:0]   buffer_write;
  logic [1:0]   buffer_read;
  logic [2:0]   buffer_count;
  logic [2:0]   reads_open;
  logic         buffer_pop;
  logic [255:0] head;

  // read latency
  logic [7:0]   cycle;
  logic [7:0]   launch_time [BUFFER_LINES];
  logic [1:0]   launch_write;
  logic [1:0]   launch_read;

  // output ring
  logic [6:0]   results_due;
  logic [6:0]   results_written;
  logic [6:0]   results_read;
  logic [7:0]   results_drained;
  logic         drain_read;
  logic         drain_pending;
  logic         drain_valid;
  logic [9:0]   drain_addr;
  logic [255:0] drain_data;
  logic         ring_idle;
  logic         run_finished;
  logic         run_done_seen;

  // Clock the lanes during a RUN and during reset
  // The lanes reset synchronously, so their clock must run while rst_n is
  // low, also in a reset of one cycle.
  assign lane_enable = run_active || !rst_n;

  // Split the command fields
  assign command_op = command[3:0];
  assign load_target = command[6:4];
  assign load_count = command[16:8];
  assign load_source = command[26:17];
  assign load_dest = command[34:27];
  assign run_repeat = command[6:5];
  assign out_val = command[139:130];

  // Sequence the list
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      fetch_addr <= '0;
      commands_left <= '0;
      run_start <= 1'b0;
      run_active <= 1'b0;
      command_done <= 1'b0;
      list_end <= 1'b0;
      list_error <= 1'b0;
    end
    else begin
      run_start <= 1'b0;
      command_done <= 1'b0;
      list_end <= 1'b0;
      list_error <= 1'b0;
      case (state)
        IDLE: begin
          if (list_start) begin
            fetch_addr <= list_addr;
            commands_left <= list_len;
            state <= FETCH;
          end
        end
        FETCH: begin
          if (read_taken) begin
            fetch_addr[7:0] <= fetch_addr[7:0] + 8'd1;
            state <= WAIT_COMMAND;
          end
        end
        WAIT_COMMAND: begin
          if (buffer_count != 3'd0) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (command_op == OP_NOP) begin
            state <= COMPLETE;
          end
          else if (command_op == OP_LOAD && load_target[2:1] == 2'b11) begin
            state <= FAIL;
          end
          else if (command_op == OP_LOAD && load_count == 9'd0) begin
            state <= COMPLETE;
          end
          else if (command_op == OP_LOAD) begin
            state <= LOAD;
          end
          else if (command_op == OP_RUN && run_repeat == 2'd3) begin
            state <= FAIL;
          end
          else if (command_op == OP_RUN) begin
            run_start <= 1'b1;
            run_active <= 1'b1;
            state <= RUN;
          end
          else begin
            state <= FAIL;
          end
        end
        LOAD: begin
          if (lines_left == 9'd0 && !line_written) begin
            state <= COMPLETE;
          end
        end
        RUN: begin
          if (run_finished) begin
            run_active <= 1'b0;
            state <= COMPLETE;
          end
        end
        COMPLETE: begin
          command_done <= 1'b1;
          commands_left <= commands_left - 8'd1;
          if (commands_left == 8'd1) begin
            list_end <= 1'b1;
            state <= IDLE;
          end
          else begin
            state <= FETCH;
          end
        end
        default: begin
          list_end <= 1'b1;
          list_error <= 1'b1;
          state <= IDLE;
        end
      endcase
    end
  end

  // Latch the command line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command <= '0;
    end
    else if (state == WAIT_COMMAND && buffer_count != 3'd0) begin
      command <= head[139:0];
    end
  end

  // Step through the lines of a LOAD
  assign value_target = load_target[2];

  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      read_addr <= load_source;
      reads_left <= load_count;
      lines_left <= load_count;
      dest_line <= load_dest;
      word <= 2'd0;
    end
    else begin
      if (read_taken && state == LOAD) begin
        read_addr[7:0] <= read_addr[7:0] + 8'd1;
        reads_left <= reads_left - 9'd1;
      end
      if (state == LOAD && buffer_count != 3'd0) begin
        word <= word + 2'd1;
        if (buffer_pop) begin
          word <= 2'd0;
          dest_line <= dest_line + 8'd1;
          lines_left <= lines_left - 9'd1;
        end
      end
    end
  end

  // Write each word or block into the local SRAM
  // Each write is registered here and reaches the macro one cycle later, so
  // the LOAD ends only after the last one has left the register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_ce <= '0;
      line_written <= 1'b0;
    end
    else begin
      load_ce <= '0;
      if (state == LOAD && buffer_count != 3'd0) begin
        load_ce[load_target] <= 1'b1;
      end
      line_written <= state == LOAD && buffer_count != 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (value_target) begin
      load_addr <= {dest_line[6:0], word[0]};
      load_wdata <= word[0] ? head[255:128] : head[127:0];
    end
    else begin
      load_addr <= {dest_line[5:0], word};
      load_wdata <= {64'd0, head[64*word +: 64]};
    end
  end

  // Choose the next bank request
  // The request register loads only while empty, so the late ready clears
  // its valid bit and nothing else.
  assign request_free = !request_busy;
  assign read_wanted = (state == FETCH || (state == LOAD && reads_left != 9'd0))
                       && reads_open != 3'(BUFFER_LINES);
  assign writer_taken = request_free && writer_valid;
  assign drain_taken = request_free && !writer_valid && drain_valid;
  assign read_taken = request_free && !writer_valid && !drain_valid && read_wanted;

  // Keep a copy of the valid bit for the enables inside, so that the port
  // flop drives the port alone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xbar_req_valid <= 1'b0;
      request_busy <= 1'b0;
    end
    else if (request_free) begin
      xbar_req_valid <= writer_valid || drain_valid || read_wanted;
      request_busy <= writer_valid || drain_valid || read_wanted;
    end
    else if (xbar_req_ready) begin
      xbar_req_valid <= 1'b0;
      request_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request_free && (writer_valid || drain_valid || read_wanted)) begin
      xbar_req_write <= writer_valid || drain_valid;
      xbar_req_wdata <= writer_valid ? writer_data : drain_data;
      if (writer_valid) begin
        xbar_req_addr <= writer_addr;
      end
      else if (drain_valid) begin
        xbar_req_addr <= drain_addr;
      end
      else if (state == FETCH) begin
        xbar_req_addr <= fetch_addr;
      end
      else begin
        xbar_req_addr <= read_addr;
      end
    end
  end

  // Expect each response four cycles after its acceptance
  // Responses to reads accepted before a reset are dropped this way.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_due <= '0;
      response_valid <= 1'b0;
    end
    else begin
      response_due <= {response_due[2:0], request_busy && !xbar_req_write && xbar_req_ready};
      response_valid <= xbar_rsp_valid && response_due[3];
    end
  end

  always_ff @(posedge clk) begin
    if (xbar_rsp_valid) begin
      response_data <= xbar_rsp_rdata;
    end
  end

  // Buffer response lines
  assign head = buffer_line[buffer_read];
  assign buffer_pop = (state == WAIT_COMMAND && buffer_count != 3'd0)
                      || (state == LOAD && buffer_count != 3'd0
                          && word == (value_target ? 2'd1 : 2'd3));

  always_ff @(posedge clk) begin
    if (response_valid) begin
      buffer_line[buffer_write] <= response_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_write <= '0;
      buffer_read <= '0;
      buffer_count <= '0;
      reads_open <= '0;
    end
    else begin
      if (response_valid) begin
        buffer_write <= buffer_write + 2'd1;
      end
      if (buffer_pop) begin
        buffer_read <= buffer_read + 2'd1;
      end
      buffer_count <= buffer_count + 3'(response_valid) - 3'(buffer_pop);
      reads_open <= reads_open + 3'(read_taken) - 3'(buffer_pop);
    end
  end

  // Measure the latency of each read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle <= '0;
      launch_write <= '0;
      launch_read <= '0;
    end
    else begin
      cycle <= cycle + 8'd1;
      if (read_taken) begin
        launch_write <= launch_write + 2'd1;
      end
      if (response_valid) begin
        launch_read <= launch_read + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_taken) begin
      launch_time[launch_write] <= cycle + 8'd1;
    end
  end

  assign latency_valid = response_valid;
  assign latency = cycle - launch_time[launch_read];

  // Write results into the ring and drain it
  // Lane results take the single port first; a drain read waits for a free
  // cycle and for room in the drain register.
  assign drain_read = results_read != results_written
                      && !result_valid
                      && !drain_pending
                      && (!drain_valid || drain_taken);
  assign result_ce = result_valid || drain_read;
  assign result_we = result_valid;
  assign result_addr = result_valid ? results_written[5:0] : results_read[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      results_due <= '0;
      results_written <= '0;
      results_read <= '0;
      results_drained <= '0;
      drain_pending <= 1'b0;
      drain_valid <= 1'b0;
      run_hold <= 1'b0;
      run_done_seen <= 1'b0;
    end
    else begin
      if (run_start) begin
        results_due <= '0;
        results_written <= '0;
        results_read <= '0;
        results_drained <= '0;
        run_done_seen <= 1'b0;
      end
      else begin
        if (beat_valid && beat_last) begin
          results_due <= results_due + 7'd1;
        end
        if (result_valid) begin
          results_written <= results_written + 7'd1;
        end
        if (drain_read) begin
          results_read <= results_read + 7'd1;
        end
        if (drain_pending) begin
          results_drained <= results_drained + 8'd1;
        end
        if (run_done) begin
          run_done_seen <= 1'b1;
        end
      end
      drain_pending <= drain_read;
      if (drain_pending) begin
        drain_valid <= 1'b1;
      end
      else if (drain_taken) begin
        drain_valid <= 1'b0;
      end
      run_hold <= results_due - results_read >= RING_HOLD_LEVEL || writer_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_pending) begin
      drain_data <= 256'(result_rdata);
      drain_addr <= {out_val[9:8], out_val[7:0] + results_drained};
    end
  end

  assign result_line = drain_taken;

  // End the RUN once every result and line has gone to the bank
  assign ring_idle = results_written == results_due
                     && results_read == results_written
                     && !drain_pending
                     && !drain_valid;
  // The flags of the previous RUN clear on the edge that ends run_start.
  assign run_finished = !run_start && run_done_seen && writer_done && ring_idle && !request_busy;

endmodule
