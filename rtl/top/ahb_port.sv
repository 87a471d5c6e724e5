// AHB-Lite register port

module ahb_port (
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        port_rst_n,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic        access_write,
  output logic [12:0] access_addr,
  output logic [31:0] access_wdata,

  output logic        core_start,
  input  logic        core_done,
  input  logic        core_error,
  input  logic [31:0] core_rdata,

  output logic        pll_start,
  input  logic        pll_done,
  input  logic        pll_error,
  input  logic [31:0] pll_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    DECODE,
    WAIT_CORE,
    WAIT_PLL,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t state;

  logic        phase_open;
  logic        readyout_q;
  logic        resp_q;
  logic [31:0] rdata_q;
  logic        write_q;
  logic [15:0] addr_q;
  logic [2:0]  size_q;

  logic        accept;
  logic        accept_q;
  logic [5:0]  word;
  logic        size_ok;
  logic        core_register;
  logic        engine_window;
  logic        pll_register;
  logic        bridge_done;
  logic        bridge_error;
  logic [31:0] bridge_rdata;

  // Track an open data phase without reset. A fabric reset can cut into a
  // transfer that the manager still waits for, and that transfer must end
  // with ERROR once the reset is over. While this port holds HREADY low the
  // phase is taken as open, which also gives the flag a known value after
  // power-up; an ERROR with no data phase open is ignored by the manager.
  always_ff @(posedge fab_clk) begin
    if (ahb_hready) begin
      phase_open <= ahb_hsel & ahb_htrans[1];
    end
    else if (!ahb_hreadyout) begin
      phase_open <= 1'b1;
    end
  end

  // Take every address phase that the bus takes. On a bus with other
  // subordinates HREADY is not this port's HREADYOUT, so a high HREADY ends
  // whichever data phase was open.
  assign accept = ahb_hsel & ahb_htrans[1] & ahb_hready;

  always_ff @(posedge fab_clk) begin
    accept_q <= accept;
    if (accept) begin
      write_q <= ahb_hwrite;
      addr_q <= ahb_haddr;
      size_q <= ahb_hsize;
    end
  end

  // Decode the registered address
  assign word = addr_q[7:2];
  assign size_ok = (size_q == 3'd2) & (addr_q[1:0] == 2'd0);
  assign core_register = (addr_q[15:8] == 8'h00) & ((word <= 6'd2) | ((word >= 6'd4) & (word <= 6'd9)));
  assign engine_window = addr_q[15:10] == 6'b000100;
  assign pll_register = (addr_q[15:8] == 8'h01) & (word <= 6'd2);

  // Hand the access to a bridge in the first data cycle, with HWDATA valid
  assign core_start = (state == DECODE) & size_ok & (core_register | engine_window);
  assign pll_start = (state == DECODE) & size_ok & pll_register;
  assign access_write = write_q;
  assign access_addr = addr_q[12:0];
  assign access_wdata = ahb_hwdata;

  assign bridge_done = (state == WAIT_PLL) ? pll_done : core_done;
  assign bridge_error = (state == WAIT_PLL) ? pll_error : core_error;
  assign bridge_rdata = (state == WAIT_PLL) ? pll_rdata : core_rdata;

  // Sequence the data phase. An address phase taken while the reset
  // synchronizer still holds the port is held in wait states and run once
  // the port leaves reset. It is kept over one more reset edge only, the
  // synchronizer's second, so that an address phase taken deep inside a
  // reset ends with ERROR like any phase that the reset cut.
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      if (ahb_hready) begin
        state <= accept ? HOLD : IDLE;
        readyout_q <= ~accept;
        resp_q <= 1'b0;
      end
      else if ((state == HOLD) & accept_q) begin
        state <= HOLD;
        readyout_q <= 1'b0;
        resp_q <= 1'b0;
      end
      else begin
        state <= phase_open ? ERROR_FIRST : IDLE;
        readyout_q <= ~phase_open;
        resp_q <= phase_open;
      end
    end
    else begin
      unique case (state)
        IDLE, ERROR_SECOND: begin
          state <= accept ? DECODE : IDLE;
          readyout_q <= ~accept;
          resp_q <= 1'b0;
        end
        HOLD: begin
          state <= DECODE;
        end
        DECODE: begin
          if (core_start) begin
            state <= WAIT_CORE;
          end
          else if (pll_start) begin
            state <= WAIT_PLL;
          end
          else begin
            state <= ERROR_FIRST;
            resp_q <= 1'b1;
          end
        end
        WAIT_CORE, WAIT_PLL: begin
          if (bridge_done & bridge_error) begin
            state <= ERROR_FIRST;
            resp_q <= 1'b1;
          end
          else if (bridge_done) begin
            state <= IDLE;
            readyout_q <= 1'b1;
          end
        end
        // A high HREADY here shows that the bus does not wait on this port,
        // so the phase was not its own and the second cycle is left out.
        ERROR_FIRST: begin
          if (ahb_hready) begin
            state <= accept ? DECODE : IDLE;
            readyout_q <= ~accept;
            resp_q <= 1'b0;
          end
          else begin
            state <= ERROR_SECOND;
            readyout_q <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
          readyout_q <= 1'b1;
          resp_q <= 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge fab_clk) begin
    if (bridge_done & ~bridge_error & ~write_q & ((state == WAIT_CORE) | (state == WAIT_PLL))) begin
      rdata_q <= bridge_rdata;
    end
  end

  // Hold HREADYOUT low and HRESP at OKAY from the first moment of a reset,
  // before the synchronous reset has reached the registers.
  assign ahb_hreadyout = readyout_q & port_rst_n;
  assign ahb_hresp = resp_q & port_rst_n;
  assign ahb_hrdata = rdata_q;

endmodule
