// SCU top testbench

module scu_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import scu_tb_pkg::*;

  localparam int MEMORY_LINES = 4096;
  localparam int SPARE_LINE = 2048;
  localparam longint unsigned SPARE_ADDRESS = 64'(SPARE_LINE) * 32;
  localparam int INPUT_LINES = 48;
  localparam int OUTPUT_LINES = 8;
`ifdef SCU_PLL_DIV_MAX
  localparam int PLL_DIV_MAX = `SCU_PLL_DIV_MAX;
`else
  localparam int PLL_DIV_MAX = 47;
`endif

  // clocks and resets
  logic ref_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic ref_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  real ref_period_ns = 10.0;

  // AXI
  logic         axi_aclk;
  logic         axi_aresetn;
  logic [3:0]   axi_awid;
  logic [47:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [3:0]   axi_arid;
  logic [47:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [3:0]   axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_rvalid;
  logic         axi_rready;

  // AHB
  logic         ahb_hsel;
  logic [15:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  // ring, interrupt and test
  logic [511:0] ring_in_data;
  logic [15:0]  ring_in_ctrl;
  logic [511:0] ring_out_data;
  logic [15:0]  ring_out_ctrl;
  logic         irq;
  logic [11:0]  scan_out;

  scu dut (
    .ref_clk       (ref_clk),
    .fab_clk       (fab_clk),
    .ref_rst_n     (ref_rst_n),
    .core_rst_n    (core_rst_n),
    .fab_rst_n     (fab_rst_n),
    .axi_aclk      (axi_aclk),
    .axi_aresetn   (axi_aresetn),
    .axi_awid      (axi_awid),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_awsize    (axi_awsize),
    .axi_awburst   (axi_awburst),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_bid       (axi_bid),
    .axi_bresp     (axi_bresp),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_arid      (axi_arid),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_rid       (axi_rid),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .ring_in_data  (ring_in_data),
    .ring_in_ctrl  (ring_in_ctrl),
    .ring_out_data (ring_out_data),
    .ring_out_ctrl (ring_out_ctrl),
    .irq           (irq),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (12'd0),
    .scan_out      (scan_out)
  );

  scu_tb_ahb_manager u_ahb (
    .hclk      (fab_clk),
    .hresetn   (fab_rst_n),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  scu_tb_ahb_checker u_ahb_checker (
    .hclk      (fab_clk),
    .hresetn   (fab_rst_n),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp)
  );

  scu_tb_axi_memory #(
    .LINES (MEMORY_LINES)
  ) u_memory (
    .aclk    (axi_aclk),
    .aresetn (axi_aresetn),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .wdata   (axi_wdata),
    .wlast   (axi_wlast),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .bid     (axi_bid),
    .bresp   (axi_bresp),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready)
  );

  scu_tb_axi_checker u_axi_checker (
    .aclk               (axi_aclk),
    .aresetn            (axi_aresetn),
    .awid               (axi_awid),
    .awaddr             (axi_awaddr),
    .awlen              (axi_awlen),
    .awsize             (axi_awsize),
    .awburst            (axi_awburst),
    .awvalid            (axi_awvalid),
    .awready            (axi_awready),
    .wdata              (axi_wdata),
    .wstrb              (axi_wstrb),
    .wlast              (axi_wlast),
    .wvalid             (axi_wvalid),
    .wready             (axi_wready),
    .bvalid             (axi_bvalid),
    .bready             (axi_bready),
    .arid               (axi_arid),
    .araddr             (axi_araddr),
    .arlen              (axi_arlen),
    .arsize             (axi_arsize),
    .arburst            (axi_arburst),
    .arvalid            (axi_arvalid),
    .arready            (axi_arready),
    .rvalid             (axi_rvalid),
    .rready             (axi_rready)
  );

  scu_tb_ring u_ring (
    .fab_clk       (fab_clk),
    .ring_in_data  (ring_in_data),
    .ring_in_ctrl  (ring_in_ctrl),
    .ring_out_data (ring_out_data),
    .ring_out_ctrl (ring_out_ctrl)
  );

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", ref_period_ns));
    forever #(ref_period_ns * 0.5 * 1ns) ref_clk = ~ref_clk;
  end

  initial begin
    #0.37ns;
    forever #0.5ns fab_clk = ~fab_clk;
  end

  // core cycle count
  longint core_cycles = 0;
  always @(posedge axi_aclk)
    core_cycles++;

  // Flag any core reset while a test expects the core to keep its state.
  bit core_must_hold = 0;
  always @(negedge axi_aresetn)
    if (core_must_hold)
      fail("axi_aresetn fell while the core had to keep its state");

  // test state
  string test_name = "workload";
  string case_name = "workload";
  int seed = 1;
  int lanes = 8;
  logic [31:0] case_registers [28];

  engine_job jobs [4];

  initial
    for (int engine = 0; engine < 4; engine++)
      jobs[engine] = new;

  // register names for messages
  initial begin
    string engine_names [9];
    registers.add_name(SCU_ID, "SCU_ID");
    registers.add_name(IRQ_ENABLE, "IRQ_ENABLE");
    registers.add_name(IRQ_STATUS, "IRQ_STATUS");
    registers.add_name(REFILL_ADDR_LO, "REFILL_ADDR_LO");
    registers.add_name(REFILL_ADDR_HI, "REFILL_ADDR_HI");
    registers.add_name(REFILL_BANK, "REFILL_BANK");
    registers.add_name(REFILL_COUNT, "REFILL_COUNT");
    registers.add_name(REFILL_CTRL, "REFILL_CTRL");
    registers.add_name(REFILL_STATUS, "REFILL_STATUS");
    registers.add_name(PLL_DIV, "PLL_DIV");
    registers.add_name(PLL_CTRL, "PLL_CTRL");
    registers.add_name(PLL_STATUS, "PLL_STATUS");
    engine_names = '{"ID", "CTRL", "STATUS", "LIST_ADDR", "LIST_LEN", "MATCHES", "MATCH_SPAN",
                     "OUT_COUNT", "READ_LATENCY"};
    for (int engine = 0; engine < 4; engine++)
      for (int k = 0; k < 9; k++)
        registers.add_name(engine_register(engine, 8'(4 * k)),
                           $sformatf("ENGINE%0d.%s", engine, engine_names[k]));
  end

  task automatic wait_fab(int cycles);
    repeat (cycles) @(posedge fab_clk);
  endtask

  task automatic wait_core_ready(int timeout_ns, string what);
    realtime deadline;
    deadline = $realtime + timeout_ns * 1ns;
    while (axi_aresetn !== 1'b1 && $realtime < deadline)
      @(posedge fab_clk);
    if (axi_aresetn !== 1'b1)
      fail($sformatf("core not out of reset %0d ns after %s", timeout_ns, what));
    wait_fab(4);
  endtask

  task automatic wait_core_reset(int timeout_ns, string what);
    realtime deadline;
    deadline = $realtime + timeout_ns * 1ns;
    while (axi_aresetn !== 1'b0 && $realtime < deadline)
      #0.1ns;
    if (axi_aresetn !== 1'b0)
      fail($sformatf("axi_aresetn not low %0d ns after %s", timeout_ns, what));
    else
      note($sformatf("axi_aresetn low after %s", what));
  endtask

  // Sample the forwarded clock period over a few cycles.
  task automatic check_core_period(real expected_ns, string what);
    real measured;
    repeat (8) @(posedge axi_aclk);
    measured = u_axi_checker.period / 1ns;
    if (measured < expected_ns - 0.003 || measured > expected_ns + 0.003)
      fail($sformatf("axi_aclk period %0.4f ns %s, expected %0.4f ns", measured, what, expected_ns));
    else
      note($sformatf("axi_aclk period %0.4f ns %s", measured, what));
  endtask

  // Wait for the core clock to reach a period, watching axi_aclk alone.
  task automatic wait_core_period(real expected_ns, int timeout_ns, string what);
    realtime deadline;
    real measured;
    deadline = $realtime + timeout_ns * 1ns;
    do begin
      repeat (8) @(posedge axi_aclk);
      measured = u_axi_checker.period / 1ns;
    end while ((measured < expected_ns - 0.003 || measured > expected_ns + 0.003) && $realtime < deadline);
    if (measured < expected_ns - 0.003 || measured > expected_ns + 0.003)
      fail($sformatf("axi_aclk period %0.4f ns %0d ns %s, expected %0.4f ns", measured, timeout_ns, what,
                     expected_ns));
    else
      note($sformatf("axi_aclk period %0.4f ns %s", measured, what));
  endtask

  // start-up
  task automatic start_up();
    ref_rst_n = 1'b0;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    #25ns;
    ref_rst_n = 1'b1;
    @(posedge fab_clk);
    #0.3ns;
    fab_rst_n = 1'b1;
    #14.1ns;
    core_rst_n = 1'b1;
    wait_core_ready(20000, "start-up");
    note($sformatf("core running, %0d ring flits checked", u_ring.checked));
    check_core_period(4.0 * ref_period_ns / 47, "after lock");
  endtask

  task automatic read_lanes();
    logic [31:0] id;
    registers.read(SCU_ID, id);
    lanes = int'(id[7:0]);
    if (lanes < 2 || lanes > 8) begin
      fail($sformatf("SCU_ID %h gives %0d lanes", id, lanes));
      lanes = 8;
    end
  endtask

  // refill
  task automatic refill_start(bit direction, longint unsigned address, int bank_line, int count);
    registers.write(REFILL_ADDR_LO, address[31:0]);
    registers.write(REFILL_ADDR_HI, {16'h0, address[47:32]});
    registers.write(REFILL_BANK, bank_line);
    registers.write(REFILL_COUNT, count);
    registers.write(REFILL_CTRL, {30'h0, direction, 1'b1});
  endtask

  task automatic refill_wait(output logic [31:0] status, input int timeout_ns = 20000);
    realtime deadline;
    deadline = $realtime + timeout_ns * 1ns;
    registers.read(REFILL_STATUS, status);
    if (!status[STATUS_BUSY] && !status[STATUS_DONE])
      fail($sformatf("REFILL_STATUS %h after START, neither BUSY nor DONE", status));
    while (status[STATUS_BUSY] === 1'b1 && $realtime < deadline)
      registers.read(REFILL_STATUS, status);
    if (status[STATUS_BUSY] !== 1'b0)
      fail($sformatf("refill busy after %0d ns", timeout_ns));
  endtask

  task automatic refill(bit direction, longint unsigned address, int bank_line, int count,
                        logic [31:0] expected_status = 32'h2);
    logic [31:0] status;
    refill_start(direction, address, bank_line, count);
    refill_wait(status);
    if (status !== expected_status)
      fail($sformatf("REFILL_STATUS %h after %0d lines %s bank line %0d, expected %h", status, count,
                     direction ? "from" : "to", bank_line, expected_status));
  endtask

  // Copy bank_image into the banks through memory lines 0 to 1023.
  task automatic load_banks();
    longint start_cycle;
    int beats;
    for (int line = 0; line < 1024; line++)
      u_memory.lines[line] = bank_image[line];
    start_cycle = core_cycles;
    beats = u_memory.read_beats;
    for (int bank = 0; bank < 4; bank++)
      refill(0, 64'(bank) * 8192, bank * 256, 256);
    note($sformatf("banks loaded: %0d lines in %0d core cycles", u_memory.read_beats - beats,
                   core_cycles - start_cycle));
  endtask

  // Copy the banks out to the spare region and compare them with bank_expected.
  task automatic compare_banks(string what);
    int mismatches;
    for (int line = 0; line < 1024; line++)
      u_memory.lines[SPARE_LINE + line] = ~bank_expected[line];
    for (int bank = 0; bank < 4; bank++)
      refill(1, SPARE_ADDRESS + 64'(bank) * 8192, bank * 256, 256);
    mismatches = 0;
    for (int line = 0; line < 1024; line++) begin
      if (u_memory.lines[SPARE_LINE + line] !== bank_expected[line]) begin
        mismatches++;
        if (mismatches <= 4)
          fail($sformatf("%s: bank %0d line %0d is %h, expected %h", what, line / 256, line % 256,
                         u_memory.lines[SPARE_LINE + line], bank_expected[line]));
      end
    end
    if (mismatches > 0)
      fail($sformatf("%s: %0d of 1024 bank lines differ", what, mismatches));
    else
      note($sformatf("%s: all 1024 bank lines as expected", what));
  endtask

  // engines
  task automatic engine_start(int engine, int list_line, int list_length);
    registers.write(engine_register(engine, LIST_ADDR), list_line);
    registers.write(engine_register(engine, LIST_LEN), list_length);
    registers.write(engine_register(engine, ENGINE_CTRL), 32'h1);
  endtask

  task automatic engine_wait(int engine, output logic [31:0] status, input int timeout_ns = 20000);
    realtime deadline;
    deadline = $realtime + timeout_ns * 1ns;
    registers.read(engine_register(engine, ENGINE_STATUS), status);
    while (status[STATUS_BUSY] === 1'b1 && $realtime < deadline)
      registers.read(engine_register(engine, ENGINE_STATUS), status);
    if (status[STATUS_BUSY] !== 1'b0)
      fail($sformatf("engine %0d busy after %0d ns", engine, timeout_ns));
  endtask

  task automatic build_job(int engine, int input_line, int output_line);
    jobs[engine].build(input_line, output_line, lanes);
  endtask

  // Build one job per engine, engine n in bank n.
  task automatic build_jobs();
    for (int line = 0; line < 1024; line++) begin
      bank_image[line] = random_line();
      bank_expected[line] = bank_image[line];
    end
    for (int engine = 0; engine < 4; engine++)
      build_job(engine, engine * 256, engine * 256 + INPUT_LINES);
  endtask

  task automatic start_jobs();
    for (int engine = 0; engine < 4; engine++) begin
      registers.write(engine_register(engine, LIST_ADDR), jobs[engine].list_line);
      registers.write(engine_register(engine, LIST_LEN), jobs[engine].list_length);
    end
    for (int engine = 0; engine < 4; engine++)
      registers.write(engine_register(engine, ENGINE_CTRL), 32'h1);
  endtask

  task automatic finish_jobs(string what);
    logic [31:0] status;
    logic [31:0] value;
    for (int engine = 0; engine < 4; engine++) begin
      engine_wait(engine, status);
      if (status !== {16'h0, 8'(jobs[engine].list_length), 8'h02})
        fail($sformatf("%s: engine %0d STATUS %h, expected %h", what, engine, status,
                       {16'h0, 8'(jobs[engine].list_length), 8'h02}));
      registers.read(engine_register(engine, MATCHES), value);
      if (value !== jobs[engine].match_count)
        fail($sformatf("%s: engine %0d MATCHES %0d, expected %0d", what, engine, value,
                       jobs[engine].match_count));
      registers.read(engine_register(engine, OUT_COUNT), value);
      if (value !== {16'(jobs[engine].emitted), 16'(jobs[engine].emitted)})
        fail($sformatf("%s: engine %0d OUT_COUNT %h, expected %0d outer and %0d lines", what, engine,
                       value, jobs[engine].emitted, jobs[engine].emitted));
    end
    note($sformatf("%s: engine lists done", what));
  endtask

  // test: the case files of the reference model
  task automatic test_case(string name, bit measure);
    string folder;
    logic [31:0] status;
    logic [31:0] value;
    longint start_cycle;
    int beats;
    longint matches_sum;
    longint span_sum;
    int ideal_span;
    int slack;

    folder = {"tests/cases/top/", name, "/"};
    note($sformatf("case %s", name));
    if (!require_files(folder, '{"mem_in.hex", "bank_out.hex", "regs.hex"}))
      return;
    for (int line = 0; line < MEMORY_LINES; line++)
      u_memory.lines[line] = '0;
    for (int k = 0; k < 28; k++)
      case_registers[k] = 'x;
    $readmemh({folder, "mem_in.hex"}, u_memory.lines);
    $readmemh({folder, "bank_out.hex"}, bank_expected);
    $readmemh({folder, "regs.hex"}, case_registers);
    for (int k = 0; k < 28; k++)
      if ($isunknown(case_registers[k]))
        fail($sformatf("%sregs.hex: line %0d missing", folder, k));
    for (int line = 0; line < 1024; line++)
      if ($isunknown(bank_expected[line])) begin
        fail($sformatf("%sbank_out.hex: line %0d missing", folder, line));
        break;
      end

    // refill the image, untimed
    u_memory.ready_percent = 90;
    u_memory.valid_percent = 90;
    u_memory.delay_max = 4;
    start_cycle = core_cycles;
    beats = u_memory.read_beats;
    for (int bank = 0; bank < 4; bank++)
      refill(0, 64'(bank) * 8192, bank * 256, 256);
    note($sformatf("refill: %0d lines in %0d core cycles", u_memory.read_beats - beats,
                   core_cycles - start_cycle));

    // run every engine's list at once
    registers.write(IRQ_ENABLE, 32'hF);
    for (int engine = 0; engine < 4; engine++) begin
      registers.write(engine_register(engine, LIST_ADDR), case_registers[7 * engine]);
      registers.write(engine_register(engine, LIST_LEN), case_registers[7 * engine + 1]);
    end
    start_cycle = core_cycles;
    if (measure)
      $display("FIGURE workload_start_ns %0d", longint'($realtime / 1ns));
    for (int engine = 0; engine < 4; engine++)
      registers.write(engine_register(engine, ENGINE_CTRL), 32'h1);
    note("engine lists started");
    for (int engine = 0; engine < 4; engine++)
      engine_wait(engine, status);
    if (measure)
      $display("FIGURE workload_end_ns %0d", longint'($realtime / 1ns));
    note($sformatf("engine lists done within %0d core cycles", core_cycles - start_cycle));
    if (irq !== 1'b1)
      fail("irq low with every engine's list done and enabled");

    // results in the engine registers
    matches_sum = 0;
    span_sum = 0;
    for (int engine = 0; engine < 4; engine++) begin
      registers.read(engine_register(engine, ENGINE_STATUS), status);
      if (status !== case_registers[7 * engine + 2])
        fail($sformatf("case %s: engine %0d STATUS %h, expected %h", name, engine, status,
                       case_registers[7 * engine + 2]));
      registers.read(engine_register(engine, MATCHES), value);
      if (value !== case_registers[7 * engine + 3])
        fail($sformatf("case %s: engine %0d MATCHES %0d, expected %0d", name, engine, value,
                       case_registers[7 * engine + 3]));
      matches_sum += value;
      registers.read(engine_register(engine, OUT_COUNT), value);
      if (value !== case_registers[7 * engine + 4])
        fail($sformatf("case %s: engine %0d OUT_COUNT %h, expected %h", name, engine, value,
                       case_registers[7 * engine + 4]));
      registers.read(engine_register(engine, MATCH_SPAN), value);
      ideal_span = int'(case_registers[7 * engine + 5]);
      slack = int'(case_registers[7 * engine + 6]);
      span_sum += value;
      note($sformatf("engine %0d: MATCH_SPAN %0d, ideal %0d", engine, value, ideal_span));
      if (ideal_span > 0 && (int'(value) < ideal_span || int'(value) > ideal_span + slack))
        fail($sformatf("case %s: engine %0d MATCH_SPAN %0d outside %0d to %0d", name, engine, value,
                       ideal_span, ideal_span + slack));
    end
    if (measure) begin
      if (span_sum == 0)
        fail("no MATCH_SPAN to measure the rate");
      else
        $display("FIGURE match_rate_permille %0d", (1000 * matches_sum) / span_sum);
    end
    registers.write(IRQ_STATUS, 32'hF);
    compare_banks({"case ", name});
  endtask

  // Fail when a case file is missing, since a missing file would read as zeros.
  function automatic bit require_files(string folder, string names [$]);
    int file;
    foreach (names[k]) begin
      file = $fopen({folder, names[k]}, "r");
      if (file == 0) begin
        fail($sformatf("cannot read %s%s", folder, names[k]));
        return 0;
      end
      $fclose(file);
    end
    return 1;
  endfunction

  // Read the case names of the reference model's engine cases.
  task automatic read_index(string path, ref string names [$]);
    int file;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    while ($fgets(line, file) != 0) begin
      while (line.len() > 0 && line[line.len() - 1] inside {8'd10, 8'd13, 8'd32})
        line = line.substr(0, line.len() - 2);
      if (line.len() > 0 && line[0] != "#" && line[0] != "/")
        names.push_back(line);
    end
    $fclose(file);
  endtask

  // Run one engine case on a fresh engine, with the other engines idle.
  task automatic run_engine_case(string name, int engine);
    string folder;
    logic [31:0] status;
    logic [31:0] value;
    int ideal_span;

    folder = {"tests/cases/engine/", name, "/"};
    if (!require_files(folder, '{"bank_in.hex", "bank_out.hex", "regs.hex"}))
      return;
    for (int k = 0; k < 28; k++)
      case_registers[k] = 'x;
    for (int line = 0; line < 1024; line++)
      bank_expected[line] = 'x;
    $readmemh({folder, "bank_in.hex"}, u_memory.lines, 0, 1023);
    $readmemh({folder, "bank_out.hex"}, bank_expected);
    $readmemh({folder, "regs.hex"}, case_registers, 0, 6);
    for (int k = 0; k < 7; k++)
      if ($isunknown(case_registers[k])) begin
        fail($sformatf("%sregs.hex: line %0d missing", folder, k));
        return;
      end
    for (int line = 0; line < 1024; line++)
      if ($isunknown(bank_expected[line])) begin
        fail($sformatf("%sbank_out.hex: line %0d missing", folder, line));
        return;
      end

    // Reset the core between cases, since each case expects a fresh engine.
    @(posedge fab_clk);
    core_rst_n = 1'b0;
    #30ns;
    core_rst_n = 1'b1;
    wait_core_ready(5000, "the reset before a case");

    for (int bank = 0; bank < 4; bank++)
      refill(0, 64'(bank) * 8192, bank * 256, 256);
    engine_start(engine, int'(case_registers[0]), int'(case_registers[1]));
    engine_wait(engine, status);
    if (status !== case_registers[2])
      fail($sformatf("engine case %s on engine %0d: STATUS %h, expected %h", name, engine, status,
                     case_registers[2]));
    registers.read(engine_register(engine, MATCHES), value);
    if (value !== case_registers[3])
      fail($sformatf("engine case %s on engine %0d: MATCHES %0d, expected %0d", name, engine, value,
                     case_registers[3]));
    registers.read(engine_register(engine, OUT_COUNT), value);
    if (value !== case_registers[4])
      fail($sformatf("engine case %s on engine %0d: OUT_COUNT %h, expected %h", name, engine, value,
                     case_registers[4]));
    registers.read(engine_register(engine, MATCH_SPAN), value);
    ideal_span = int'(case_registers[5]);
    if (ideal_span > 0 && (int'(value) < ideal_span || int'(value) > ideal_span + int'(case_registers[6])))
      fail($sformatf("engine case %s on engine %0d: MATCH_SPAN %0d outside %0d to %0d", name, engine,
                     value, ideal_span, ideal_span + int'(case_registers[6])));
    compare_banks({"engine case ", name});
  endtask

  // test: the engine cases, run through the top on two engines each
  task automatic test_engine_cases();
    string names [$];
    int shift;
    int engine;

    // Two runs with shifts 0 and 1 put every case on every engine, since
    // each engine is its own copy of the logic.
    shift = 0;
    void'($value$plusargs("shift=%d", shift));
    read_index("tests/cases/engine/index.txt", names);
    if (names.size() == 0)
      fail("no engine cases listed");
    u_memory.ready_percent = 90;
    u_memory.valid_percent = 90;
    u_memory.delay_max = 4;
    for (int pass = 0; pass < 2; pass++)
      foreach (names[k]) begin
        engine = (k + shift + 2 * pass) % 4;
        note($sformatf("engine case %s on engine %0d", names[k], engine));
        run_engine_case(names[k], engine);
      end
  endtask

  // test: crossbar read latency for every engine and bank
  task automatic test_latency();
    logic [31:0] status;
    logic [31:0] value;
    int worst;
    int list_line [4][4];
    int source;

    for (int line = 0; line < 1024; line++) begin
      bank_image[line] = random_line();
      bank_expected[line] = bank_image[line];
    end
    for (int bank = 0; bank < 4; bank++)
      for (int engine = 0; engine < 4; engine++) begin
        list_line[engine][bank] = ((bank + 1) % 4) * 256 + 16 * engine;
        source = bank * 256 + 128 + 4 * engine;
        bank_image[list_line[engine][bank]] = load_command(engine, 1, source, engine);
        bank_expected[list_line[engine][bank]] = bank_image[list_line[engine][bank]];
      end
    load_banks();

    worst = 0;
    for (int bank = 0; bank < 4; bank++)
      for (int engine = 0; engine < 4; engine++) begin
        engine_start(engine, list_line[engine][bank], 1);
        engine_wait(engine, status);
        if (status !== 32'h0000_0102)
          fail($sformatf("engine %0d STATUS %h after one LOAD", engine, status));
        registers.read(engine_register(engine, READ_LATENCY), value);
        note($sformatf("engine %0d from bank %0d: READ_LATENCY %0d", engine, bank, value));
        if (value[7:0] != 8'd5)
          fail($sformatf("engine %0d from bank %0d: READ_LATENCY %0d, the interface gives 5", engine,
                         bank, value[7:0]));
        if (int'(value[7:0]) > worst)
          worst = int'(value[7:0]);
      end
    $display("FIGURE read_latency_cycles %0d", worst);
    if (worst > 7)
      fail($sformatf("read latency %0d above 7 cycles", worst));
  endtask

  // test: four engines and the refill on one bank at once
  task automatic test_contention();
    int bank;
    int first;
    int command_line;
    logic [31:0] status;

    bank = random_range(0, 3);
    note($sformatf("contention on bank %0d", bank));
    for (int line = 0; line < 1024; line++) begin
      bank_image[line] = random_line();
      bank_expected[line] = bank_image[line];
    end
    first = bank * 256;
    for (int engine = 0; engine < 4; engine++)
      build_job(engine, first + INPUT_LINES * engine, first + 192 + OUTPUT_LINES * engine);
    load_banks();
    u_memory.ready_percent = 100;
    u_memory.valid_percent = 100;
    u_memory.delay_max = 1;

    // round one: the refill reads the job inputs while the engines run
    for (int engine = 0; engine < 4; engine++) begin
      registers.write(engine_register(engine, LIST_ADDR), jobs[engine].list_line);
      registers.write(engine_register(engine, LIST_LEN), jobs[engine].list_length);
    end
    for (int line = 0; line < 192; line++)
      u_memory.lines[SPARE_LINE + line] = '0;
    refill_start(1, SPARE_ADDRESS, first, 192);
    for (int engine = 0; engine < 4; engine++)
      registers.write(engine_register(engine, ENGINE_CTRL), 32'h1);
    refill_wait(status);
    if (status !== 32'h2)
      fail($sformatf("REFILL_STATUS %h after the contended copy out", status));
    finish_jobs("contention, round one");
    for (int line = 0; line < 192; line++)
      if (u_memory.lines[SPARE_LINE + line] !== bank_image[first + line]) begin
        fail($sformatf("contended copy out: line %0d is %h, expected %h", line,
                       u_memory.lines[SPARE_LINE + line], bank_image[first + line]));
        break;
      end

    // round two: the refill writes the free lines while the engines run again
    for (int line = 0; line < 32; line++) begin
      u_memory.lines[1024 + line] = random_line();
      bank_expected[first + 224 + line] = u_memory.lines[1024 + line];
    end
    refill_start(0, 64'd1024 * 32, first + 224, 32);
    for (int engine = 0; engine < 4; engine++)
      registers.write(engine_register(engine, ENGINE_CTRL), 32'h1);
    refill_wait(status);
    if (status !== 32'h2)
      fail($sformatf("REFILL_STATUS %h after the contended copy in", status));
    finish_jobs("contention, round two");

    // round three: the refill writes the bank while four long LOADs read it,
    // so its line buffer fills and RREADY must hold the beats back
    command_line = ((bank + 2) % 4) * 256 + 200;
    for (int engine = 0; engine < 4; engine++) begin
      u_memory.lines[1536 + engine] = load_command(4, 256, first, 0);
      bank_expected[command_line + engine] = u_memory.lines[1536 + engine];
    end
    refill(0, 64'd1536 * 32, command_line, 4);
    for (int line = 0; line < 64; line++) begin
      u_memory.lines[1024 + line] = random_line();
      bank_expected[first + 64 + line] = u_memory.lines[1024 + line];
    end
    for (int engine = 0; engine < 4; engine++) begin
      registers.write(engine_register(engine, LIST_ADDR), command_line + engine);
      registers.write(engine_register(engine, LIST_LEN), 1);
    end
    for (int engine = 0; engine < 4; engine++)
      registers.write(engine_register(engine, ENGINE_CTRL), 32'h1);
    refill_start(0, 64'd1024 * 32, first + 64, 64);
    refill_wait(status);
    if (status !== 32'h2)
      fail($sformatf("REFILL_STATUS %h after the copy in against four LOADs", status));
    for (int engine = 0; engine < 4; engine++) begin
      engine_wait(engine, status);
      if (status !== 32'h0000_0102)
        fail($sformatf("contention, round three: engine %0d STATUS %h after one LOAD", engine, status));
    end
    note("contention, round three: copy in against four LOADs done");
    compare_banks("contention");
  endtask

  // Time one refill of whole 16-beat bursts against a subordinate that never
  // stalls. R or W must carry a line in every cycle from its first beat to its last.
  task automatic check_line_rate(bit direction, longint unsigned address, int bank_line, int count);
    logic [31:0] status;
    longint first;
    longint last;
    int beats;

    u_memory.ready_percent = 100;
    u_memory.valid_percent = 100;
    u_memory.delay_max = 1;
    first = -1;
    last = -1;
    beats = 0;
    fork
      forever begin
        @(posedge axi_aclk);
        if (direction ? (axi_wvalid && axi_wready) : (axi_rvalid && axi_rready)) begin
          if (first < 0)
            first = core_cycles;
          last = core_cycles;
          beats++;
        end
      end
    join_none
    refill_start(direction, address, bank_line, count);
    refill_wait(status);
    disable fork;
    if (status !== 32'h2)
      fail($sformatf("REFILL_STATUS %h after the timed %s", status, direction ? "copy out" : "copy in"));
    note($sformatf("%s: %0d lines in %0d core cycles from the first beat to the last",
                   direction ? "W" : "R", beats, last - first + 1));
    if (beats != count || last - first + 1 != longint'(count))
      fail($sformatf("%s moved %0d lines in %0d core cycles, expected %0d in as many", direction ? "W" : "R",
                     beats, last - first + 1, count));
    u_memory.ready_percent = 75;
    u_memory.valid_percent = 75;
    u_memory.delay_max = 8;
  endtask

  // test: refill in both directions and error responses
  task automatic test_refill();
    longint unsigned base;
    logic [31:0] status;
    logic [31:0] value;
    int count;
    int bank_line;
    int source_line;
    int target_line;
    int error_line;
    int beats;

    for (int line = 0; line < 1024; line++) begin
      bank_image[line] = random_line();
      bank_expected[line] = bank_image[line];
    end
    load_banks();

    // line rate in both directions, bank 0 out and back unchanged
    note("line rate");
    check_line_rate(1, SPARE_ADDRESS, 0, 256);
    check_line_rate(0, SPARE_ADDRESS, 0, 256);

    // Move the memory up the address space to test the high address bits.
    base = 64'h0000_A5C3_0000_0000;
    u_memory.base_address = base;
    registers.write(IRQ_ENABLE, 32'h30);

    // round trips with odd lengths, unaligned addresses and bank wrap
    for (int trip = 0; trip < 4; trip++) begin
      count = trip == 0 ? 256 : random_range(1, 80);
      bank_line = trip == 1 ? 2 * 256 + 250 : random_range(0, 1023);
      source_line = random_range(0, 900);
      target_line = SPARE_LINE + random_range(0, 900);
      for (int k = 0; k < count; k++) begin
        u_memory.lines[source_line + k] = random_line();
        u_memory.lines[target_line + k] = '0;
      end
      beats = u_memory.read_beats;
      refill(0, base + 64'(source_line) * 32, bank_line, count);
      if (u_memory.read_beats - beats != count)
        fail($sformatf("refill of %0d lines read %0d beats", count, u_memory.read_beats - beats));
      registers.check(IRQ_STATUS, 32'h10);
      if (irq !== 1'b1)
        fail("irq low with refill done enabled and set");
      registers.write(IRQ_STATUS, 32'h10);
      wait_fab(3);
      if (irq !== 1'b0)
        fail("irq high after IRQ_STATUS was cleared");
      for (int k = 0; k < count; k++)
        bank_expected[(bank_line & 32'h300) | ((bank_line + k) & 32'hFF)] =
          u_memory.lines[source_line + k];
      beats = u_memory.write_beats;
      refill(1, base + 64'(target_line) * 32, bank_line, count);
      if (u_memory.write_beats - beats != count)
        fail($sformatf("copy out of %0d lines wrote %0d beats", count, u_memory.write_beats - beats));
      for (int k = 0; k < count; k++)
        if (u_memory.lines[target_line + k] !== u_memory.lines[source_line + k]) begin
          fail($sformatf("round trip of %0d lines at bank line %0d: line %0d differs", count,
                         bank_line, k));
          break;
        end
      note($sformatf("round trip of %0d lines through bank line %0d", count, bank_line));
      registers.write(IRQ_STATUS, 32'h10);
    end

    // SLVERR on one read beat, then DECERR past the end of memory
    u_memory.clear_counts();
    u_memory.error_read_burst = 1;
    u_memory.error_read_beat = 2;
    u_memory.error_read_response = 2'b10;
    source_line = MEMORY_LINES - 40;
    bank_line = 256 + 16;
    for (int k = 0; k < 40; k++)
      u_memory.lines[source_line + k] = random_line();
    refill_start(0, base + 64'(source_line) * 32, bank_line, 64);
    refill_wait(status);
    u_memory.error_read_burst = -1;
    if (status !== 32'h26)
      fail($sformatf("REFILL_STATUS %h after SLVERR and DECERR reads, expected 00000026", status));
    registers.check(IRQ_STATUS, 32'h30);
    if (irq !== 1'b1)
      fail("irq low with refill error enabled and set");

    // The faulty beats keep their old bank lines.
    if (!u_memory.error_injected)
      fail("no SLVERR beat was sent");
    error_line = int'((u_memory.error_address - base) / 32) - source_line;
    for (int k = 0; k < 64; k++)
      if (source_line + k < MEMORY_LINES && k != error_line)
        bank_expected[bank_line + k] = u_memory.lines[source_line + k];
    registers.write(IRQ_STATUS, 32'h30);

    // DECERR alone
    refill(0, base + 64'(MEMORY_LINES) * 32, 768, 4, 32'h36);
    registers.write(IRQ_STATUS, 32'h30);

    // error on a write response
    u_memory.clear_counts();
    u_memory.error_write_burst = 0;
    u_memory.error_write_response = 2'b11;
    refill(1, base + 64'(SPARE_LINE) * 32, 0, 32, 32'h36);
    u_memory.error_write_burst = -1;
    registers.write(IRQ_STATUS, 32'h30);

    // an OKAY response with the wrong ID, then the same lines again
    u_memory.clear_counts();
    u_memory.error_id_read_burst = 0;
    refill(0, base + 64'd64 * 32, 768 + 32, 8, 32'h6);
    u_memory.error_id_read_burst = -1;
    refill(0, base + 64'd64 * 32, 768 + 32, 8);
    for (int k = 0; k < 8; k++)
      bank_expected[768 + 32 + k] = u_memory.lines[64 + k];
    u_memory.clear_counts();
    u_memory.error_id_write_burst = 0;
    refill(1, base + 64'(SPARE_LINE) * 32, 768, 4, 32'h6);
    u_memory.error_id_write_burst = -1;
    registers.write(IRQ_STATUS, 32'h30);

    // a good START clears DONE and ERROR
    refill(0, base, 512, 1, 32'h2);
    bank_expected[512] = u_memory.lines[0];
    registers.write(IRQ_STATUS, 32'h30);

    // START while BUSY is ignored
    u_memory.ready_percent = 30;
    u_memory.valid_percent = 30;
    beats = u_memory.read_beats;
    refill_start(0, base + 64'd32 * 32, 600, 200);
    registers.write(REFILL_CTRL, 32'h1);
    refill_wait(status);
    if (status !== 32'h2)
      fail($sformatf("REFILL_STATUS %h after a START while busy", status));
    if (u_memory.read_beats - beats != 200)
      fail($sformatf("a START while busy gave %0d beats, expected 200", u_memory.read_beats - beats));
    for (int k = 0; k < 200; k++)
      bank_expected[512 + ((600 - 512 + k) % 256)] = u_memory.lines[32 + k];
    u_memory.ready_percent = 75;
    u_memory.valid_percent = 75;
    registers.write(IRQ_ENABLE, 32'h0);
    registers.write(IRQ_STATUS, 32'h30);

    u_memory.base_address = 0;
    compare_banks("refill");
  endtask

  // Check a field of a RW register with ones, a random pattern and zero.
  task automatic check_read_write(logic [15:0] address, logic [31:0] mask);
    logic [31:0] pattern;
    pattern = random32();
    registers.write(address, 32'hFFFF_FFFF);
    registers.check(address, mask);
    registers.write(address, pattern);
    registers.check(address, pattern & mask);
    registers.write(address, 32'h0);
    registers.check(address, 32'h0);
  endtask

  // Check that a write leaves a read-only register as it was.
  task automatic check_read_only(logic [15:0] address);
    logic [31:0] previous;
    logic [31:0] rdata;
    bit error;
    registers.read(address, previous);
    registers.access(1, address, ~previous, 3'd2, rdata, error);
    registers.check(address, previous);
  endtask

  task automatic check_irq(logic expected, string what);
    wait_fab(4);
    if (irq !== expected)
      fail($sformatf("irq %b %s", irq, what));
  endtask

  // lists of commands that copy nothing
  localparam int LIST_OF_NOTHING = 64;
  localparam int NOP_LIST = 600;
  localparam int EMPTY_LOAD_LIST = 680;

  // Time a list in core cycles, from its START to its interrupt.
  task automatic timed_list(int engine, int list_line, output longint cycles);
    logic [31:0] status;
    longint start_cycle;
    realtime deadline;
    registers.write(IRQ_ENABLE, 32'(1 << engine));
    registers.write(engine_register(engine, LIST_ADDR), list_line);
    registers.write(engine_register(engine, LIST_LEN), LIST_OF_NOTHING);
    registers.write(engine_register(engine, ENGINE_CTRL), 32'h1);
    start_cycle = core_cycles;
    deadline = $realtime + 10us;
    while (irq !== 1'b1 && $realtime < deadline)
      @(posedge fab_clk);
    cycles = core_cycles - start_cycle;
    if (irq !== 1'b1)
      fail($sformatf("engine %0d: no interrupt for a list at line %0d", engine, list_line));
    registers.read(engine_register(engine, ENGINE_STATUS), status);
    if (status !== {16'h0, 8'(LIST_OF_NOTHING), 8'h02})
      fail($sformatf("engine %0d STATUS %h after the list at line %0d", engine, status, list_line));
    registers.write(engine_register(engine, ENGINE_STATUS), 32'h2);
    registers.write(IRQ_ENABLE, 32'h0);
    registers.write(IRQ_STATUS, 32'h3F);
  endtask

  // test: every register of the map
  task automatic test_registers();
    logic [15:0] unmapped [$];
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] rdata;
    bit error;
    int tags [6];
    logic [31:0] results [6];
    bit errors [6];

    // reset values
    note("reset values");
    registers.check(SCU_ID, {16'h5C00, 8'h00, 8'(lanes)});
    registers.check(IRQ_ENABLE, 32'h0);
    registers.check(IRQ_STATUS, 32'h0);
    registers.check(REFILL_ADDR_LO, 32'h0);
    registers.check(REFILL_ADDR_HI, 32'h0);
    registers.check(REFILL_BANK, 32'h0);
    registers.check(REFILL_COUNT, 32'h0);
    registers.check(REFILL_STATUS, 32'h0);
    registers.check(PLL_DIV, 32'd47);
    registers.check(PLL_CTRL, 32'h0);
    registers.check(PLL_STATUS, 32'h3);
    for (int engine = 0; engine < 4; engine++) begin
      registers.check(engine_register(engine, ENGINE_ID), {16'h5C0E, 8'd4, 8'(lanes)});
      registers.check(engine_register(engine, ENGINE_CTRL), 32'h0);
      registers.check(engine_register(engine, ENGINE_STATUS), 32'h0);
      registers.check(engine_register(engine, LIST_ADDR), 32'h0);
      registers.check(engine_register(engine, LIST_LEN), 32'h0);
      registers.check(engine_register(engine, MATCHES), 32'h0);
      registers.check(engine_register(engine, MATCH_SPAN), 32'h0);
      registers.check(engine_register(engine, OUT_COUNT), 32'h0);
      registers.check(engine_register(engine, READ_LATENCY), 32'h0);
      registers.check(engine_register(engine, 8'h24), 32'h0);
      registers.check(engine_register(engine, 8'hFC), 32'h0);
    end

    // read-write fields
    note("read-write fields");
    check_read_write(IRQ_ENABLE, 32'h3F);
    check_read_write(REFILL_ADDR_LO, 32'hFFFF_FFE0);
    check_read_write(REFILL_ADDR_HI, 32'hFFFF);
    check_read_write(REFILL_BANK, 32'h3FF);
    check_read_write(REFILL_COUNT, 32'h1FF);
    for (int engine = 0; engine < 4; engine++) begin
      check_read_write(engine_register(engine, LIST_ADDR), 32'h3FF);
      check_read_write(engine_register(engine, LIST_LEN), 32'hFF);
    end

    // read-only registers and empty engine offsets
    note("read-only registers");
    check_read_only(SCU_ID);
    check_read_only(REFILL_STATUS);
    for (int engine = 0; engine < 4; engine++) begin
      check_read_only(engine_register(engine, ENGINE_ID));
      check_read_only(engine_register(engine, MATCHES));
      check_read_only(engine_register(engine, MATCH_SPAN));
      check_read_only(engine_register(engine, OUT_COUNT));
      check_read_only(engine_register(engine, READ_LATENCY));
      check_read_only(engine_register(engine, 8'h40));
    end

    // addresses outside the map
    note("unmapped addresses");
    unmapped = '{16'h000C, 16'h0028, 16'h002C, 16'h0080, 16'h00FC, 16'h010C, 16'h0110, 16'h0200,
                 16'h0800, 16'h0FFC, 16'h1400, 16'h1800, 16'h2000, 16'h4000, 16'h8000, 16'hFFFC};
    foreach (unmapped[k]) begin
      registers.read(unmapped[k], value, 1);
      registers.write(unmapped[k], random32(), 1);
    end

    // sizes other than a word, and unaligned words
    note("transfer sizes and alignment");
    registers.write(IRQ_ENABLE, 32'h15);
    for (int size = 0; size < 4; size++) begin
      if (size == 2)
        continue;
      registers.access(0, IRQ_ENABLE, 32'h0, 3'(size), rdata, error);
      if (!error)
        fail($sformatf("read of IRQ_ENABLE with HSIZE %0d answered OKAY", size));
      registers.access(1, IRQ_ENABLE, 32'h2A, 3'(size), rdata, error);
      if (!error)
        fail($sformatf("write to IRQ_ENABLE with HSIZE %0d answered OKAY", size));
    end
    registers.access(1, IRQ_ENABLE + 16'h1, 32'h2A, 3'd2, rdata, error);
    if (!error)
      fail("word write to IRQ_ENABLE + 1 answered OKAY");
    registers.access(1, IRQ_ENABLE + 16'h2, 32'h2A, 3'd2, rdata, error);
    if (!error)
      fail("word write to IRQ_ENABLE + 2 answered OKAY");
    registers.access(0, engine_register(1, LIST_ADDR) + 16'h2, 32'h0, 3'd2, rdata, error);
    if (!error)
      fail("word read of ENGINE1.LIST_ADDR + 2 answered OKAY");
    registers.access(1, engine_register(1, LIST_ADDR) + 16'h3, 32'h155, 3'd2, rdata, error);
    if (!error)
      fail("word write to ENGINE1.LIST_ADDR + 3 answered OKAY");
    registers.access(1, PLL_DIV + 16'h1, 32'd40, 3'd0, rdata, error);
    if (!error)
      fail("byte write to PLL_DIV + 1 answered OKAY");
    registers.check(IRQ_ENABLE, 32'h15);
    registers.check(engine_register(1, LIST_ADDR), 32'h0);
    registers.check(PLL_DIV, 32'd47);

    // IDLE transfers and transfers to another subordinate
    note("IDLE and unselected transfers");
    tags[0] = registers.issue(1, IRQ_ENABLE, 32'h2A, 3'd2, 2'b00, 1);
    tags[1] = registers.issue(1, IRQ_ENABLE, 32'h2A, 3'd2, 2'b10, 0);
    tags[2] = registers.issue(0, SCU_ID, 32'h0, 3'd2, 2'b00, 1);
    for (int k = 0; k < 3; k++)
      registers.wait_result(tags[k], results[k], errors[k]);
    registers.check(IRQ_ENABLE, 32'h15);

    // our transfers right behind another subordinate's wait states
    tags[0] = registers.issue(1, IRQ_ENABLE, 32'h2A, 3'd2, 2'b10, 0);
    tags[1] = registers.issue(1, IRQ_ENABLE, 32'h0C, 3'd2);
    tags[2] = registers.issue(0, IRQ_ENABLE, 32'h0, 3'd2, 2'b10, 0);
    tags[3] = registers.issue(0, IRQ_ENABLE, 32'h0, 3'd2);
    tags[4] = registers.issue(1, IRQ_ENABLE, 32'h3F, 3'd2, 2'b10, 0);
    tags[5] = registers.issue(0, SCU_ID, 32'h0, 3'd2);
    for (int k = 0; k < 6; k++)
      registers.wait_result(tags[k], results[k], errors[k]);
    if (errors[1] || errors[3] || errors[5])
      fail("transfer after another subordinate's wait states answered ERROR");
    if (results[3] !== 32'h0C)
      fail($sformatf("IRQ_ENABLE read behind another subordinate gave %h, expected 0000000c",
                     results[3]));
    if (results[5] !== {16'h5C00, 8'h00, 8'(lanes)})
      fail($sformatf("SCU_ID read behind another subordinate gave %h", results[5]));
    registers.write(IRQ_ENABLE, 32'h15);

    // back-to-back transfers to one address keep their order
    note("back-to-back transfers");
    tags[0] = registers.issue(1, IRQ_ENABLE, 32'h2A, 3'd2);
    tags[1] = registers.issue(0, IRQ_ENABLE, 32'h0, 3'd2);
    tags[2] = registers.issue(1, engine_register(2, LIST_LEN), 32'hA7, 3'd2);
    tags[3] = registers.issue(0, engine_register(2, LIST_LEN), 32'h0, 3'd2);
    tags[4] = registers.issue(0, PLL_DIV, 32'h0, 3'd2);
    tags[5] = registers.issue(1, IRQ_ENABLE, 32'h0, 3'd2);
    for (int k = 0; k < 6; k++) begin
      registers.wait_result(tags[k], results[k], errors[k]);
      if (errors[k])
        fail($sformatf("back-to-back transfer %0d answered ERROR", k));
    end
    if (results[1] !== 32'h2A)
      fail($sformatf("read after write of IRQ_ENABLE gave %h, expected 0000002a", results[1]));
    if (results[3] !== 32'hA7)
      fail($sformatf("read after write of ENGINE2.LIST_LEN gave %h, expected 000000a7", results[3]));
    if (results[4] !== 32'd47)
      fail($sformatf("PLL_DIV read between core accesses gave %h", results[4]));
    registers.check(IRQ_ENABLE, 32'h0);
    registers.write(engine_register(2, LIST_LEN), 32'h0);

    // lists for the status tests
    for (int line = 0; line < 1024; line++) begin
      bank_image[line] = random_line();
      bank_expected[line] = bank_image[line];
    end
    bank_image[10] = nop_command();
    bank_image[11] = 256'h2;
    bank_image[20] = load_command(6, 1, 0, 0);
    for (int k = 0; k < 4; k++)
      bank_image[30 + k] = load_command(k % 4, 256, 256, 0);
    for (int k = 0; k < LIST_OF_NOTHING; k++) begin
      bank_image[NOP_LIST + k] = nop_command();
      bank_image[EMPTY_LOAD_LIST + k] = load_command(random_range(0, 5), 0, random_range(0, 1023),
                                                     random_range(0, 255));
    end
    for (int line = 0; line < 1024; line++)
      bank_expected[line] = bank_image[line];
    load_banks();

    // refill done as a sticky, write-one-to-clear bit
    note("interrupt status");
    registers.check(IRQ_STATUS, 32'h10);
    check_irq(1'b0, "with IRQ_ENABLE clear");
    registers.write(IRQ_ENABLE, 32'h10);
    check_irq(1'b1, "with refill done set and enabled");
    registers.write(IRQ_STATUS, 32'h0);
    registers.check(IRQ_STATUS, 32'h10);
    registers.write(IRQ_STATUS, 32'h2F);
    registers.check(IRQ_STATUS, 32'h10);
    registers.write(IRQ_STATUS, 32'h10);
    registers.check(IRQ_STATUS, 32'h0);
    check_irq(1'b0, "after IRQ_STATUS was cleared");

    // empty lists end at once
    note("engine status");
    registers.write(IRQ_ENABLE, 32'hF);
    for (int engine = 0; engine < 4; engine++) begin
      engine_start(engine, 0, 0);
      engine_wait(engine, status);
      if (status !== 32'h2)
        fail($sformatf("engine %0d STATUS %h after an empty list", engine, status));
    end
    registers.check(IRQ_STATUS, 32'hF);
    check_irq(1'b1, "with every engine done and enabled");
    for (int engine = 0; engine < 4; engine++) begin
      registers.write(engine_register(engine, ENGINE_STATUS), 32'h2);
      registers.check(engine_register(engine, ENGINE_STATUS), 32'h0);
    end
    registers.write(IRQ_STATUS, 32'h5);
    registers.check(IRQ_STATUS, 32'hA);
    registers.write(IRQ_STATUS, 32'hA);
    registers.check(IRQ_STATUS, 32'h0);
    check_irq(1'b0, "after the engine bits were cleared");

    // an unknown op and a bad LOAD target end their lists with ERROR
    engine_start(1, 10, 2);
    engine_wait(1, status);
    if (status !== 32'h0106)
      fail($sformatf("engine 1 STATUS %h after NOP and an unknown op, expected 00000106", status));
    registers.write(engine_register(1, ENGINE_STATUS), 32'h4);
    registers.check(engine_register(1, ENGINE_STATUS), 32'h0102);
    engine_start(2, 20, 1);
    engine_wait(2, status);
    if (status !== 32'h0006)
      fail($sformatf("engine 2 STATUS %h after a LOAD to target 6, expected 00000006", status));

    // START while BUSY is ignored and flagged
    engine_start(0, 30, 4);
    registers.write(engine_register(0, ENGINE_CTRL), 32'h1);
    registers.read(engine_register(0, ENGINE_STATUS), status);
    if ((status & 32'h9) !== 32'h9)
      fail($sformatf("engine 0 STATUS %h after START while busy, expected BUSY and START_IGNORED",
                     status));
    engine_wait(0, status);
    if (status !== 32'h040A)
      fail($sformatf("engine 0 STATUS %h after four LOADs, expected 0000040a", status));
    registers.write(engine_register(0, ENGINE_STATUS), 32'h8);
    registers.check(engine_register(0, ENGINE_STATUS), 32'h0402);
    engine_start(0, 0, 0);
    engine_wait(0, status);
    if (status !== 32'h0002)
      fail($sformatf("engine 0 STATUS %h after an empty list, expected 00000002", status));
    registers.write(IRQ_STATUS, 32'hF);
    registers.write(IRQ_ENABLE, 32'h0);

    // A LOAD of no lines ends as a NOP does. Long lists make one cycle per
    // command stand out from the few cycles that the crossings add.
    note("LOADs of no lines against NOPs");
    for (int engine = 0; engine < 4; engine++) begin
      longint nop_cycles;
      longint load_cycles;
      timed_list(engine, NOP_LIST, nop_cycles);
      timed_list(engine, EMPTY_LOAD_LIST, load_cycles);
      note($sformatf("engine %0d: %0d NOPs in %0d core cycles, as many empty LOADs in %0d", engine,
                     LIST_OF_NOTHING, nop_cycles, load_cycles));
      if (load_cycles > nop_cycles + LIST_OF_NOTHING / 4 || nop_cycles > load_cycles + LIST_OF_NOTHING / 4)
        fail($sformatf("engine %0d: %0d LOADs of no lines took %0d core cycles, %0d NOPs took %0d", engine,
                       LIST_OF_NOTHING, load_cycles, LIST_OF_NOTHING, nop_cycles));
    end

    // nothing to clear in PLL_STATUS
    registers.write(PLL_STATUS, 32'h8);
    registers.check(PLL_STATUS, 32'h3);
    compare_banks("registers");
  endtask

  // Place a fabric reset in the data phase of one transfer, and a write in
  // the first cycle after it.
  task automatic fabric_reset_cut(bit write, logic [15:0] address, logic [31:0] wdata,
                                  logic [15:0] next_address, logic [31:0] next_data);
    int tag;
    int next_tag;
    logic [31:0] rdata;
    bit error;
    realtime deadline;

    u_ahb.foreign_percent = 0;
    u_ahb.gap_percent = 0;
    tag = registers.issue(write, address, wdata);
    deadline = $realtime + 2us;
    while (!(u_ahb.data_valid && u_ahb.data_phase.tag == tag) && $realtime < deadline)
      @(negedge fab_clk);
    @(posedge fab_clk);
    #0.3ns;
    if (registers.completed > tag)
      fail($sformatf("%s of %s ended previous the fabric reset could cut it",
                     write ? "write" : "read", registers.name(address)));
    fab_rst_n = 1'b0;
    wait_fab(10);
    next_tag = registers.issue(1, next_address, next_data);
    @(posedge fab_clk);
    #0.3ns;
    fab_rst_n = 1'b1;
    registers.wait_result(tag, rdata, error);
    if (!error)
      fail($sformatf("%s of %s cut by a fabric reset answered OKAY", write ? "write" : "read",
                     registers.name(address)));
    else
      note($sformatf("%s of %s cut by a fabric reset answered ERROR", write ? "write" : "read",
                     registers.name(address)));
    registers.wait_result(next_tag, rdata, error);
    if (error)
      fail($sformatf("write to %s in the first cycle after a fabric reset answered ERROR",
                     registers.name(next_address)));
    registers.check(next_address, next_data);
    u_ahb.foreign_percent = 10;
    u_ahb.gap_percent = 15;
  endtask

  // Issue a write in the first fabric cycle after a core reset ends; the
  // answer tells whether it may have landed.
  task automatic write_after_core_reset(logic [15:0] address, logic [31:0] data, output bit landed);
    int tag;
    logic [31:0] rdata;
    bit error;
    u_ahb.foreign_percent = 0;
    u_ahb.gap_percent = 0;
    tag = registers.issue(1, address, data);
    registers.wait_result(tag, rdata, error);
    u_ahb.foreign_percent = 10;
    u_ahb.gap_percent = 15;
    landed = !error;
    note($sformatf("write to %s in the first cycle after the core reset answered %s",
                   registers.name(address), error ? "ERROR" : "OKAY"));
  endtask

  task automatic check_core_reset_values(string what);
    registers.check(IRQ_STATUS, 32'h0);
    registers.check(REFILL_STATUS, 32'h0);
    for (int engine = 0; engine < 4; engine++) begin
      registers.check(engine_register(engine, ENGINE_STATUS), 32'h0);
      registers.check(engine_register(engine, LIST_ADDR), 32'h0);
    end
    note($sformatf("core registers at reset values after %s", what));
  endtask

  // Stall one channel until the design holds its VALID, so that a reset finds it high.
  task automatic stall_channel(string channel);
    realtime deadline;
    deadline = $realtime + 5us;
    case (channel)
      "AW": u_memory.hold_aw = 1;
      "W": u_memory.hold_w = 1;
      default: u_memory.hold_ar = 1;
    endcase
    do
      @(posedge axi_aclk);
    while ((channel == "AW" ? axi_awvalid : channel == "W" ? axi_wvalid : axi_arvalid) !== 1'b1 &&
           $realtime < deadline);
    if ($realtime >= deadline)
      fail($sformatf("no %sVALID to stall", channel));
    repeat (random_range(1, 3))
      @(posedge axi_aclk);
    #(random_range(0, 800) * 1ps);
  endtask

  task automatic release_channels();
    u_memory.hold_aw = 0;
    u_memory.hold_w = 0;
    u_memory.hold_ar = 0;
  endtask

  task automatic wait_memory(string what, int read_beats, int write_beats);
    realtime deadline;
    deadline = $realtime + 5us;
    while ((u_memory.read_beats < read_beats || u_memory.write_beats < write_beats) &&
           $realtime < deadline)
      @(posedge fab_clk);
    if ($realtime >= deadline)
      fail($sformatf("no AXI traffic for %s", what));
  endtask

  // Reset the core as soon as the refill's interrupt rises, while the four
  // engines keep the target bank busy. With the core on ref_clk the reset
  // acts a few core cycles after DONE, and every copied line must stay.
  task automatic core_reset_at_refill_done();
    localparam int COMMANDS = 256 + 100;
    localparam int TARGET = 256 + 120;
    localparam int SOURCE = 1024 + 256;
    logic [31:0] status;
    realtime deadline;

    // Move the core to ref_clk by holding the PLL in reset
    registers.write(PLL_CTRL, 32'h1);
    deadline = $realtime + 5us;
    registers.read(PLL_STATUS, status);
    while (status[2:0] !== 3'b000 && $realtime < deadline)
      registers.read(PLL_STATUS, status);
    check_core_period(ref_period_ns, "with the PLL held for the refill reset");

    // Place one long LOAD from bank 1 for each engine
    for (int engine = 0; engine < 4; engine++) begin
      u_memory.lines[SOURCE + engine] = load_command(4, 256, 256, 0);
      bank_expected[COMMANDS + engine] = u_memory.lines[SOURCE + engine];
    end
    refill(0, 64'(SOURCE) * 32, COMMANDS, 4);
    for (int k = 0; k < 8; k++) begin
      u_memory.lines[SOURCE + 8 + k] = random_line();
      bank_expected[TARGET + k] = u_memory.lines[SOURCE + 8 + k];
    end
    registers.write(IRQ_STATUS, 32'h3F);
    registers.write(IRQ_ENABLE, 32'h10);
    u_memory.ready_percent = 100;
    u_memory.valid_percent = 100;
    u_memory.delay_max = 1;

    // Copy eight lines into bank 1 behind the engines' reads
    for (int engine = 0; engine < 4; engine++)
      engine_start(engine, COMMANDS + engine, 1);
    refill_start(0, 64'(SOURCE + 8) * 32, TARGET, 8);
    deadline = $realtime + 20us;
    do begin
      @(posedge fab_clk);
      #1ps;
    end while (irq !== 1'b1 && $realtime < deadline);
    if (irq !== 1'b1)
      fail("no refill interrupt for the reset at DONE");
    core_rst_n = 1'b0;
    note("core reset at the refill interrupt");
    #40ns;
    @(posedge fab_clk);
    #0.3ns;
    core_rst_n = 1'b1;
    wait_core_ready(2000, "the reset at the refill interrupt");

    // Read the copied lines back
    for (int k = 0; k < 8; k++)
      u_memory.lines[SPARE_LINE + k] = ~bank_expected[TARGET + k];
    refill(1, SPARE_ADDRESS, TARGET, 8);
    for (int k = 0; k < 8; k++)
      if (u_memory.lines[SPARE_LINE + k] !== bank_expected[TARGET + k])
        fail($sformatf("bank line %0d lost its refill by a core reset after DONE", TARGET + k));

    // Release the PLL again
    registers.write(PLL_CTRL, 32'h0);
    wait_core_period(4.0 * ref_period_ns / 47, 10000, "after the refill reset");
    registers.check(PLL_STATUS, 32'h3);
    u_memory.ready_percent = 50;
    u_memory.valid_percent = 50;
    u_memory.delay_max = 8;
  endtask

  // test: resets of each domain alone
  // An access in the first cycle after a fabric reset, on a bus whose HREADY
  // comes from another subordinate while this port is in reset, and a
  // register read cut by a fabric reset while the core runs on ref_clk,
  // followed by a START that must take effect exactly once.
  task automatic fabric_reset_first_access();
    int tag;
    int next_tag;
    logic [31:0] rdata;
    logic [31:0] status;
    logic [31:0] value;
    bit error;
    int list_line;
    int twice;

    u_ahb.foreign_percent = 0;
    u_ahb.gap_percent = 0;

    // HREADY held high by the default subordinate through the reset
    note("fabric reset with HREADY high, then an access in the first cycle");
    u_ahb.default_slave = 1;
    for (int hold = 1; hold <= 3; hold++)
      for (int offset = 0; offset < 3; offset++)
        for (int write = 0; write < 2; write++) begin
          wait_fab(20);
          @(posedge fab_clk);
          #0.3ns;
          fab_rst_n = 1'b0;
          wait_fab(hold);
          #(0.1ns + offset * 0.4ns);
          value = 32'(1 + 6 * hold + 2 * offset + write) & 32'h3F;
          fab_rst_n = 1'b1;
          if (write)
            tag = registers.issue(1, IRQ_ENABLE, value);
          else
            tag = registers.issue(0, PLL_DIV, 32'h0);
          registers.wait_result(tag, rdata, error);
          if (error)
            fail($sformatf("%s presented in the first cycle after a fabric reset of %0d cycles answered ERROR",
                           write ? "write to IRQ_ENABLE" : "read of PLL_DIV", hold));
          else if (!write && rdata !== 32'd47)
            fail($sformatf("read of PLL_DIV presented in the first cycle after a fabric reset of %0d cycles gave %h",
                           hold, rdata));
          if (write)
            registers.check(IRQ_ENABLE, value);
        end
    u_ahb.default_slave = 0;
    registers.write(IRQ_ENABLE, 32'h0);

    // another subordinate holds HREADY low through the reset and ends its
    // wait states k cycles after the release
    note("fabric reset in another subordinate's wait states, then an access");
    for (int k = 0; k <= 5; k++)
      for (int hold = 1; hold <= 2; hold++) begin
        wait_fab(20);
        u_ahb.other_wait = 100000;
        u_ahb.foreign_percent = 100;
        tag = registers.issue(0, SCU_ID, 32'h0);
        do begin
          @(negedge fab_clk);
          #0.1ns;
        end while (!(u_ahb.address_valid && u_ahb.address_phase.tag < 0));
        u_ahb.foreign_percent = 0;
        while (!(u_ahb.data_valid && u_ahb.data_phase.tag < 0))
          @(negedge fab_clk);
        @(posedge fab_clk);
        #0.3ns;
        fab_rst_n = 1'b0;
        wait_fab(hold);
        #0.3ns;
        fab_rst_n = 1'b1;
        u_ahb.other_wait = k;
        registers.wait_result(tag, rdata, error);
        if (error || rdata !== {16'h5C00, 8'h00, 8'(lanes)})
          fail($sformatf("read of SCU_ID accepted as another subordinate ended its wait %0d cycles after a fabric reset answered %s %h",
                         k, error ? "ERROR" : "OKAY", rdata));
      end
    u_ahb.other_wait = -1;

    // a read cut by a fabric reset while the core runs on ref_clk, then an
    // engine START in the first cycle after the release
    note("fabric reset during a read on ref_clk, then an engine START");
    registers.write(PLL_CTRL, 32'h1);
    wait_core_period(ref_period_ns, 5000, "with the PLL held in reset");
    list_line = 3 * 256 + 200;
    for (int k = 0; k < 8; k++) begin
      u_memory.lines[3200 + k] = nop_command();
      bank_expected[list_line + k] = nop_command();
    end
    refill(0, 64'd3200 * 32, list_line, 8);
    registers.write(engine_register(0, LIST_ADDR), list_line);
    registers.write(engine_register(0, LIST_LEN), 32'd8);
    twice = 0;
    for (int step = 0; step < 20; step++) begin
      registers.write(engine_register(0, ENGINE_STATUS), 32'hE);
      wait_fab(80);
      tag = registers.issue(0, SCU_ID, 32'h0);
      while (!(u_ahb.data_valid && u_ahb.data_phase.tag == tag))
        @(negedge fab_clk);
      #(step * 1ns);
      fab_rst_n = 1'b0;
      wait_fab(1);
      #0.3ns;
      next_tag = registers.issue(1, engine_register(0, ENGINE_CTRL), 32'h1);
      fab_rst_n = 1'b1;
      registers.wait_result(tag, rdata, error);
      registers.wait_result(next_tag, rdata, error);
      if (error)
        fail("engine START presented in the first cycle after a fabric reset answered ERROR");
      engine_wait(0, status);
      if (status[3])
        twice++;
      if (status !== 32'h0000_0802)
        fail($sformatf("engine 0 STATUS %h after one START of 8 NOPs across a fabric reset %0d ns into a read, expected 00000802",
                       status, step));
    end
    if (twice > 0)
      fail($sformatf("%0d of 20 engine STARTs after a fabric reset that cut a read took effect twice", twice));
    registers.write(engine_register(0, ENGINE_STATUS), 32'hE);
    registers.write(PLL_CTRL, 32'h0);
    wait_core_period(4.0 * ref_period_ns / 47, 10000, "after the PLL left reset");
    registers.check(PLL_STATUS, 32'h3);
    u_ahb.foreign_percent = 10;
    u_ahb.gap_percent = 15;
  endtask

  task automatic test_resets();
    int tag;
    logic [31:0] rdata;
    logic [31:0] status;
    bit error;
    bit landed;

    build_jobs();
    load_banks();
    u_memory.ready_percent = 50;
    u_memory.valid_percent = 50;
    u_memory.delay_max = 8;

    // fabric reset in mid-traffic, with transfers in their data phase
    note("fabric reset during a core register write");
    registers.write(IRQ_ENABLE, 32'h0);
    for (int k = 0; k < 192; k++) begin
      u_memory.lines[1024 + k] = random_line();
      bank_expected[768 + 64 + k] = u_memory.lines[1024 + k];
    end
    refill_start(0, 64'd1024 * 32, 768 + 64, 192);
    start_jobs();
    fabric_reset_cut(1, IRQ_ENABLE, 32'h2A, engine_register(3, LIST_LEN), 32'h5A);
    registers.check(IRQ_ENABLE, 32'h0);
    note("fabric reset during a core register read");
    fabric_reset_cut(0, SCU_ID, 32'h0, engine_register(2, LIST_LEN), 32'h55);
    note("fabric reset during a PLL register read");
    fabric_reset_cut(0, PLL_DIV, 32'h0, engine_register(1, LIST_LEN), 32'h33);
    refill_wait(status);
    if (status !== 32'h2)
      fail($sformatf("REFILL_STATUS %h after a refill across fabric resets", status));
    finish_jobs("across fabric resets");

    // core reset in mid-traffic, with a read in its data phase
    note("core reset in mid-traffic");
    refill_start(1, SPARE_ADDRESS, 64, 192);
    start_jobs();
    wait_memory("the copy out", 0, u_memory.write_beats + 8);
    stall_channel("AW");
    tag = registers.issue(0, SCU_ID, 32'h0);
    while (!(u_ahb.data_valid && u_ahb.data_phase.tag == tag))
      @(negedge fab_clk);
    #(random_range(0, 4000) * 1ps);
    core_rst_n = 1'b0;
    release_channels();
    registers.wait_result(tag, rdata, error);
    if (!error && rdata !== {16'h5C00, 8'h00, 8'(lanes)})
      fail($sformatf("read of SCU_ID cut by a core reset answered OKAY with %h", rdata));
    note($sformatf("read of SCU_ID cut by a core reset answered %s", error ? "ERROR" : "OKAY"));
    wait_core_reset(20, "core_rst_n fell");
    registers.read(SCU_ID, rdata, 1);
    registers.write(IRQ_ENABLE, 32'h3, 1);
    registers.read(engine_register(0, ENGINE_STATUS), rdata, 1);
    registers.check(PLL_DIV, 32'd47);
    check_core_period(4.0 * ref_period_ns / 47, "in a core reset");
    #40ns;
    @(posedge fab_clk);
    #0.3ns;
    core_rst_n = 1'b1;
    write_after_core_reset(IRQ_ENABLE, 32'h3, landed);
    wait_core_ready(2000, "core_rst_n rose");
    registers.check(IRQ_ENABLE, landed ? 32'h3 : 32'h0);
    registers.write(IRQ_ENABLE, 32'h0);
    check_core_reset_values("a core reset");

    note("core reset right after a refill");
    core_reset_at_refill_done();

    fabric_reset_first_access();

    // everything works again
    start_jobs();
    finish_jobs("after a core reset");
    compare_banks("resets");
  endtask

  // Wait until the PLL sequence has ended with the core on CLKOUT.
  task automatic wait_pll_settled(string what, bit expect_switch);
    logic [31:0] status;
    realtime deadline;
    deadline = $realtime + 10us;
    registers.read(PLL_STATUS, status);
    while ((status[2:0] !== 3'b011 || (expect_switch && u_axi_checker.longest_period < 9ns)) &&
           $realtime < deadline)
      registers.read(PLL_STATUS, status);
    if (status[2:0] !== 3'b011)
      fail($sformatf("PLL_STATUS %h 10 us after %s", status, what));
    if (expect_switch && u_axi_checker.longest_period < 9ns)
      fail($sformatf("core clock never moved to ref_clk for %s", what));
  endtask

  task automatic change_divider(int divider, string what);
    u_axi_checker.longest_period = 0;
    registers.write(PLL_DIV, divider);
    wait_pll_settled(what, 1);
    check_core_period(4.0 * ref_period_ns / divider, what);
  endtask

  // test: divider change, lock loss and reference reset
  task automatic test_pll();
    int tag;
    logic [31:0] rdata;
    logic [31:0] status;
    bit error;
    bit landed;

    build_jobs();
    load_banks();
    u_memory.ready_percent = 50;
    u_memory.valid_percent = 50;
    u_memory.delay_max = 8;

    // divider change in mid-traffic
    note("PLL_DIV 40 in mid-traffic");
    for (int k = 0; k < 192; k++) begin
      u_memory.lines[1024 + k] = random_line();
      bank_expected[768 + 64 + k] = u_memory.lines[1024 + k];
    end
    refill_start(0, 64'd1024 * 32, 768 + 64, 192);
    start_jobs();
    wait_memory("the refill", u_memory.read_beats + 16, 0);
    core_must_hold = 1;
    change_divider(40, "PLL_DIV 40");
    refill_wait(status);
    if (status !== 32'h2)
      fail($sformatf("REFILL_STATUS %h after a refill across a DIV change", status));
    finish_jobs("across a DIV change");
    registers.check(PLL_DIV, 32'd40);

    // a second write while the sequence is busy restarts its wait
    note("PLL_DIV 36 while the sequence for 44 is busy");
    u_axi_checker.longest_period = 0;
    registers.write(PLL_DIV, 32'd44);
    begin
      logic [31:0] pll_status;
      registers.read(PLL_STATUS, pll_status);
      if (pll_status[2] !== 1'b1)
        fail($sformatf("PLL_STATUS %h right after a PLL_DIV write, expected sequence busy",
                       pll_status));
    end
    #500ns;
    registers.write(PLL_DIV, 32'd36);
    wait_pll_settled("PLL_DIV 36", 1);
    check_core_period(4.0 * ref_period_ns / 36, "PLL_DIV 36");
    registers.check(PLL_DIV, 32'd36);

    // values above the grade's highest divider and zero are refused
    note("refused PLL_DIV values");
    registers.write(PLL_DIV, 32'(PLL_DIV_MAX + 1), 1);
    registers.write(PLL_DIV, 32'd0, 1);
    registers.write(PLL_DIV, 32'd255, 1);
    registers.check(PLL_DIV, 32'd36);
    registers.check(PLL_STATUS, 32'h3);
    change_divider(47, "PLL_DIV 47");

    // PLL held in reset on request
    note("PLL held in reset by PLL_CTRL");
    registers.write(PLL_CTRL, 32'h1);
    begin
      realtime deadline;
      deadline = $realtime + 5us;
      registers.read(PLL_STATUS, status);
      while (status[2:0] !== 3'b000 && $realtime < deadline)
        registers.read(PLL_STATUS, status);
      if (status[3:0] !== 4'b0000)
        fail($sformatf("PLL_STATUS %h with the PLL held in reset", status));
    end
    check_core_period(ref_period_ns, "with the PLL held in reset");
    registers.check(SCU_ID, {16'h5C00, 8'h00, 8'(lanes)});
    registers.check(PLL_CTRL, 32'h1);
    registers.write(PLL_DIV, 32'd40);
    check_core_period(ref_period_ns, "after a PLL_DIV write with the PLL held in reset");
    // Leave the PLL registers alone until the core is back on CLKOUT, since
    // the switch back must not wait for software to poll PLL_STATUS.
    registers.write(PLL_CTRL, 32'h0);
    wait_core_period(4.0 * ref_period_ns / 40, 10000, "after the PLL left reset");
    registers.check(PLL_STATUS, 32'h3);
    change_divider(47, "PLL_DIV 47");
    core_must_hold = 0;

    // lock loss in mid-traffic
    note("LOCK loss in mid-traffic");
    refill_start(0, 64'd1024 * 32, 768 + 64, 192);
    start_jobs();
    wait_memory("the refill", u_memory.read_beats + 16, 0);
    stall_channel("AR");
    pll_model_pkg::force_unlock = 1'b1;
    note("LOCK forced low");
    wait_core_reset(200, "LOCK fell");
    release_channels();
    registers.read(SCU_ID, rdata, 1);
    registers.read(PLL_STATUS, status);
    if (status[3] !== 1'b1 || status[1:0] !== 2'b00)
      fail($sformatf("PLL_STATUS %h while LOCK is lost, expected lock lost and neither LOCK nor CLKOUT",
                     status));
    #300ns;
    pll_model_pkg::force_unlock = 1'b0;
    wait (axi_aresetn === 1'b1);
    write_after_core_reset(IRQ_ENABLE, 32'h5, landed);
    wait_core_ready(10000, "LOCK returned");
    check_core_period(4.0 * ref_period_ns / 47, "after LOCK returned");
    registers.check(PLL_STATUS, 32'hB);
    registers.write(PLL_STATUS, 32'h8);
    registers.check(PLL_STATUS, 32'h3);
    registers.check(IRQ_ENABLE, landed ? 32'h5 : 32'h0);
    registers.write(IRQ_ENABLE, 32'h0);
    check_core_reset_values("a LOCK loss");

    // reference reset in mid-burst
    note("reference reset in mid-burst");
    core_must_hold = 1;
    change_divider(44, "PLL_DIV 44");
    core_must_hold = 0;
    refill_start(1, SPARE_ADDRESS, 256, 256);
    start_jobs();
    wait_memory("the copy out", 0, u_memory.write_beats + 16);
    while (u_axi_checker.wbeats == 0)
      @(posedge axi_aclk);
    stall_channel("W");
    if (u_axi_checker.wbeats == 0)
      fail("W burst ended before the reference reset");
    ref_rst_n = 1'b0;
    wait_core_reset(100, "ref_rst_n fell");
    release_channels();
    check_core_period(ref_period_ns, "in a reference reset");
    registers.read(PLL_DIV, rdata, 1);
    registers.read(SCU_ID, rdata, 1);
    #100ns;
    @(posedge fab_clk);
    #0.3ns;
    u_ahb.foreign_percent = 0;
    u_ahb.gap_percent = 0;
    ref_rst_n = 1'b1;
    tag = registers.issue(0, PLL_DIV, 32'h0);
    registers.wait_result(tag, rdata, error);
    u_ahb.foreign_percent = 10;
    u_ahb.gap_percent = 15;
    if (!error && rdata !== 32'd47)
      fail($sformatf("PLL_DIV read in the first cycle after a reference reset gave %h", rdata));
    note($sformatf("PLL_DIV read in the first cycle after the reference reset answered %s",
                   error ? "ERROR" : "OKAY"));
    registers.read(SCU_ID, rdata, 1);
    wait (axi_aresetn === 1'b1);
    write_after_core_reset(IRQ_ENABLE, 32'h9, landed);
    wait_core_ready(10000, "the reference reset");
    registers.check(PLL_DIV, 32'd47);
    registers.check(PLL_CTRL, 32'h0);
    registers.check(PLL_STATUS, 32'h3);
    check_core_period(4.0 * ref_period_ns / 47, "after the reference reset");
    registers.check(IRQ_ENABLE, landed ? 32'h9 : 32'h0);
    registers.write(IRQ_ENABLE, 32'h0);
    check_core_reset_values("a reference reset");

    // everything works again
    start_jobs();
    finish_jobs("after the PLL tests");
    compare_banks("pll");
  endtask

  // watchdog
  int timeout_us = 200;
  initial begin
    void'($value$plusargs("timeout_us=%d", timeout_us));
    #(timeout_us * 1us);
    fail($sformatf("watchdog: run not finished after %0d us", timeout_us));
    $display("BENCH FAIL");
    $finish;
  end

  // main sequence
  initial begin
    $timeformat(-9, 3, " ns", 12);
    pll_model_pkg::lock_time_ns = 300;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    random_seed(seed);
    note($sformatf("test %s, seed %0d, ref_clk period %0.3f ns", test_name, seed, ref_period_ns));

    start_up();
    read_lanes();
    case (test_name)
      "workload": test_case(case_name, 1);
      "case": test_case(case_name, 0);
      "latency": test_latency();
      "contention": test_contention();
      "refill": test_refill();
      "registers": test_registers();
      "resets": test_resets();
      "pll": test_pll();
      "engine_cases": test_engine_cases();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_fab(10);
    note($sformatf("%0d ring flits checked, %0d AHB transfers, %0d to another subordinate",
                   u_ring.checked, u_ahb.transfers, u_ahb.foreign_transfers));
    note($sformatf("%0d AXI beats read, %0d written", u_memory.read_beats, u_memory.write_beats));
    note($sformatf("at most %0d read and %0d write bursts outstanding", u_memory.most_reads,
                   u_memory.most_writes));
    if (u_ring.checked < 100)
      fail("ring checker saw too few flits");
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

endmodule
