// Core register file

module scu_regs (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             req_valid,
  input  logic             req_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [12:0]      req_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]      req_wdata,
  output logic             rsp_valid,
  output logic             rsp_error,
  output logic [31:0]      rsp_rdata,

  output logic [3:0]       csr_valid,
  input  logic [3:0]       csr_accepted,
  output logic [3:0]       csr_write,
  output logic [3:0][7:0]  csr_addr,
  output logic [3:0][31:0] csr_wdata,
  input  logic [3:0]       csr_rvalid,
  input  logic [3:0][31:0] csr_rdata,
  input  logic [3:0]       csr_done,

  output logic             refill_start,
  output logic             refill_direction,
  output logic [42:0]      refill_line_address,
  output logic [9:0]       refill_bank_line,
  output logic [8:0]       refill_count,
  input  logic             refill_busy,
  input  logic             refill_done,
  input  logic             refill_error,
  input  logic [1:0]       refill_first_response,
  input  logic             refill_done_pulse,
  input  logic             refill_error_pulse,

  output logic             irq_level
);

  localparam logic [15:0] SCU_ID_CODE = 16'h5C00;

  localparam logic [3:0] WORD_SCU_ID = 4'd0;
  localparam logic [3:0] WORD_IRQ_ENABLE = 4'd1;
  localparam logic [3:0] WORD_IRQ_STATUS = 4'd2;
  localparam logic [3:0] WORD_ADDR_LO = 4'd4;
  localparam logic [3:0] WORD_ADDR_HI = 4'd5;
  localparam logic [3:0] WORD_BANK = 4'd6;
  localparam logic [3:0] WORD_COUNT = 4'd7;
  localparam logic [3:0] WORD_CTRL = 4'd8;
  localparam logic [3:0] WORD_STATUS = 4'd9;

  typedef enum logic [1:0] {
    IDLE,
    ENGINE_WAIT,
    ENGINE_READ
  } state_t;

  state_t state;

  logic [5:0]  irq_enable;
  logic [5:0]  irq_status;
  logic [26:0] address_low;
  logic [15:0] address_high;
  logic [9:0]  bank_line;
  logic [8:0]  line_count;
  logic        start_q;
  logic        direction_q;
  logic        irq_level_q;
  logic [3:0]  csr_valid_q;
  logic [1:0]  engine;
  logic        id_read;

  logic        engine_access;
  logic [3:0]  word;
  logic        scu_id_read;
  logic        engine_request;
  logic [1:0]  request_engine;
  logic        register_write;
  logic        engine_accepted;
  logic [5:0]  irq_set;
  logic [31:0] register_rdata;

  assign engine_access = req_addr[12];
  assign word = req_addr[5:2];
  assign register_write = req_valid & req_write & ~engine_access;

  // Take LANES for SCU_ID from the ID register of engine 0, so that the two
  // always agree whatever lane count the engine is built with.
  assign scu_id_read = ~engine_access & ~req_write & (word == WORD_SCU_ID);
  assign engine_request = req_valid & (engine_access | scu_id_read);
  assign request_engine = engine_access ? req_addr[9:8] : 2'd0;

  // Read the core registers
  always_comb begin
    unique case (word)
      WORD_IRQ_ENABLE: register_rdata = {26'd0, irq_enable};
      WORD_IRQ_STATUS: register_rdata = {26'd0, irq_status};
      WORD_ADDR_LO: register_rdata = {address_low, 5'd0};
      WORD_ADDR_HI: register_rdata = {16'd0, address_high};
      WORD_BANK: register_rdata = {22'd0, bank_line};
      WORD_COUNT: register_rdata = {23'd0, line_count};
      WORD_STATUS: register_rdata = {26'd0, refill_first_response, 1'b0, refill_error, refill_done, refill_busy};
      default: register_rdata = 32'd0;
    endcase
  end

  // Write the core registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_enable <= '0;
      address_low <= '0;
      address_high <= '0;
      bank_line <= '0;
      line_count <= '0;
      start_q <= 1'b0;
      direction_q <= 1'b0;
    end
    else begin
      start_q <= register_write & (word == WORD_CTRL) & req_wdata[0];
      if (register_write) begin
        unique case (word)
          WORD_IRQ_ENABLE: irq_enable <= req_wdata[5:0];
          WORD_ADDR_LO: address_low <= req_wdata[31:5];
          WORD_ADDR_HI: address_high <= req_wdata[15:0];
          WORD_BANK: bank_line <= req_wdata[9:0];
          WORD_COUNT: line_count <= req_wdata[8:0];
          WORD_CTRL: direction_q <= req_wdata[1];
          default: begin
          end
        endcase
      end
    end
  end

  assign refill_start = start_q;
  assign refill_direction = direction_q;
  assign refill_line_address = {address_high, address_low};
  assign refill_bank_line = bank_line;
  assign refill_count = line_count;

  // Collect interrupt sources, a new event winning over a clear
  assign irq_set = {refill_error_pulse, refill_done_pulse, csr_done};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_level_q <= 1'b0;
    end
    else begin
      if (register_write & (word == WORD_IRQ_STATUS)) begin
        irq_status <= (irq_status & ~req_wdata[5:0]) | irq_set;
      end
      else begin
        irq_status <= irq_status | irq_set;
      end
      irq_level_q <= |(irq_status & irq_enable);
    end
  end

  assign irq_level = irq_level_q;

  // Forward engine window accesses
  // The request leaves as a one-cycle pulse. The register stage in front of
  // each engine holds it until the engine accepts, and the acceptance comes
  // back registered two cycles after the pulse at the earliest.
  assign engine_accepted = csr_accepted[engine];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      csr_valid_q <= '0;
      engine <= '0;
      id_read <= 1'b0;
    end
    else begin
      csr_valid_q <= '0;
      unique case (state)
        IDLE: begin
          if (engine_request) begin
            state <= ENGINE_WAIT;
            engine <= request_engine;
            id_read <= scu_id_read;
            csr_valid_q <= 4'b0001 << request_engine;
          end
        end
        ENGINE_WAIT: begin
          if (engine_accepted) begin
            state <= csr_write[engine] ? IDLE : ENGINE_READ;
          end
        end
        ENGINE_READ: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_engine
    always_ff @(posedge clk) begin
      if ((state == IDLE) & engine_request & (request_engine == 2'(n))) begin
        csr_write[n] <= req_write & engine_access;
        csr_addr[n] <= engine_access ? req_addr[7:0] : 8'd0;
        csr_wdata[n] <= req_wdata;
      end
    end
  end

  assign csr_valid = csr_valid_q;

  // Answer the bridge; an engine that misses its read slot answers ERROR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_error <= 1'b0;
    end
    else begin
      rsp_valid <= (req_valid & ~engine_request) | ((state == ENGINE_WAIT) & engine_accepted & csr_write[engine]) | (state == ENGINE_READ);
      rsp_error <= (state == ENGINE_READ) & ~csr_rvalid[engine];
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid & ~engine_request) begin
      rsp_rdata <= register_rdata;
    end
    else if ((state == ENGINE_READ) & id_read) begin
      rsp_rdata <= {SCU_ID_CODE, 8'd0, csr_rdata[engine][7:0]};
    end
    else if (state == ENGINE_READ) begin
      rsp_rdata <= csr_rdata[engine];
    end
  end

endmodule
