// Engine partition testbench
module scu_engine_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [7:0] ID_ADDR           = 8'h00;
  localparam logic [7:0] CTRL_ADDR         = 8'h04;
  localparam logic [7:0] STATUS_ADDR       = 8'h08;
  localparam logic [7:0] LIST_ADDR_ADDR    = 8'h0c;
  localparam logic [7:0] LIST_LEN_ADDR     = 8'h10;
  localparam logic [7:0] MATCHES_ADDR      = 8'h14;
  localparam logic [7:0] MATCH_SPAN_ADDR   = 8'h18;
  localparam logic [7:0] OUT_COUNT_ADDR    = 8'h1c;
  localparam logic [7:0] READ_LATENCY_ADDR = 8'h20;

  localparam logic [31:0] STATUS_BUSY    = 32'h1;
  localparam logic [31:0] STATUS_DONE    = 32'h2;
  localparam logic [31:0] STATUS_ERROR   = 32'h4;
  localparam logic [31:0] STATUS_IGNORED = 32'h8;
  localparam logic [31:0] STATUS_FIELDS  = 32'h0000_ff0f;

  localparam int LINES = 1024;
  localparam int REG_WORDS = 7;

  typedef logic [REG_WORDS-1:0][31:0] case_regs_t;

  // run settings
  real         period_ns = 0.851;
  string       test_name = "cases";
  string       case_dir = "tests/cases/engine";
  string       case_list = "all";
  string       reset_case = "";
  string       edge_case = "";
  int unsigned seed = 1;
  int unsigned ready_percent = 100;
  int unsigned perturb = 0;
  int unsigned shuffle = 0;
  int unsigned case_timeout = 20000;
  int unsigned watchdog_cycles = 400000;

  // clock, reset and ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         csr_valid = 1'b0;
  logic         csr_ready;
  logic         csr_write = 1'b0;
  logic [7:0]   csr_addr = '0;
  logic [31:0]  csr_wdata = '0;
  logic         csr_rvalid;
  logic [31:0]  csr_rdata;
  logic         csr_done;
  logic         xbar_req_valid;
  logic         xbar_req_ready;
  logic         xbar_req_write;
  logic [9:0]   xbar_req_addr;
  logic [255:0] xbar_req_wdata;
  logic         xbar_rsp_valid;
  logic [255:0] xbar_rsp_rdata;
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
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  scu_engine_bank_model u_banks (
    .clk       (clk),
    .rst_n     (rst_n),
    .req_valid (xbar_req_valid),
    .req_ready (xbar_req_ready),
    .req_write (xbar_req_write),
    .req_addr  (xbar_req_addr),
    .req_wdata (xbar_req_wdata),
    .rsp_valid (xbar_rsp_valid),
    .rsp_rdata (xbar_rsp_rdata)
  );

  // bench state
  longint       cycle = 0;
  int unsigned  errors = 0;
  int unsigned  case_errors = 0;
  logic [31:0]  random_state = 32'h6a09_e667;
  logic         reset_acted = 1'b0;
  logic         reset_held = 1'b0;
  logic         list_running = 1'b0;
  int unsigned  list_starts = 0;
  int unsigned  ignored_starts = 0;
  logic         ignored_expected = 1'b0;
  int unsigned  done_pulses = 0;
  longint       done_cycle = 0;
  logic         done_last = 1'b0;
  logic         start_last = 1'b0;
  int unsigned  csr_accepts = 0;
  longint       csr_accept_cycle = 0;
  logic         read_pending = 1'b0;
  longint       read_pending_cycle = 0;
  logic [31:0]  read_data [longint];
  logic [7:0]   read_addr [longint];

  string        case_names [$];
  case_regs_t   case_regs [$];
  logic [255:0] image_in [LINES];
  logic [255:0] image_out [LINES];
  int unsigned  lanes = 0;
  logic [2:0][31:0] last_run = '0;
  logic [7:0]   read_latency = '0;
  longint       list_cycles [string];

  task automatic fail(input string message);
    errors++;
    case_errors++;
    $display("ERROR: cycle %0d: %s", cycle, message);
  endtask

  function automatic logic [31:0] draw();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // Finish with the verdict as the last line.
  task automatic finish_run();
    int unsigned total;
    total = errors + u_banks.errors;
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", total);
    $finish;
  endtask

  // clock from +period_ns
  initial begin
    int unsigned period_ps;
    int unsigned high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0) clk = 1'b1;
      #(real'(high_ps) / 1000.0) clk = 1'b0;
    end
  end

  // watchdog
  initial begin
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
    repeat (watchdog_cycles) @(posedge clk);
    $display("ERROR: watchdog, no end after %0d cycles", watchdog_cycles);
    errors++;
    finish_run();
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Stop early once a fault floods the log.
  always @(negedge clk)
    if (errors + u_banks.errors >= 100)
      finish_run();

  // Monitor the register port and the list state, sampled at each edge.
  always @(posedge clk) begin
    logic accepted;
    logic start_accepted;
    if (!rst_n) begin
      reset_acted <= 1'b1;
      read_pending <= 1'b0;
      list_running <= 1'b0;
      done_last <= 1'b0;
      start_last <= 1'b0;
      ignored_expected <= 1'b0;
      reset_held <= 1'b1;
      if (reset_acted && {csr_ready, csr_rvalid, csr_done} !== 3'b000)
        fail($sformatf("csr_ready, csr_rvalid, csr_done are %b while rst_n is low",
                       {csr_ready, csr_rvalid, csr_done}));

      // The request leaves a flop, so it falls only at the first edge of the reset.
      if (reset_held && xbar_req_valid !== 1'b0)
        fail($sformatf("xbar_req_valid is %b after the first edge with rst_n low", xbar_req_valid));
    end else begin
      reset_held <= 1'b0;
      if (csr_ready !== 1'b1)
        fail("csr_ready is not high while rst_n is high");
      if (reset_acted && $isunknown({csr_rvalid, csr_done}))
        fail("csr_rvalid or csr_done is unknown after reset");

      // read data exactly one cycle after acceptance
      if (csr_rvalid !== read_pending)
        fail($sformatf("csr_rvalid is %b, expected %b", csr_rvalid, read_pending));
      if (csr_rvalid === 1'b1 && read_pending) begin
        if ($isunknown(csr_rdata))
          fail($sformatf("csr_rdata is unknown for a read of 0x%02h", read_addr[read_pending_cycle]));
        read_data[read_pending_cycle] = csr_rdata;
      end
      accepted = csr_valid && csr_ready === 1'b1;
      if (accepted) begin
        csr_accepts++;
        csr_accept_cycle = cycle;
      end
      read_pending <= accepted && !csr_write;
      read_pending_cycle <= cycle;
      if (accepted && !csr_write)
        read_addr[cycle] = csr_addr;

      // list end and START while busy
      start_accepted = accepted && csr_write && csr_addr[7:2] == CTRL_ADDR[7:2] && csr_wdata[0];
      if (csr_done === 1'b1) begin
        if (!list_running)
          fail("csr_done pulses with no list running");
        // Two empty lists started in consecutive cycles end in consecutive cycles.
        if (done_last && !start_last)
          fail("csr_done is high for more than one cycle");
        done_pulses++;
        done_cycle = cycle;
      end
      done_last <= csr_done === 1'b1;
      if (start_accepted && list_running && csr_done !== 1'b1) begin
        ignored_starts++;
        ignored_expected <= 1'b1;
      end else if (accepted && csr_write && csr_addr[7:2] == STATUS_ADDR[7:2] && csr_wdata[3]) begin
        ignored_expected <= 1'b0;
      end
      start_last <= start_accepted && (!list_running || csr_done === 1'b1);
      if (start_accepted && (!list_running || csr_done === 1'b1)) begin
        list_starts++;
        list_running <= 1'b1;
      end else if (csr_done === 1'b1) begin
        list_running <= 1'b0;
      end

      // no bank request outside a list
      if (xbar_req_valid === 1'b1 && (!list_running || csr_done === 1'b1))
        fail($sformatf("bank request to line 0x%03h with no list running", xbar_req_addr));
    end
  end

  // Register requests. Inputs change at the falling edge, so each call starts and returns there.
  task automatic csr_issue(input logic write, input logic [7:0] addr, input logic [31:0] wdata,
                           output longint accepted);
    int unsigned count;
    count = csr_accepts;
    csr_valid = 1'b1;
    csr_write = write;
    csr_addr = addr;
    csr_wdata = wdata;
    while (csr_accepts == count)
      @(negedge clk);
    accepted = csr_accept_cycle;
    csr_valid = 1'b0;
    csr_write = 1'b0;
  endtask

  task automatic csr_write_reg(input logic [7:0] addr, input logic [31:0] wdata);
    longint accepted;
    csr_issue(1'b1, addr, wdata, accepted);
  endtask

  task automatic csr_read_reg(input logic [7:0] addr, output logic [31:0] rdata);
    longint accepted;
    csr_issue(1'b0, addr, 32'h0, accepted);
    for (int wait_cycles = 0; wait_cycles < 4 && !read_data.exists(accepted); wait_cycles++)
      @(negedge clk);
    if (read_data.exists(accepted)) begin
      rdata = read_data[accepted];
    end else begin
      fail($sformatf("no read data for register 0x%02h", addr));
      rdata = 'x;
    end
  endtask

  // Read a register and compare the given bits.
  task automatic expect_reg(input logic [7:0] addr, input logic [31:0] mask, input logic [31:0] expected,
                            input string what);
    logic [31:0] value;
    csr_read_reg(addr, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h in bits 0x%08h",
                     what, addr, value, expected & mask, mask));
  endtask

  // Reset for the given cycles and access the registers from the first cycle after it.
  task automatic apply_reset(input int unsigned length);
    logic [7:0] addrs [7];
    rst_n = 1'b0;
    csr_valid = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    read_data.delete();
    read_addr.delete();
    last_run = '0;

    // every register but ID reads zero
    addrs = '{STATUS_ADDR, LIST_ADDR_ADDR, LIST_LEN_ADDR, MATCHES_ADDR, MATCH_SPAN_ADDR, OUT_COUNT_ADDR,
              READ_LATENCY_ADDR};
    foreach (addrs[index])
      expect_reg(addrs[index], 32'hffff_ffff, 32'h0, "after reset");
    csr_write_reg(LIST_LEN_ADDR, 32'h0000_00a5);
    expect_reg(LIST_LEN_ADDR, 32'hff, 32'ha5, "write and read back after reset");
  endtask

  // Space, tab, line feed or carriage return
  function automatic logic is_space(input byte character);
    return character == 8'd32 || character == 8'd9 || character == 8'd10 || character == 8'd13;
  endfunction

  // Read a hex file of the given number of words, skipping comment lines.
  task automatic read_hex(input string path, input int words, input int digits,
                          output logic [255:0] data [LINES], output logic ok);
    int fd;
    int count;
    int line_number;
    string text;
    string token;
    logic [255:0] value;
    ok = 1'b0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    count = 0;
    line_number = 0;
    while ($fgets(text, fd) != 0) begin
      line_number++;
      token = "";
      foreach (text[index])
        if (!is_space(text[index]))
          token = {token, text.substr(index, index)};
      if (token == "" || token.substr(0, 0) == "#" || (token.len() > 1 && token.substr(0, 1) == "//"))
        continue;
      if (token.len() != digits || $sscanf(token, "%h", value) != 1) begin
        fail($sformatf("%s line %0d: expected %0d hex digits", path, line_number, digits));
        $fclose(fd);
        return;
      end
      if (count < LINES)
        data[count] = value;
      count++;
    end
    $fclose(fd);
    if (count != words)
      fail($sformatf("%s: %0d words, expected %0d", path, count, words));
    else
      ok = 1'b1;
  endtask

  // Collect the cases to run, from +cases or the index.
  task automatic collect_cases();
    string names [$];
    string name;
    int start;
    if (case_list == "all") begin
      int fd;
      string text;
      fd = $fopen({case_dir, "/index.txt"}, "r");
      if (fd == 0) begin
        fail($sformatf("cannot open %s/index.txt", case_dir));
        return;
      end
      while ($fgets(text, fd) != 0) begin
        name = "";
        for (int index = 0; index < text.len(); index++) begin
          if (is_space(text[index]))
            break;
          name = {name, text.substr(index, index)};
        end
        if (name != "" && name[0] != "#")
          names.push_back(name);
      end
      $fclose(fd);
    end else begin
      start = 0;
      for (int index = 0; index <= case_list.len(); index++) begin
        if (index == case_list.len() || case_list[index] == ",") begin
          if (index > start)
            names.push_back(case_list.substr(start, index - 1));
          start = index + 1;
        end
      end
    end
    if (names.size() == 0)
      fail("no case to run");

    // read every case's registers first
    foreach (names[index]) begin
      logic [255:0] words [LINES];
      logic ok;
      case_regs_t regs;
      read_hex({case_dir, "/", names[index], "/regs.hex"}, REG_WORDS, 8, words, ok);
      if (!ok)
        continue;
      for (int word = 0; word < REG_WORDS; word++)
        regs[word] = words[word][31:0];
      case_names.push_back(names[index]);
      case_regs.push_back(regs);
    end
  endtask

  // Put the cases in a random order of this seed.
  task automatic shuffle_cases();
    int pick;
    string name;
    case_regs_t regs;
    for (int index = case_names.size() - 1; index > 0; index--) begin
      pick = draw() % (index + 1);
      name = case_names[index];
      case_names[index] = case_names[pick];
      case_names[pick] = name;
      regs = case_regs[index];
      case_regs[index] = case_regs[pick];
      case_regs[pick] = regs;
    end
  endtask

  // Load a case's bank image into the model and keep the expected one.
  task automatic load_case(input string name, output logic ok);
    logic ok_in;
    logic ok_out;
    read_hex({case_dir, "/", name, "/bank_in.hex"}, LINES, 64, image_in, ok_in);
    read_hex({case_dir, "/", name, "/bank_out.hex"}, LINES, 64, image_out, ok_out);
    ok = ok_in && ok_out;
    if (!ok)
      return;
    for (int index = 0; index < LINES; index++)
      u_banks.write_line(index, image_in[index]);
  endtask

  // Tell from the loaded image whether the list completes a RUN before it ends or fails.
  function automatic logic list_completes_run(input case_regs_t regs);
    logic [255:0] command;
    logic [9:0] addr;
    for (int index = 0; index < regs[1][7:0]; index++) begin
      addr = {regs[0][9:8], regs[0][7:0] + 8'(index)};
      command = image_in[addr];
      case (command[3:0])
        4'd0: ;
        4'd1: if (command[6:4] > 3'd5) return 1'b0;
        4'd3: if (command[6:5] == 2'd3) return 1'b0; else return 1'b1;
        default: return 1'b0;
      endcase
    end
    return 1'b0;
  endfunction

  // Compare the bank image with the expected one.
  task automatic compare_banks(input string name);
    int unsigned mismatches;
    logic [255:0] value;
    mismatches = 0;
    for (int index = 0; index < LINES; index++) begin
      value = u_banks.read_line(index);
      if (value !== image_out[index]) begin
        mismatches++;
        if (mismatches <= 4) begin
          fail($sformatf("case %s: bank %0d line 0x%02h (row %0d) differs", name, index / 256, index % 256, index));
          for (int word = 3; word >= 0; word--)
            if (value[64*word +: 64] !== image_out[index][64*word +: 64])
              $display("       word %0d: read %016h, expected %016h", word, value[64*word +: 64],
                       image_out[index][64*word +: 64]);
        end
      end
    end
    if (mismatches > 4)
      fail($sformatf("case %s: %0d bank lines differ in all", name, mismatches));
  endtask

  // Check the fixed identification and the register map.
  task automatic check_registers();
    logic [31:0] value;
    logic [31:0] list_addr;
    csr_read_reg(ID_ADDR, value);
    lanes = value[7:0];
    if (value[31:16] !== 16'h5c0e || value[15:8] !== 8'd4 || value[7:0] < 2 || value[7:0] > 8)
      fail($sformatf("ID reads 0x%08h", value));
    $display("ID 0x%08h: LANES %0d", value, lanes);

    // write and read back at once
    list_addr = draw() & 32'h3ff;
    csr_write_reg(LIST_ADDR_ADDR, list_addr | 32'hffff_fc00);
    expect_reg(LIST_ADDR_ADDR, 32'h3ff, list_addr, "LIST_ADDR");
    csr_write_reg(LIST_LEN_ADDR, 32'hffff_ff5a);
    expect_reg(LIST_LEN_ADDR, 32'hff, 32'h5a, "LIST_LEN");

    // low address bits are ignored
    expect_reg(LIST_ADDR_ADDR | 8'h3, 32'h3ff, list_addr, "LIST_ADDR at byte offset 3");
    csr_write_reg(LIST_LEN_ADDR | 8'h2, 32'h0000_00c3);
    expect_reg(LIST_LEN_ADDR, 32'hff, 32'hc3, "LIST_LEN written at byte offset 2");

    // read-only and unused addresses
    csr_write_reg(ID_ADDR, 32'h0);
    expect_reg(ID_ADDR, 32'hffff_ffff, value, "ID after a write");
    for (int addr = 'h24; addr < 256; addr += 4) begin
      csr_write_reg(addr[7:0], 32'hffff_ffff);
      expect_reg(addr[7:0], 32'hffff_ffff, 32'h0, "unused address");
    end
    expect_reg(LIST_ADDR_ADDR, 32'h3ff, list_addr, "LIST_ADDR after writes to unused addresses");

    // back-to-back reads
    begin
      longint accepted [5];
      logic [7:0] addrs [5];
      logic [31:0] single [5];
      addrs = '{ID_ADDR, LIST_ADDR_ADDR, LIST_LEN_ADDR, ID_ADDR, LIST_ADDR_ADDR};
      foreach (addrs[index])
        csr_read_reg(addrs[index], single[index]);
      foreach (addrs[index])
        csr_issue(1'b0, addrs[index], 32'h0, accepted[index]);
      for (int index = 1; index < 5; index++)
        if (accepted[index] != accepted[index - 1] + 1)
          fail("back-to-back reads were not accepted in consecutive cycles");
      repeat (2) @(negedge clk);
      foreach (addrs[index])
        if (!read_data.exists(accepted[index]) || read_data[accepted[index]] !== single[index])
          fail($sformatf("back-to-back read %0d of 0x%02h does not match its single read", index, addrs[index]));
    end
  endtask

  // Run the list in LIST_ADDR and LIST_LEN and poll STATUS in every free cycle until it ends.
  // The optional writes go in the first cycles, while the list must still be running.
  task automatic run_list(input string name, input logic [31:0] list_len, input logic [31:0] next_addr,
                          input logic [31:0] next_len, input logic disturb, input int unsigned timeout,
                          output longint start, output longint finish, output logic ended);
    int unsigned pulses;
    longint accepted;
    int unsigned step;
    logic [31:0] value;
    pulses = done_pulses;
    read_data.delete();
    read_addr.delete();
    u_banks.clear_counts();
    csr_issue(1'b1, CTRL_ADDR, 32'h1, start);
    step = 0;
    ended = 1'b0;
    while (cycle - start < timeout) begin
      if (disturb && step == 0)
        csr_write_reg(LIST_ADDR_ADDR, ~next_addr);
      else if (disturb && step == 1 && list_len[7:0] != 0)
        csr_write_reg(CTRL_ADDR, 32'h1);
      else if (disturb && step == 2)
        csr_write_reg(LIST_LEN_ADDR, ~next_len);
      else if (disturb && step == 3)
        csr_write_reg(LIST_ADDR_ADDR, next_addr);
      else if (disturb && step == 4)
        csr_write_reg(LIST_LEN_ADDR, next_len);
      else
        csr_issue(1'b0, STATUS_ADDR, 32'h0, accepted);
      step++;
      if (done_pulses != pulses) begin
        ended = 1'b1;
        break;
      end
    end
    if (!ended) begin
      fail($sformatf("case %s: no csr_done within %0d cycles", name, timeout));
      finish = cycle;
      return;
    end
    finish = done_cycle;

    // two more polls and their data
    csr_issue(1'b0, STATUS_ADDR, 32'h0, accepted);
    csr_issue(1'b0, STATUS_ADDR, 32'h0, accepted);
    repeat (3) @(negedge clk);
    if (done_pulses != pulses + 1)
      fail($sformatf("case %s: %0d csr_done pulses for one list", name, done_pulses - pulses));

    // BUSY falls and DONE rises in the cycle of csr_done
    if (!read_data.exists(finish))
      fail($sformatf("case %s: no STATUS read in the cycle of csr_done", name));
    foreach (read_data[at]) begin
      if (read_addr[at] != STATUS_ADDR || at <= start)
        continue;
      value = read_data[at];
      if (at < finish && (value[0] !== 1'b1 || value[1] !== 1'b0))
        fail($sformatf("case %s: STATUS 0x%08h read %0d cycles before csr_done, BUSY low or DONE high",
                       name, value, finish - at));
      if (at >= finish && (value[0] !== 1'b0 || value[1] !== 1'b1))
        fail($sformatf("case %s: STATUS 0x%08h read %0d cycles after csr_done, BUSY high or DONE low",
                       name, value, at - finish));
    end
  endtask

  // Check the registers that a list leaves. Without a completed RUN the counts stay as they were.
  task automatic check_result(input string name, input case_regs_t regs, input longint list_cycles,
                              input logic rate_run, output logic [31:0] match_count,
                              output logic [31:0] match_span);
    logic [31:0] status;
    logic [31:0] expected;
    logic [31:0] out_count;
    logic [31:0] value;
    logic        has_run;
    has_run = list_completes_run(regs);
    expected = regs[2] | (ignored_expected ? STATUS_IGNORED : 32'h0);
    csr_read_reg(STATUS_ADDR, status);
    if ((status & STATUS_FIELDS) !== (expected & STATUS_FIELDS))
      fail($sformatf("case %s: STATUS 0x%08h, expected 0x%08h", name, status & STATUS_FIELDS,
                     expected & STATUS_FIELDS));
    csr_read_reg(MATCHES_ADDR, match_count);
    csr_read_reg(MATCH_SPAN_ADDR, match_span);
    csr_read_reg(OUT_COUNT_ADDR, out_count);
    if (has_run) begin
      if (match_count !== regs[3])
        fail($sformatf("case %s: MATCHES %0d, expected %0d", name, match_count, regs[3]));
      if (out_count !== regs[4])
        fail($sformatf("case %s: OUT_COUNT 0x%08h, expected 0x%08h", name, out_count, regs[4]));
      if (regs[5] != 0 && rate_run && match_span > regs[5] + regs[6])
        fail($sformatf("case %s: MATCH_SPAN %0d above IDEAL_SPAN %0d + SPAN_SLACK %0d",
                       name, match_span, regs[5], regs[6]));
      if (regs[3] != 0 && (match_span == 0 || match_span > list_cycles))
        fail($sformatf("case %s: MATCH_SPAN %0d outside 1 to %0d, the cycles of the list", name, match_span,
                       list_cycles));
      last_run = {out_count, match_span, match_count};
    end else if ({out_count, match_span, match_count} !== last_run) begin
      fail($sformatf("case %s: no RUN completed, but MATCHES, MATCH_SPAN, OUT_COUNT changed to %0d, %0d, 0x%08h",
                     name, match_count, match_span, out_count));
    end
    if (u_banks.reads != 0) begin
      csr_read_reg(READ_LATENCY_ADDR, value);
      read_latency = value[7:0];
      if (value[7:0] !== u_banks.last_read_latency[7:0])
        fail($sformatf("case %s: READ_LATENCY %0d, expected %0d for the last bank read", name, value[7:0],
                       u_banks.last_read_latency));
    end
  endtask

  // Clear the sticky STATUS bits one by one, each write followed at once by a read.
  task automatic clear_status(input string name, input logic [31:0] status);
    logic [31:0] now;
    now = status & STATUS_FIELDS;
    csr_write_reg(STATUS_ADDR, 32'hffff_0000);
    expect_reg(STATUS_ADDR, STATUS_FIELDS, now, {"case ", name, ": STATUS after writing zeros"});
    csr_write_reg(STATUS_ADDR, STATUS_BUSY);
    expect_reg(STATUS_ADDR, STATUS_FIELDS, now, {"case ", name, ": STATUS after writing BUSY"});
    csr_write_reg(STATUS_ADDR, STATUS_IGNORED);
    now = now & ~STATUS_IGNORED;
    expect_reg(STATUS_ADDR, STATUS_FIELDS, now, {"case ", name, ": STATUS after clearing START_IGNORED"});
    csr_write_reg(STATUS_ADDR, STATUS_DONE);
    now = now & ~STATUS_DONE;
    expect_reg(STATUS_ADDR, STATUS_FIELDS, now, {"case ", name, ": STATUS after clearing DONE"});
    csr_write_reg(STATUS_ADDR, STATUS_ERROR);
    now = now & ~STATUS_ERROR;
    expect_reg(STATUS_ADDR, STATUS_FIELDS, now, {"case ", name, ": STATUS after clearing ERROR"});
  endtask

  // Start a case, reset the engine in the middle of its list, and check that it stops cleanly.
  task automatic reset_in_run(input string name, input case_regs_t regs);
    int unsigned delay;
    int unsigned length;
    int unsigned pulses;
    logic ok;
    longint start;
    load_case(name, ok);
    if (!ok)
      return;
    csr_write_reg(LIST_ADDR_ADDR, regs[0]);
    csr_write_reg(LIST_LEN_ADDR, regs[1]);
    pulses = done_pulses;
    delay = 8 + draw() % 32;
    length = 1 + draw() % 3;
    csr_issue(1'b1, CTRL_ADDR, 32'h1, start);
    repeat (delay) @(negedge clk);
    if (done_pulses != pulses)
      fail($sformatf("case %s: the list ended before the reset %0d cycles after START", name, delay));
    $display("case %s: reset for %0d cycles at %0d cycles after START", name, length, delay);

    // The read's data would be due in the first cycle of the reset.
    csr_issue(1'b0, STATUS_ADDR, 32'h0, start);
    apply_reset(length);
    repeat (20) @(negedge clk);
    if (done_pulses != pulses)
      fail($sformatf("case %s: csr_done after the reset", name));

    // Reset again just after the first bank write, so that lane results are still in flight.
    // Nothing may leave the engine after the reset, and the case then runs in full.
    load_case(name, ok);
    csr_write_reg(LIST_ADDR_ADDR, regs[0]);
    csr_write_reg(LIST_LEN_ADDR, regs[1]);
    u_banks.clear_counts();
    pulses = done_pulses;
    csr_issue(1'b1, CTRL_ADDR, 32'h1, start);
    while (u_banks.writes == 0 && done_pulses == pulses && cycle - start < case_timeout)
      @(negedge clk);
    delay = draw() % 4;
    length = 1 + draw() % 2;
    repeat (delay) @(negedge clk);
    if (done_pulses != pulses)
      $display("case %s: the list ended before the reset after its first bank write", name);
    else
      $display("case %s: reset for %0d cycles at %0d cycles after START, %0d after the first bank write",
               name, length, cycle - start, delay);
    pulses = done_pulses;
    apply_reset(length);
    repeat (20) @(negedge clk);
    if (done_pulses != pulses)
      fail($sformatf("case %s: csr_done after the reset", name));
  endtask

  // Run one case and check the banks and registers.
  task automatic run_case(input int index, input logic rate_run, input logic chained, output logic chain_next);
    string name;
    case_regs_t regs;
    case_regs_t next;
    logic ok;
    logic ended;
    logic disturb;
    longint start;
    longint finish;
    logic [31:0] match_count;
    logic [31:0] match_span;
    logic [31:0] status;
    int unsigned errors_before;

    name = case_names[index];
    regs = case_regs[index];
    next = (index + 1 < case_names.size()) ? case_regs[index + 1] : regs;
    chain_next = 1'b0;
    case_errors = 0;
    errors_before = u_banks.errors;

    if (name == reset_case)
      reset_in_run(name, regs);

    load_case(name, ok);
    if (!ok) begin
      $display("case %s: FAIL, case files missing", name);
      return;
    end

    // The previous case wrote this list's registers while it ran.
    if (!chained || name == reset_case) begin
      csr_write_reg(LIST_ADDR_ADDR, regs[0]);
      csr_write_reg(LIST_LEN_ADDR, regs[1]);
    end

    disturb = perturb != 0 && regs[1][7:0] != 0;
    run_list(name, regs[1], next[0], next[1], disturb, case_timeout, start, finish, ended);
    if (!ended) begin
      apply_reset(4);
      $display("case %s: FAIL", name);
      return;
    end

    list_cycles[name] = finish - start;
    compare_banks(name);
    check_result(name, regs, finish - start, rate_run, match_count, match_span);
    if (disturb && !ignored_expected)
      fail($sformatf("case %s: START while BUSY was not counted as ignored", name));

    // list registers hold what was last written, also while running
    expect_reg(LIST_ADDR_ADDR, 32'h3ff, disturb ? next[0] : regs[0], {"case ", name, ": LIST_ADDR"});
    expect_reg(LIST_LEN_ADDR, 32'hff, disturb ? next[1] : regs[1], {"case ", name, ": LIST_LEN"});

    // zero length list: the next case's registers are written after it
    if (perturb != 0 && !disturb && index + 1 < case_names.size()) begin
      csr_write_reg(LIST_ADDR_ADDR, next[0]);
      csr_write_reg(LIST_LEN_ADDR, next[1]);
    end
    chain_next = perturb != 0 && index + 1 < case_names.size();

    csr_read_reg(STATUS_ADDR, status);
    clear_status(name, status);

    if (case_errors == 0 && u_banks.errors == errors_before)
      $display("case %s: pass (%0d cycles, matches %0d, span %0d, reads %0d, writes %0d, stalls %0d)",
               name, finish - start, match_count, match_span, u_banks.reads, u_banks.writes, u_banks.stall_cycles);
    else
      $display("case %s: FAIL", name);

    if (name == "workload" && rate_run) begin
      $display("FIGURE workload_start_ns %0d", longint'(real'(start) * period_ns));
      $display("FIGURE workload_end_ns %0d", longint'(real'(finish + 1) * period_ns));
      if (match_span == 0)
        fail("workload: MATCH_SPAN is zero, no rate can be given");
      else
        $display("FIGURE match_rate_permille %0d", (longint'(match_count) * 1000) / match_span);
    end
  endtask

  // Place a register write in the last busy cycle or in the cycle of csr_done. This needs the
  // list to take as many cycles as in its first run, so it is used only with every bank ready.
  task automatic list_end_requests(input int index, input logic rate_run);
    string name;
    string what;
    case_regs_t regs;
    logic ok;
    longint start;
    longint target;
    longint accepted;
    longint expected_end;
    int unsigned pulses;
    logic [31:0] match_count;
    logic [31:0] match_span;
    logic [31:0] status;
    case_regs_t expected;
    name = case_names[index];
    regs = case_regs[index];
    if (!rate_run) begin
      fail("list end requests need every bank ready in every cycle");
      return;
    end
    if (!list_cycles.exists(name) || regs[1][7:0] == 0) begin
      fail($sformatf("list end requests: case %s has not run or has no commands", name));
      return;
    end
    for (int variant = 0; variant < 4; variant++) begin
      case_errors = 0;
      load_case(name, ok);
      if (!ok)
        return;
      csr_write_reg(LIST_ADDR_ADDR, regs[0]);
      csr_write_reg(LIST_LEN_ADDR, regs[1]);
      pulses = done_pulses;
      u_banks.clear_counts();
      csr_issue(1'b1, CTRL_ADDR, 32'h1, start);
      expected_end = start + list_cycles[name];
      target = variant % 2 == 0 ? expected_end - 1 : expected_end;
      while (cycle < target)
        @(negedge clk);

      // DONE is set at the end of the cycle before csr_done, where the set must win.
      expected = regs;
      case (variant)
        0: begin
          what = "START in the last busy cycle";
          csr_issue(1'b1, CTRL_ADDR, 32'h1, accepted);
        end
        1: begin
          what = "START in the cycle of csr_done";
          csr_issue(1'b1, CTRL_ADDR, 32'h1, accepted);
        end
        2: begin
          what = "DONE cleared in the cycle that sets it";
          csr_issue(1'b1, STATUS_ADDR, STATUS_DONE, accepted);
        end
        default: begin
          what = "DONE cleared in the cycle of csr_done";
          csr_issue(1'b1, STATUS_ADDR, STATUS_DONE, accepted);
          expected[2] = regs[2] & ~STATUS_DONE;
        end
      endcase
      while (done_pulses == pulses && cycle - start < case_timeout)
        @(negedge clk);
      if (done_pulses == pulses || done_cycle != expected_end) begin
        fail($sformatf("case %s, %s: the list ended at %0d cycles, not %0d as before, so the request missed its cycle",
                       name, what, done_cycle - start, list_cycles[name]));
        continue;
      end

      // the list started at the end runs once more
      if (variant == 1) begin
        while (done_pulses == pulses + 1 && cycle - start < case_timeout + list_cycles[name])
          @(negedge clk);
        if (done_pulses != pulses + 2) begin
          fail($sformatf("case %s, %s: no second list", name, what));
          continue;
        end
      end
      repeat (2) @(negedge clk);
      compare_banks(name);
      check_result(name, expected, list_cycles[name], rate_run, match_count, match_span);
      csr_read_reg(STATUS_ADDR, status);
      clear_status(name, status);
      $display("case %s, %s: %s", name, what, case_errors == 0 ? "pass" : "FAIL");
    end
  endtask

  // Write START in two consecutive cycles. An empty list ends at each of them, while a list that
  // runs ignores the second.
  task automatic run_start_pairs();
    longint first;
    longint second;
    int unsigned pulses;
    logic [9:0] addr;

    // two empty lists
    csr_write_reg(LIST_LEN_ADDR, 32'h0);
    pulses = done_pulses;
    csr_issue(1'b1, CTRL_ADDR, 32'h1, first);
    csr_issue(1'b1, CTRL_ADDR, 32'h1, second);
    repeat (3) @(negedge clk);
    if (second != first + 1)
      fail("START pair: the two writes were not accepted in consecutive cycles");
    if (done_pulses != pulses + 2)
      fail($sformatf("START pair: %0d csr_done pulses for two empty lists, expected 2", done_pulses - pulses));
    expect_reg(STATUS_ADDR, STATUS_FIELDS, STATUS_DONE, "START pair on an empty list");

    // a list of one NOP
    addr = 10'(draw());
    u_banks.write_line(int'(addr), '0);
    csr_write_reg(LIST_ADDR_ADDR, 32'(addr));
    csr_write_reg(LIST_LEN_ADDR, 32'h1);
    pulses = done_pulses;
    csr_issue(1'b1, CTRL_ADDR, 32'h1, first);
    csr_issue(1'b1, CTRL_ADDR, 32'h1, second);
    while (done_pulses == pulses && cycle - first < 64)
      @(negedge clk);
    repeat (3) @(negedge clk);
    if (done_pulses != pulses + 1)
      fail($sformatf("START pair: %0d csr_done pulses for a list of one NOP, expected 1", done_pulses - pulses));
    expect_reg(STATUS_ADDR, STATUS_FIELDS, STATUS_DONE | STATUS_IGNORED | 32'h100,
               "START pair on a list of one NOP");
    clear_status("START pair", STATUS_DONE | STATUS_IGNORED | 32'h100);
    $display("START pairs: %0d lists started, %0d STARTs ignored", list_starts, ignored_starts);
  endtask

  // A list of length zero ends at once and touches no bank.
  task automatic run_empty_list();
    logic ended;
    longint start;
    longint finish;
    case_regs_t regs;
    logic [31:0] match_count;
    logic [31:0] match_span;
    regs = '0;
    regs[0] = draw() & 32'h3ff;
    regs[2] = STATUS_DONE;
    csr_write_reg(LIST_ADDR_ADDR, regs[0]);
    csr_write_reg(LIST_LEN_ADDR, 32'h0);
    run_list("empty list", 32'h0, 32'h0, 32'h0, 1'b0, 64, start, finish, ended);
    if (!ended)
      return;
    if (u_banks.reads != 0 || u_banks.writes != 0)
      fail("empty list: bank requests");
    check_result("empty list", regs, finish - start, 1'b0, match_count, match_span);
    $display("empty list: ended %0d cycles after START", finish - start);
  endtask

  initial begin
    logic chained;
    logic rate_run;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("cases=%s", case_list));
    void'($value$plusargs("reset_case=%s", reset_case));
    void'($value$plusargs("edge_case=%s", edge_case));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ready_pct=%d", ready_percent));
    void'($value$plusargs("perturb=%d", perturb));
    void'($value$plusargs("shuffle=%d", shuffle));
    void'($value$plusargs("case_timeout=%d", case_timeout));
    if (ready_percent > 100)
      ready_percent = 100;
    rate_run = ready_percent == 100;
    random_state = random_state ^ (seed * 32'h85eb_ca6b);
    u_banks.set_contention(ready_percent, seed);
    $display("run %s: seed %0d, bank ready %0d%%, disturb %0d, period %0.3f ns", test_name, seed,
             ready_percent, perturb, period_ns);

    collect_cases();
    if (shuffle != 0)
      shuffle_cases();
    @(negedge clk);
    apply_reset(8);
    check_registers();
    run_empty_list();
    run_start_pairs();
    $display("registers: %s", errors == 0 ? "pass" : "FAIL");

    chained = 1'b0;
    foreach (case_names[index])
      run_case(index, rate_run, chained, chained);
    foreach (case_names[index])
      if (case_names[index] == edge_case)
        list_end_requests(index, rate_run);

    if (rate_run && read_latency != 0)
      $display("FIGURE read_latency_cycles %0d", read_latency);
    $display("%0d lists started, %0d STARTs ignored, %0d bank reads in the last list", list_starts, ignored_starts,
             u_banks.reads);
    finish_run();
  end
endmodule
