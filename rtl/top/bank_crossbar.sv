// Crossbar from the engines and the refill engine to the banks

module bank_crossbar (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [4:0]        req_valid,
  output logic [4:0]        req_ready,
  input  logic [4:0]        req_write,
  input  logic [4:0][9:0]   req_addr,
  input  logic [4:0][255:0] req_wdata,
  output logic [4:0]        rsp_valid,
  output logic [4:0][255:0] rsp_rdata,

  output logic [3:0]        bank_ce,
  output logic [3:0]        bank_we,
  output logic [3:0][7:0]   bank_addr,
  output logic [3:0][255:0] bank_wdata,
  input  logic [3:0][255:0] bank_rdata
);

  localparam int REQUESTERS = 5;
  localparam int BANKS = 4;

  logic [BANKS-1:0][REQUESTERS-1:0]                  priority_mask;
  logic [BANKS-1:0][REQUESTERS-1:0][REQUESTERS-1:0]  ahead;
  logic [BANKS-1:0][REQUESTERS-1:0]                  grant;

  // request register: each requester's fields, and the grant of each bank
  logic [REQUESTERS-1:0]            request_write;
  logic [REQUESTERS-1:0][7:0]       request_line;
  logic [REQUESTERS-1:0][255:0]     request_wdata;
  logic [BANKS-1:0]                 accepted_valid;
  logic [BANKS-1:0]                 accepted_write;
  logic [BANKS-1:0][REQUESTERS-1:0] accepted_owner;
  logic [BANKS-1:0][7:0]            accepted_line;
  logic [BANKS-1:0][255:0]          accepted_wdata;

  // read in the SRAM, then bank output register
  logic [BANKS-1:0]                 sram_read;
  logic [BANKS-1:0][REQUESTERS-1:0] sram_owner;
  logic [BANKS-1:0]                 output_valid;
  logic [BANKS-1:0][REQUESTERS-1:0] output_owner;
  logic [BANKS-1:0][255:0]          output_data;

  logic [REQUESTERS-1:0][BANKS-1:0] response_select;
  logic [REQUESTERS-1:0][255:0]     response_data;

  // Rank the requesters of each bank from the registered priority, so that
  // the ready path from the engines sees only an address compare and an OR.
  for (genvar b = 0; b < BANKS; b++) begin : g_rank
    for (genvar r = 0; r < REQUESTERS; r++) begin : g_requester
      for (genvar j = 0; j < REQUESTERS; j++) begin : g_other
        if (j == r) begin : g_self
          assign ahead[b][r][j] = 1'b0;
        end
        else begin : g_order
          assign ahead[b][r][j] = (priority_mask[b][j] & ~priority_mask[b][r]) | ((priority_mask[b][j] == priority_mask[b][r]) & (j < r));
        end
      end
    end
  end

  // Accept a request only in the cycle its bank grants it
  for (genvar r = 0; r < REQUESTERS; r++) begin : g_arbitrate
    logic [REQUESTERS-1:0] same_bank;

    for (genvar j = 0; j < REQUESTERS; j++) begin : g_compare
      assign same_bank[j] = req_valid[j] & (req_addr[j][9:8] == req_addr[r][9:8]);
    end

    assign req_ready[r] = req_valid[r] & ((ahead[req_addr[r][9:8]][r] & same_bank) == '0);
  end

  // Register every request as it stands, beside the grant, and select the
  // granted one after the registers, so that the arbitration reaches only
  // the grant flops and not the 256-bit select.
  always_ff @(posedge clk) begin
    request_write <= req_write;
    for (int r = 0; r < REQUESTERS; r++) begin
      request_line[r] <= req_addr[r][7:0];
      request_wdata[r] <= req_wdata[r];
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [REQUESTERS-1:0] after_grant;

    for (genvar r = 0; r < REQUESTERS; r++) begin : g_grant
      assign grant[b][r] = req_ready[r] & (req_addr[r][9:8] == 2'(b));
    end

    // Put the last winner at the back of the queue
    always_comb begin
      after_grant = '0;
      for (int r = 1; r < REQUESTERS; r++) begin
        after_grant[r] = after_grant[r-1] | grant[b][r-1];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        priority_mask[b] <= '0;
      end
      else if (grant[b] != '0) begin
        priority_mask[b] <= after_grant;
      end
    end

    // Step the bank pipeline
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        accepted_owner[b] <= '0;
        sram_read[b] <= 1'b0;
        output_valid[b] <= 1'b0;
      end
      else begin
        accepted_owner[b] <= grant[b];
        sram_read[b] <= accepted_valid[b] & ~accepted_write[b];
        output_valid[b] <= sram_read[b];
      end
    end

    // Select the granted request from the request registers
    always_comb begin
      accepted_write[b] = 1'b0;
      accepted_line[b] = '0;
      accepted_wdata[b] = '0;
      for (int r = 0; r < REQUESTERS; r++) begin
        accepted_write[b] = accepted_write[b] | (accepted_owner[b][r] & request_write[r]);
        accepted_line[b] = accepted_line[b] | ({8{accepted_owner[b][r]}} & request_line[r]);
        accepted_wdata[b] = accepted_wdata[b] | ({256{accepted_owner[b][r]}} & request_wdata[r]);
      end
    end

    assign accepted_valid[b] = accepted_owner[b] != '0;

    always_ff @(posedge clk) begin
      sram_owner[b] <= accepted_owner[b];
      output_owner[b] <= sram_owner[b];
      if (sram_read[b]) begin
        output_data[b] <= bank_rdata[b];
      end
    end

    assign bank_ce[b] = accepted_valid[b];
    assign bank_we[b] = accepted_write[b];
    assign bank_addr[b] = accepted_line[b];
    assign bank_wdata[b] = accepted_wdata[b];
  end

  for (genvar r = 0; r < REQUESTERS; r++) begin : g_requester
    for (genvar b = 0; b < BANKS; b++) begin : g_select
      assign response_select[r][b] = output_valid[b] & output_owner[b][r];
    end

    // Route read data to the response register near the requester
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rsp_valid[r] <= 1'b0;
      end
      else begin
        rsp_valid[r] <= response_select[r] != '0;
      end
    end

    always_comb begin
      response_data[r] = '0;
      for (int b = 0; b < BANKS; b++) begin
        response_data[r] = response_data[r] | ({256{response_select[r][b]}} & output_data[b]);
      end
    end

    always_ff @(posedge clk) begin
      if (response_select[r] != '0) begin
        rsp_rdata[r] <= response_data[r];
      end
    end
  end

endmodule
