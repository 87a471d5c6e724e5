// Sparse tensor coordinate subsystem

module scu (
  input  logic         ref_clk,
  input  logic         fab_clk,
  input  logic         ref_rst_n,
  input  logic         core_rst_n,
  input  logic         fab_rst_n,

  output logic         axi_aclk,
  output logic         axi_aresetn,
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
  output logic         axi_rready,

  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  input  logic [511:0] ring_in_data,
  input  logic [15:0]  ring_in_ctrl,
  output logic [511:0] ring_out_data,
  output logic [15:0]  ring_out_ctrl,

  output logic         irq,

  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0]  scan_out
);

  // clocks and resets
  logic                pll_clkout;
  logic                pll_lock;
  logic [7:0]          pll_div;
  logic                pll_reset;
  logic                core_clk;
  logic                select_pll;
  logic                force_ref;
  logic                on_pll;
  logic                on_ref;
  logic                core_run;
  logic                ref_reset_n;
  logic                fab_reset_n;
  logic                fab_port_reset_n;
  logic                core_reset_source_n;
  logic                core_reset_n;
  logic                core_port_reset_n;

  // register path
  logic                access_write;
  logic [12:0]         access_addr;
  logic [31:0]         access_wdata;
  logic                core_start;
  logic                core_done;
  logic                core_error;
  logic [31:0]         core_rdata;
  logic                pll_start;
  logic                pll_done;
  logic                pll_error;
  logic [31:0]         pll_rdata;
  logic                regs_valid;
  logic                regs_write;
  logic [12:0]         regs_addr;
  logic [31:0]         regs_wdata;
  logic                regs_done;
  logic                regs_error;
  logic [31:0]         regs_rdata;
  logic                pll_regs_valid;
  logic                pll_regs_write;
  logic [1:0]          pll_regs_word;
  logic [31:0]         pll_regs_wdata;
  logic                pll_regs_done;
  logic                pll_regs_error;
  logic [31:0]         pll_regs_rdata;
  logic                irq_level;

  // engine registers, at the register file and at the engines
  logic [3:0]          regs_csr_valid;
  logic [3:0]          regs_csr_accepted;
  logic [3:0]          regs_csr_write;
  logic [3:0][7:0]     regs_csr_addr;
  logic [3:0][31:0]    regs_csr_wdata;
  logic [3:0]          regs_csr_rvalid;
  logic [3:0][31:0]    regs_csr_rdata;
  logic [3:0]          regs_csr_done;
  logic [3:0]          csr_valid;
  logic [3:0]          csr_ready;
  logic [3:0]          csr_write;
  logic [3:0][7:0]     csr_addr;
  logic [3:0][31:0]    csr_wdata;
  logic [3:0]          csr_rvalid;
  logic [3:0][31:0]    csr_rdata;
  logic [3:0]          csr_done;
  logic [3:0]          engine_reset_n;

  // refill control
  logic                refill_start;
  logic                refill_direction;
  logic [42:0]         refill_line_address;
  logic [9:0]          refill_bank_line;
  logic [8:0]          refill_count;
  logic                refill_busy;
  logic                refill_done;
  logic                refill_error;
  logic [1:0]          refill_first_response;
  logic                refill_done_pulse;
  logic                refill_error_pulse;

  // crossbar, requester 4 is the refill engine
  logic [4:0]          xbar_req_valid;
  logic [4:0]          xbar_req_ready;
  logic [4:0]          xbar_req_write;
  logic [4:0][9:0]     xbar_req_addr;
  logic [4:0][255:0]   xbar_req_wdata;
  logic [4:0]          xbar_rsp_valid;
  logic [4:0][255:0]   xbar_rsp_rdata;
  logic [3:0]          bank_ce;
  logic [3:0]          bank_we;
  logic [3:0][7:0]     bank_addr;
  logic [3:0][255:0]   bank_wdata;
  logic [3:0][255:0]   bank_rdata;

  // scan chains through the engines
  logic [4:0][7:0]     scan_chain;

  // ring bus
  logic [527:0]        ring_middle;
  logic [527:0]        ring_last;

  // Synchronize the reference and fabric resets
  reset_sync u_ref_reset_sync (
    .clk       (ref_clk),
    .rst_n_in   (ref_rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (ref_reset_n),
    /* verilator lint_off PINCONNECTEMPTY */
    .rst_n_sync ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  reset_sync u_fab_reset_sync (
    .clk       (fab_clk),
    .rst_n_in   (fab_rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (fab_reset_n),
    .rst_n_sync (fab_port_reset_n)
  );

  // Hold the core in reset while the PLL control keeps it off CLKOUT. The
  // test bypass is built from cells so that test_mode = 1 cuts the reference
  // reset and core_run out of the shift-mode paths, which a merged gate with a
  // consensus term would not.
  logic core_reset_functional_n;
  logic core_reset_select_n;

  AND2x2_ASAP7_75t_R u_core_reset_functional (
    .A (ref_reset_n),
    .B (core_run),
    .Y (core_reset_functional_n)
  );

  OR2x2_ASAP7_75t_R u_core_reset_bypass (
    .A (test_mode),
    .B (core_reset_functional_n),
    .Y (core_reset_select_n)
  );

  AND2x2_ASAP7_75t_R u_core_reset_source (
    .A (core_rst_n),
    .B (core_reset_select_n),
    .Y (core_reset_source_n)
  );

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in   (core_reset_source_n),
    .test_mode  (test_mode),
    .rst_n_out  (core_reset_n),
    .rst_n_sync (core_port_reset_n)
  );

  // PLL and the core clock switch
  analog_pll u_pll (
    .REFCLK (ref_clk),
    .DIV    (pll_div),
    .RESET  (pll_reset),
    .LOCK   (pll_lock),
    .CLKOUT (pll_clkout)
  );

  pll_control u_pll_control (
    .ref_clk    (ref_clk),
    .ref_rst_n  (ref_reset_n),
    .req_valid  (pll_regs_valid),
    .req_write  (pll_regs_write),
    .req_word   (pll_regs_word),
    .req_wdata  (pll_regs_wdata),
    .rsp_valid  (pll_regs_done),
    .rsp_error  (pll_regs_error),
    .rsp_rdata  (pll_regs_rdata),
    .pll_div    (pll_div),
    .pll_reset  (pll_reset),
    .pll_lock   (pll_lock),
    .select_pll (select_pll),
    .force_ref  (force_ref),
    .on_pll     (on_pll),
    .on_ref     (on_ref),
    .core_run   (core_run)
  );

  core_clock_mux u_core_clock_mux (
    .pll_clk    (pll_clkout),
    .ref_clk    (ref_clk),
    .ref_rst_n  (ref_reset_n),
    .test_mode  (test_mode),
    .select_pll (select_pll),
    .force_ref  (force_ref),
    .on_pll     (on_pll),
    .on_ref     (on_ref),
    .core_clk   (core_clk)
  );

  // Forward the core clock and reset to the AXI port
  assign axi_aclk = core_clk;
  assign axi_aresetn = core_port_reset_n;

  // AHB port and the bridges to the core and reference domains
  ahb_port u_ahb_port (
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_reset_n),
    .port_rst_n    (fab_port_reset_n),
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
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .core_start    (core_start),
    .core_done     (core_done),
    .core_error    (core_error),
    .core_rdata    (core_rdata),
    .pll_start     (pll_start),
    .pll_done      (pll_done),
    .pll_error     (pll_error),
    .pll_rdata     (pll_rdata)
  );

  register_bridge #(
    .ADDRESS_WIDTH (13)
  ) u_register_bridge (
    .fab_clk   (fab_clk),
    .fab_rst_n (fab_reset_n),
    .start     (core_start),
    .write     (access_write),
    .addr      (access_addr),
    .wdata     (access_wdata),
    .done      (core_done),
    .error     (core_error),
    .rdata     (core_rdata),
    .far_clk   (core_clk),
    .far_rst_n (core_reset_n),
    .far_valid (regs_valid),
    .far_write (regs_write),
    .far_addr  (regs_addr),
    .far_wdata (regs_wdata),
    .far_done  (regs_done),
    .far_error (regs_error),
    .far_rdata (regs_rdata)
  );

  register_bridge #(
    .ADDRESS_WIDTH (2)
  ) u_pll_bridge (
    .fab_clk   (fab_clk),
    .fab_rst_n (fab_reset_n),
    .start     (pll_start),
    .write     (access_write),
    .addr      (access_addr[3:2]),
    .wdata     (access_wdata),
    .done      (pll_done),
    .error     (pll_error),
    .rdata     (pll_rdata),
    .far_clk   (ref_clk),
    .far_rst_n (ref_reset_n),
    .far_valid (pll_regs_valid),
    .far_write (pll_regs_write),
    .far_addr  (pll_regs_word),
    .far_wdata (pll_regs_wdata),
    .far_done  (pll_regs_done),
    .far_error (pll_regs_error),
    .far_rdata (pll_regs_rdata)
  );

  // Core registers
  scu_regs u_scu_regs (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .req_valid             (regs_valid),
    .req_write             (regs_write),
    .req_addr              (regs_addr),
    .req_wdata             (regs_wdata),
    .rsp_valid             (regs_done),
    .rsp_error             (regs_error),
    .rsp_rdata             (regs_rdata),
    .csr_valid             (regs_csr_valid),
    .csr_accepted          (regs_csr_accepted),
    .csr_write             (regs_csr_write),
    .csr_addr              (regs_csr_addr),
    .csr_wdata             (regs_csr_wdata),
    .csr_rvalid            (regs_csr_rvalid),
    .csr_rdata             (regs_csr_rdata),
    .csr_done              (regs_csr_done),
    .refill_start          (refill_start),
    .refill_direction      (refill_direction),
    .refill_line_address   (refill_line_address),
    .refill_bank_line      (refill_bank_line),
    .refill_count          (refill_count),
    .refill_busy           (refill_busy),
    .refill_done           (refill_done),
    .refill_error          (refill_error),
    .refill_first_response (refill_first_response),
    .refill_done_pulse     (refill_done_pulse),
    .refill_error_pulse    (refill_error_pulse),
    .irq_level             (irq_level)
  );

  // Register the engine register path halfway to each engine
  // A request stays valid here until its engine accepts it, so an engine in
  // reset is asked again in every cycle. The request fields change only at
  // the register file's next request, so they are taken in every cycle.
  // Each engine takes its reset through a register of its own beside it, one
  // core cycle after the rest of the core domain, so that the reset reaches
  // the four engines from four nearby flops. The response flags have no
  // reset: the engine holds its outputs low while in reset, and the core
  // reset lasts at least two cycles, so they are low when it ends.
  for (genvar n = 0; n < 4; n++) begin : g_csr_stage
    always_ff @(posedge core_clk) begin
      engine_reset_n[n] <= core_reset_n;
    end

    always_ff @(posedge core_clk) begin
      if (!core_reset_n) begin
        csr_valid[n] <= 1'b0;
      end
      else begin
        csr_valid[n] <= regs_csr_valid[n] | (csr_valid[n] & ~csr_ready[n]);
      end
    end

    always_ff @(posedge core_clk) begin
      regs_csr_accepted[n] <= csr_valid[n] & csr_ready[n];
      regs_csr_rvalid[n] <= csr_rvalid[n];
      regs_csr_done[n] <= csr_done[n];
      csr_write[n] <= regs_csr_write[n];
      csr_addr[n] <= regs_csr_addr[n];
      csr_wdata[n] <= regs_csr_wdata[n];
      regs_csr_rdata[n] <= csr_rdata[n];
    end
  end

  // Bring the interrupt level to the fabric clock
  sync_2ff u_irq_sync (
    .clk (fab_clk),
    .d   (irq_level),
    .q   (irq)
  );

  // Refill engine on the AXI4 port
  refill_engine u_refill_engine (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .port_rst_n     (core_port_reset_n),
    .start          (refill_start),
    .direction      (refill_direction),
    .line_address   (refill_line_address),
    .bank_line      (refill_bank_line),
    .line_count     (refill_count),
    .busy           (refill_busy),
    .done           (refill_done),
    .error          (refill_error),
    .first_response (refill_first_response),
    .done_pulse     (refill_done_pulse),
    .error_pulse    (refill_error_pulse),
    .xbar_req_valid (xbar_req_valid[4]),
    .xbar_req_ready (xbar_req_ready[4]),
    .xbar_req_write (xbar_req_write[4]),
    .xbar_req_addr  (xbar_req_addr[4]),
    .xbar_req_wdata (xbar_req_wdata[4]),
    .xbar_rsp_valid (xbar_rsp_valid[4]),
    .xbar_rsp_rdata (xbar_rsp_rdata[4]),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_bid        (axi_bid),
    .axi_bresp      (axi_bresp),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_rid        (axi_rid),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready)
  );

  // Crossbar and chunk banks
  bank_crossbar u_bank_crossbar (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .req_valid  (xbar_req_valid),
    .req_ready  (xbar_req_ready),
    .req_write  (xbar_req_write),
    .req_addr   (xbar_req_addr),
    .req_wdata  (xbar_req_wdata),
    .rsp_valid  (xbar_rsp_valid),
    .rsp_rdata  (xbar_rsp_rdata),
    .bank_ce    (bank_ce),
    .bank_we    (bank_we),
    .bank_addr  (bank_addr),
    .bank_wdata (bank_wdata),
    .bank_rdata (bank_rdata)
  );

  sram_256x256 u_bank_0 (
    .clk     (core_clk),
    .ce_in   (bank_ce[0]),
    .we_in   (bank_we[0]),
    .addr_in (bank_addr[0]),
    .wd_in   (bank_wdata[0]),
    .rd_out  (bank_rdata[0])
  );

  sram_256x256 u_bank_1 (
    .clk     (core_clk),
    .ce_in   (bank_ce[1]),
    .we_in   (bank_we[1]),
    .addr_in (bank_addr[1]),
    .wd_in   (bank_wdata[1]),
    .rd_out  (bank_rdata[1])
  );

  sram_256x256 u_bank_2 (
    .clk     (core_clk),
    .ce_in   (bank_ce[2]),
    .we_in   (bank_we[2]),
    .addr_in (bank_addr[2]),
    .wd_in   (bank_wdata[2]),
    .rd_out  (bank_rdata[2])
  );

  sram_256x256 u_bank_3 (
    .clk     (core_clk),
    .ce_in   (bank_ce[3]),
    .we_in   (bank_we[3]),
    .addr_in (bank_addr[3]),
    .wd_in   (bank_wdata[3]),
    .rd_out  (bank_rdata[3])
  );

  // Engines, with chains 0 to 7 passing engines 0 to 3 in order
  assign scan_chain[0] = scan_in[7:0];

  scu_engine u_engine_0 (
    .clk            (core_clk),
    .rst_n          (engine_reset_n[0]),
    .csr_valid      (csr_valid[0]),
    .csr_ready      (csr_ready[0]),
    .csr_write      (csr_write[0]),
    .csr_addr       (csr_addr[0]),
    .csr_wdata      (csr_wdata[0]),
    .csr_rvalid     (csr_rvalid[0]),
    .csr_rdata      (csr_rdata[0]),
    .csr_done       (csr_done[0]),
    .xbar_req_valid (xbar_req_valid[0]),
    .xbar_req_ready (xbar_req_ready[0]),
    .xbar_req_write (xbar_req_write[0]),
    .xbar_req_addr  (xbar_req_addr[0]),
    .xbar_req_wdata (xbar_req_wdata[0]),
    .xbar_rsp_valid (xbar_rsp_valid[0]),
    .xbar_rsp_rdata (xbar_rsp_rdata[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[0]),
    .scan_out       (scan_chain[1])
  );

  scu_engine u_engine_1 (
    .clk            (core_clk),
    .rst_n          (engine_reset_n[1]),
    .csr_valid      (csr_valid[1]),
    .csr_ready      (csr_ready[1]),
    .csr_write      (csr_write[1]),
    .csr_addr       (csr_addr[1]),
    .csr_wdata      (csr_wdata[1]),
    .csr_rvalid     (csr_rvalid[1]),
    .csr_rdata      (csr_rdata[1]),
    .csr_done       (csr_done[1]),
    .xbar_req_valid (xbar_req_valid[1]),
    .xbar_req_ready (xbar_req_ready[1]),
    .xbar_req_write (xbar_req_write[1]),
    .xbar_req_addr  (xbar_req_addr[1]),
    .xbar_req_wdata (xbar_req_wdata[1]),
    .xbar_rsp_valid (xbar_rsp_valid[1]),
    .xbar_rsp_rdata (xbar_rsp_rdata[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[1]),
    .scan_out       (scan_chain[2])
  );

  scu_engine u_engine_2 (
    .clk            (core_clk),
    .rst_n          (engine_reset_n[2]),
    .csr_valid      (csr_valid[2]),
    .csr_ready      (csr_ready[2]),
    .csr_write      (csr_write[2]),
    .csr_addr       (csr_addr[2]),
    .csr_wdata      (csr_wdata[2]),
    .csr_rvalid     (csr_rvalid[2]),
    .csr_rdata      (csr_rdata[2]),
    .csr_done       (csr_done[2]),
    .xbar_req_valid (xbar_req_valid[2]),
    .xbar_req_ready (xbar_req_ready[2]),
    .xbar_req_write (xbar_req_write[2]),
    .xbar_req_addr  (xbar_req_addr[2]),
    .xbar_req_wdata (xbar_req_wdata[2]),
    .xbar_rsp_valid (xbar_rsp_valid[2]),
    .xbar_rsp_rdata (xbar_rsp_rdata[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[2]),
    .scan_out       (scan_chain[3])
  );

  scu_engine u_engine_3 (
    .clk            (core_clk),
    .rst_n          (engine_reset_n[3]),
    .csr_valid      (csr_valid[3]),
    .csr_ready      (csr_ready[3]),
    .csr_write      (csr_write[3]),
    .csr_addr       (csr_addr[3]),
    .csr_wdata      (csr_wdata[3]),
    .csr_rvalid     (csr_rvalid[3]),
    .csr_rdata      (csr_rdata[3]),
    .csr_done       (csr_done[3]),
    .xbar_req_valid (xbar_req_valid[3]),
    .xbar_req_ready (xbar_req_ready[3]),
    .xbar_req_write (xbar_req_write[3]),
    .xbar_req_addr  (xbar_req_addr[3]),
    .xbar_req_wdata (xbar_req_wdata[3]),
    .xbar_rsp_valid (xbar_rsp_valid[3]),
    .xbar_rsp_rdata (xbar_rsp_rdata[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[3]),
    .scan_out       (scan_chain[4])
  );

  // Chains 8 to 11 are stitched in layout
  assign scan_out = {4'd0, scan_chain[4]};

  // Pass the ring bus through exactly two stations
  ring_station u_ring_station_0 (
    .clk      (fab_clk),
    .data_in  ({ring_in_ctrl, ring_in_data}),
    .data_out (ring_middle)
  );

  ring_station u_ring_station_1 (
    .clk      (fab_clk),
    .data_in  (ring_middle),
    .data_out (ring_last)
  );

  assign ring_out_data = ring_last[511:0];
  assign ring_out_ctrl = ring_last[527:512];

endmodule
