// Register bridge from the fabric domain

module register_bridge #(
  parameter int ADDRESS_WIDTH = 16
) (
  input  logic                     fab_clk,
  input  logic                     fab_rst_n,
  input  logic                     start,
  input  logic                     write,
  input  logic [ADDRESS_WIDTH-1:0] addr,
  input  logic [31:0]              wdata,
  output logic                     done,
  output logic                     error,
  output logic [31:0]              rdata,

  input  logic                     far_clk,
  input  logic                     far_rst_n,
  output logic                     far_valid,
  output logic                     far_write,
  output logic [ADDRESS_WIDTH-1:0] far_addr,
  output logic [31:0]              far_wdata,
  input  logic                     far_done,
  input  logic                     far_error,
  input  logic [31:0]              far_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    PENDING,
    WAIT_ACK
  } fab_state_t;

  fab_state_t fab_state;

  // fabric side
  logic                     request;
  logic                     clear_request;
  logic                     write_q;
  logic [ADDRESS_WIDTH-1:0] addr_q;
  logic [31:0]              wdata_q;
  logic                     done_q;
  logic                     error_q;
  logic                     ack_seen;
  logic                     clear_ack_seen;
  logic                     linked_seen;
  logic                     far_awake_seen;
  logic                     link_up;
  logic                     far_lost;
  logic                     raise_request;

  // far side
  logic                     request_seen;
  logic                     clear_seen;
  logic                     linked;
  logic                     clear_ack;
  logic                     ack;
  logic                     busy;
  logic                     far_quiet;
  logic                     far_error_q;
  logic [31:0]              far_rdata_q;

  sync_2ff u_ack_sync (
    .clk (fab_clk),
    .d   (ack),
    .q   (ack_seen)
  );

  sync_2ff u_clear_ack_sync (
    .clk (fab_clk),
    .d   (clear_ack),
    .q   (clear_ack_seen)
  );

  sync_2ff u_linked_sync (
    .clk (fab_clk),
    .d   (linked),
    .q   (linked_seen)
  );

  sync_2ff u_far_awake_sync (
    .clk (fab_clk),
    .d   (far_rst_n),
    .q   (far_awake_seen)
  );

  // Allow a request only after a clean reset handshake and a low acknowledge
  assign link_up = ~clear_request & ~clear_ack_seen & linked_seen & ~ack_seen;
  assign far_lost = ~clear_request & ~clear_ack_seen & ~linked_seen;

  // Load the access fields with the request, once the far side has
  // finished with any older request, and hold them without reset until the
  // acknowledge. A fabric reset can then leave a request in the far side's
  // synchronizer but never change the fields that it reads. The AHB port
  // keeps the address, and the manager HWDATA, through the wait states.
  assign raise_request = (fab_state == PENDING) & far_awake_seen & link_up;

  always_ff @(posedge fab_clk) begin
    if (raise_request) begin
      write_q <= write;
      addr_q <= addr;
      wdata_q <= wdata;
    end
  end

  // Run the fabric side of the handshake
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      fab_state <= IDLE;
      request <= 1'b0;
      clear_request <= 1'b1;
      done_q <= 1'b0;
      error_q <= 1'b0;
    end
    else begin
      done_q <= 1'b0;
      error_q <= 1'b0;

      if (far_lost) begin
        clear_request <= 1'b1;
      end
      else if (clear_ack_seen) begin
        clear_request <= 1'b0;
      end

      unique case (fab_state)
        IDLE: begin
          if (start & ~far_awake_seen) begin
            done_q <= 1'b1;
            error_q <= 1'b1;
          end
          else if (start) begin
            fab_state <= PENDING;
          end
        end
        PENDING: begin
          if (~far_awake_seen) begin
            done_q <= 1'b1;
            error_q <= 1'b1;
            fab_state <= IDLE;
          end
          else if (raise_request) begin
            request <= 1'b1;
            fab_state <= WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          if (ack_seen) begin
            done_q <= 1'b1;
            error_q <= far_error_q;
            request <= 1'b0;
            fab_state <= IDLE;
          end
          else if (far_lost) begin
            done_q <= 1'b1;
            error_q <= 1'b1;
            request <= 1'b0;
            fab_state <= IDLE;
          end
        end
        default: begin
          fab_state <= IDLE;
        end
      endcase
    end
  end

  assign done = done_q;
  assign error = error_q;
  assign rdata = far_rdata_q;

  sync_2ff u_request_sync (
    .clk (far_clk),
    .d   (request),
    .q   (request_seen)
  );

  sync_2ff u_clear_sync (
    .clk (far_clk),
    .d   (clear_request),
    .q   (clear_seen)
  );

  // Confirm a reset handshake only with no old access left
  assign far_quiet = ~request_seen & ~ack & ~busy;

  // Start an access once per request, only on a linked side
  assign far_valid = request_seen & linked & ~clear_seen & ~ack & ~busy;
  assign far_write = write_q;
  assign far_addr = addr_q;
  assign far_wdata = wdata_q;

  // Run the far side of the handshake
  always_ff @(posedge far_clk) begin
    if (!far_rst_n) begin
      linked <= 1'b0;
      clear_ack <= 1'b0;
      ack <= 1'b0;
      busy <= 1'b0;
    end
    else begin
      if (clear_seen & far_quiet) begin
        linked <= 1'b1;
      end

      clear_ack <= clear_seen & (clear_ack | far_quiet);

      if (far_valid) begin
        busy <= 1'b1;
      end
      else if (far_done) begin
        busy <= 1'b0;
      end

      ack <= (busy & far_done) | (ack & request_seen);
    end
  end

  always_ff @(posedge far_clk) begin
    if (busy & far_done) begin
      far_error_q <= far_error;
      far_rdata_q <= far_rdata;
    end
  end

endmodule
