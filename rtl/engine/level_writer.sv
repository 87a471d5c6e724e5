// Level writer

module level_writer (
  input  logic         clk,
  input  logic         rst_n,

  // command
  input  logic         run_start,
  input  logic         write_each,
  input  logic [9:0]   out_seg0,
  input  logic [9:0]   out_crd0,
  input  logic [9:0]   out_seg1,
  input  logic [9:0]   out_crd1,

  // coordinate events
  input  logic         outer_valid,
  input  logic [15:0]  outer_coord,
  input  logic         inner_valid,
  input  logic [15:0]  inner_coord,
  input  logic         run_done,

  // flow control and status
  output logic         hold,
  output logic         done,

  // line requests to the bank port
  output logic         req_valid,
  output logic [9:0]   req_addr,
  output logic [255:0] req_data,
  input  logic         req_taken
);

  // Array numbers
  localparam int OUTER_CRD = 0;
  localparam int INNER_SEG = 1;
  localparam int INNER_CRD = 2;
  localparam int ARRAYS = 3;

  // Hold the stream while a full line waits and the next one has reached
  // this level. Up to four events follow a rising hold, and one more passes
  // the hold register, so a line never takes a seventeenth entry.
  localparam logic [4:0] HOLD_LEVEL = 5'd8;

  logic [255:0] fill_line [ARRAYS];
  logic [4:0]   fill_count [ARRAYS];
  logic [255:0] full_line [ARRAYS];
  logic [9:0]   full_addr [ARRAYS];
  logic [ARRAYS-1:0] full_valid;
  logic [9:0]   line_addr [ARRAYS];

  logic [ARRAYS-1:0] entry_valid;
  logic [15:0]  entry_value [ARRAYS];
  logic [ARRAYS-1:0] move;
  logic [ARRAYS-1:0] array_hold;
  logic [255:0] keep_mask [ARRAYS];

  logic         write_each_run;
  logic [15:0]  outer_total;
  logic [15:0]  inner_total;
  logic         flushing;
  logic         arrays_empty;
  logic         outer_seg_pending;
  logic [ARRAYS-1:0] take_full;

  // Count events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_each_run <= 1'b0;
      outer_total <= '0;
      inner_total <= '0;
    end
    else if (run_start) begin
      write_each_run <= write_each;
      outer_total <= '0;
      inner_total <= '0;
    end
    else begin
      if (outer_valid) begin
        outer_total <= outer_total + 16'd1;
      end
      if (inner_valid && write_each_run) begin
        inner_total <= inner_total + 16'd1;
      end
    end
  end

  // Form the entries of this cycle
  // An outer coordinate comes with or after the last inner match of its
  // fiber, so its inner segment entry counts a match of the same cycle.
  assign entry_valid[OUTER_CRD] = outer_valid;
  assign entry_value[OUTER_CRD] = outer_coord;
  assign entry_valid[INNER_SEG] = write_each_run && outer_valid;
  assign entry_value[INNER_SEG] = inner_total + 16'(inner_valid);
  assign entry_valid[INNER_CRD] = write_each_run && inner_valid;
  assign entry_value[INNER_CRD] = inner_coord;

  // Hand a line over once it is full, or partly full at the end
  for (genvar array = 0; array < ARRAYS; array++) begin : gen_array
    assign move[array] = !full_valid[array]
                         && (fill_count[array] == 5'd16
                             || (flushing && fill_count[array] != 5'd0));
    assign array_hold[array] = full_valid[array] && fill_count[array] >= HOLD_LEVEL;

    // Zero the entries after the last one
    for (genvar entry = 0; entry < 16; entry++) begin : gen_mask
      assign keep_mask[array][16*entry+15:16*entry] = {16{fill_count[array] > 5'(entry)}};
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill_count[array] <= '0;
        full_valid[array] <= 1'b0;
      end
      else if (run_start) begin
        fill_count[array] <= (array == INNER_SEG && write_each) ? 5'd1 : 5'd0;
        full_valid[array] <= 1'b0;
      end
      else begin
        if (move[array]) begin
          fill_count[array] <= {4'd0, entry_valid[array]};
        end
        else if (entry_valid[array]) begin
          fill_count[array] <= fill_count[array] + 5'd1;
        end
        if (move[array]) begin
          full_valid[array] <= 1'b1;
        end
        else if (take_full[array]) begin
          full_valid[array] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (run_start) begin
        fill_line[array][15:0] <= '0;
      end
      else if (entry_valid[array]) begin
        // Decode the entry slot. Yosys writes a variable part-select into an
        // array element as an out-of-range select, which Verilator misreads.
        for (int entry = 0; entry < 16; entry++) begin
          if (fill_count[array][3:0] == 4'(entry)) begin
            fill_line[array][16*entry +: 16] <= entry_value[array];
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (move[array]) begin
        full_line[array] <= fill_line[array] & keep_mask[array];
        full_addr[array] <= line_addr[array];
      end
    end
  end

  // Step each array through its bank lines
  always_ff @(posedge clk) begin
    if (run_start) begin
      line_addr[OUTER_CRD] <= out_crd0;
      line_addr[INNER_SEG] <= out_seg1;
      line_addr[INNER_CRD] <= out_crd1;
    end
    else begin
      for (int array = 0; array < ARRAYS; array++) begin
        if (move[array]) begin
          line_addr[array][7:0] <= line_addr[array][7:0] + 8'd1;
        end
      end
    end
  end

  assign hold = |array_hold;

  // Flush and finish with the outer segment line
  assign arrays_empty = fill_count[OUTER_CRD] == 5'd0
                        && fill_count[INNER_SEG] == 5'd0
                        && fill_count[INNER_CRD] == 5'd0
                        && full_valid == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flushing <= 1'b0;
      outer_seg_pending <= 1'b0;
      done <= 1'b0;
    end
    else if (run_start) begin
      flushing <= 1'b0;
      outer_seg_pending <= 1'b0;
      done <= 1'b0;
    end
    else begin
      if (run_done) begin
        flushing <= 1'b1;
      end
      if (flushing && arrays_empty && !outer_seg_pending && !done) begin
        outer_seg_pending <= 1'b1;
      end
      if (req_taken && full_valid == '0 && outer_seg_pending) begin
        outer_seg_pending <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // Offer one line at a time
  always_comb begin
    take_full = '0;
    req_valid = 1'b1;
    req_addr = out_seg0;
    req_data = {224'd0, outer_total, 16'd0};
    if (full_valid[OUTER_CRD]) begin
      take_full[OUTER_CRD] = req_taken;
      req_addr = full_addr[OUTER_CRD];
      req_data = full_line[OUTER_CRD];
    end
    else if (full_valid[INNER_SEG]) begin
      take_full[INNER_SEG] = req_taken;
      req_addr = full_addr[INNER_SEG];
      req_data = full_line[INNER_SEG];
    end
    else if (full_valid[INNER_CRD]) begin
      take_full[INNER_CRD] = req_taken;
      req_addr = full_addr[INNER_CRD];
      req_data = full_line[INNER_CRD];
    end
    else begin
      req_valid = outer_seg_pending;
    end
  end

endmodule
