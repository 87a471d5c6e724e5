// Engine registers

module engine_csr #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  // register port
  input  logic        csr_valid,
  output logic        csr_ready,
  input  logic        csr_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        csr_rvalid,
  output logic [31:0] csr_rdata,
  output logic        csr_done,

  // list control
  output logic        list_start,
  output logic [9:0]  list_addr,
  output logic [7:0]  list_len,
  input  logic        command_done,
  input  logic        list_end,
  input  logic        list_error,

  // run statistics
  input  logic        run_start,
  input  logic        match_beat,
  input  logic        result_line,
  input  logic        outer_line_entry,
  input  logic        latency_valid,
  input  logic [7:0]  latency
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_LIST_ADDR = 8'h0C;
  localparam logic [7:0] ADDR_LIST_LEN = 8'h10;
  localparam logic [7:0] ADDR_MATCHES = 8'h14;
  localparam logic [7:0] ADDR_MATCH_SPAN = 8'h18;
  localparam logic [7:0] ADDR_OUT_COUNT = 8'h1C;
  localparam logic [7:0] ADDR_READ_LATENCY = 8'h20;

  logic [7:0]  word_addr;
  logic        write_access;
  logic        read_access;
  logic        start_write;
  logic        status_write;
  logic        starting;
  logic        busy_seen;
  logic        list_empty;
  logic        list_finish;
  logic [7:0]  completed_next;

  logic [9:0]  list_addr_reg;
  logic [7:0]  list_len_reg;
  logic        busy;
  logic        done;
  logic        error;
  logic        start_ignored;
  logic [7:0]  completed;

  logic [31:0] match_count;
  logic [31:0] match_span;
  logic [31:0] since_first_match;
  logic        match_seen;
  logic [15:0] result_lines;
  logic [15:0] outer_entries;
  logic [7:0]  read_latency;

  logic [7:0]  read_addr;
  logic        read_valid;
  logic        done_pulse;
  logic [11:0] status_seen;

  // Keep the handshake outputs low while reset is asserted
  // An empty list ends in the cycle after its START.
  assign csr_ready = rst_n;
  assign csr_rvalid = read_valid && rst_n;
  assign csr_done = (done_pulse || (starting && list_empty)) && rst_n;

  // Decode the request
  assign word_addr = {csr_addr[7:2], 2'b00};
  assign write_access = csr_valid && csr_write;
  assign read_access = csr_valid && !csr_write;
  assign start_write = write_access && word_addr == ADDR_CTRL && csr_wdata[0];
  assign status_write = write_access && word_addr == ADDR_STATUS;

  // Hold list address and length
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_addr_reg <= '0;
      list_len_reg <= '0;
    end
    else begin
      if (write_access && word_addr == ADDR_LIST_ADDR) begin
        list_addr_reg <= csr_wdata[9:0];
      end
      if (write_access && word_addr == ADDR_LIST_LEN) begin
        list_len_reg <= csr_wdata[7:0];
      end
    end
  end

  // Register an accepted START
  // The request inputs arrive late, so a START is only registered in its
  // accepting cycle and acts on the status one edge later. The cycle in
  // between is covered: a second START counts the first one as busy, and
  // STATUS reads return the state that the first one gives.
  assign list_empty = list_len_reg == 8'd0;
  assign busy_seen = busy || (starting && !list_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      starting <= 1'b0;
    end
    else begin
      starting <= start_write && !busy_seen;
    end
  end

  // Start a list
  // The loader copies LIST_ADDR and LIST_LEN in this cycle, before a write
  // accepted in it takes effect.
  assign list_start = starting && !list_empty;
  assign list_addr = list_addr_reg;
  assign list_len = list_len_reg;

  // Track status
  // A list end and a clearing write in one cycle leave the bit set, so an
  // event is never lost.
  assign list_finish = busy && list_end;
  assign completed_next = (busy && command_done) ? completed + 8'd1 : completed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      error <= 1'b0;
      start_ignored <= 1'b0;
      completed <= '0;
      done_pulse <= 1'b0;
    end
    else begin
      busy <= (busy && !list_end) || list_start;
      done <= list_finish
              || (((starting && list_empty) || (done && !starting)) && !(status_write && csr_wdata[1]));
      error <= (list_finish && list_error)
               || (error && !starting && !(status_write && csr_wdata[2]));
      start_ignored <= (start_write && busy_seen)
                       || (start_ignored && !(status_write && csr_wdata[3]));
      completed <= starting ? 8'd0 : completed_next;
      done_pulse <= list_finish;
    end
  end

  // Count matches and their span
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_count <= '0;
      match_span <= '0;
      since_first_match <= '0;
      match_seen <= 1'b0;
    end
    else if (run_start) begin
      match_count <= '0;
      match_span <= '0;
      since_first_match <= '0;
      match_seen <= 1'b0;
    end
    else begin
      if (match_beat) begin
        match_count <= match_count + 32'd1;
        match_span <= since_first_match + 32'd1;
        match_seen <= 1'b1;
      end
      if (match_beat || match_seen) begin
        since_first_match <= since_first_match + 32'd1;
      end
    end
  end

  // Count output lines and outer coordinates
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_lines <= '0;
      outer_entries <= '0;
    end
    else if (run_start) begin
      result_lines <= '0;
      outer_entries <= '0;
    end
    else begin
      if (result_line) begin
        result_lines <= result_lines + 16'd1;
      end
      if (outer_line_entry) begin
        outer_entries <= outer_entries + 16'd1;
      end
    end
  end

  // Keep the last read latency
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_latency <= '0;
    end
    else if (latency_valid) begin
      read_latency <= latency;
    end
  end

  // Return read data the cycle after acceptance
  // The address is registered and the data selected after the edge, which
  // keeps the late request inputs off the wide read multiplexer. STATUS is
  // kept from the accepting cycle, since the list can end at that edge; the
  // other registers cannot change there in a way a reader may rely on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_addr <= '0;
      status_seen <= '0;
    end
    else begin
      read_valid <= read_access;
      if (read_access) begin
        read_addr <= word_addr;
      end
      if (starting) begin
        status_seen <= {8'd0, start_ignored, 1'b0, list_empty, !list_empty};
      end
      else begin
        status_seen <= {completed, start_ignored, error, done, busy};
      end
    end
  end

  always_comb begin
    case (read_addr)
      ADDR_ID: csr_rdata = {16'h5C0E, 8'd4, 8'(LANES)};
      ADDR_STATUS: csr_rdata = {16'd0, status_seen[11:4], 4'd0, status_seen[3:0]};
      ADDR_LIST_ADDR: csr_rdata = {22'd0, list_addr_reg};
      ADDR_LIST_LEN: csr_rdata = {24'd0, list_len_reg};
      ADDR_MATCHES: csr_rdata = match_count;
      ADDR_MATCH_SPAN: csr_rdata = match_span;
      ADDR_OUT_COUNT: csr_rdata = {outer_entries, result_lines};
      ADDR_READ_LATENCY: csr_rdata = {24'd0, read_latency};
      default: csr_rdata = '0;
    endcase
  end

endmodule
