// Engine partition

module scu_engine #(
  parameter int LANES = 6
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         csr_valid,
  output logic         csr_ready,
  input  logic         csr_write,
  input  logic [7:0]   csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_rvalid,
  output logic [31:0]  csr_rdata,
  output logic         csr_done,

  output logic         xbar_req_valid,
  input  logic         xbar_req_ready,
  output logic         xbar_req_write,
  output logic [9:0]   xbar_req_addr,
  output logic [255:0] xbar_req_wdata,
  input  logic         xbar_rsp_valid,
  input  logic [255:0] xbar_rsp_rdata,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // Command fields
  // The loader decodes the op and out_val; the rest goes to the stream.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [139:0] command;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         run_start;
  logic         run_hold;
  logic         cmd_union;
  logic [1:0]   cmd_repeat;
  logic         cmd_drop_empty;
  logic         cmd_write_each;
  logic [9:0]   cmd_seg_base0;
  logic [9:0]   cmd_crd_base0;
  logic [9:0]   cmd_seg_base1;
  logic [9:0]   cmd_crd_base1;
  logic [9:0]   cmd_seg_base2;
  logic [9:0]   cmd_crd_base2;
  logic [9:0]   cmd_seg_base3;
  logic [9:0]   cmd_crd_base3;

  // List control
  logic         list_start;
  logic [9:0]   list_addr;
  logic [7:0]   list_len;
  logic         command_done;
  logic         list_end;
  logic         list_error;

  // Statistics
  logic         result_line;
  logic         latency_valid;
  logic [7:0]   latency;

  // Level writer
  logic         writer_hold;
  logic         writer_done;
  logic         writer_valid;
  logic [9:0]   writer_addr;
  logic [255:0] writer_data;
  logic         writer_taken;

  // Local SRAM ports
  logic [5:0]          load_ce;
  logic [7:0]          load_addr;
  // Value blocks use only 16*LANES bits of the load data
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0]        load_wdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0]         chunk_rdata_0;
  logic [63:0]         chunk_rdata_1;
  logic [63:0]         chunk_rdata_2;
  logic [63:0]         chunk_rdata_3;
  logic [16*LANES-1:0] value_a_rdata;
  logic [16*LANES-1:0] value_b_rdata;
  logic                result_ce;
  logic                result_we;
  logic [5:0]          result_addr;
  logic [32*LANES-1:0] result_wdata;
  logic [32*LANES-1:0] result_rdata;

  // Lanes
  logic                lane_enable;
  logic                lane_clk;
  // Only lane 0's valid is used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0]    lane_valid;
  /* verilator lint_on UNUSEDSIGNAL */

  // Stream unit wires
  logic        chunk_ce_0;
  logic [7:0]  chunk_addr_0;
  logic        chunk_ce_1;
  logic [7:0]  chunk_addr_1;
  logic        chunk_ce_2;
  logic [7:0]  chunk_addr_2;
  logic        chunk_ce_3;
  logic [7:0]  chunk_addr_3;

  logic [3:0]  scan_fiber_valid;
  logic [3:0]  scan_fiber_ready;
  logic [39:0] scan_fiber_index;
  logic [3:0]  scan_head_valid;
  logic [3:0]  scan_head_empty;
  logic [3:0]  scan_head_last;
  logic [63:0] scan_head_coord;
  logic [39:0] scan_head_pos;
  logic [3:0]  scan_head_pop;

  logic        issue_beat;
  logic        issue_match;
  logic        issue_first;
  logic        issue_last;
  logic        issue_a_present;
  logic        issue_b_present;
  logic [7:0]  issue_qa;
  logic [7:0]  issue_qb;
  logic        issue_inner;
  logic [15:0] issue_inner_coord;
  logic        issue_outer;
  logic [15:0] issue_outer_coord;
  logic        issue_done;
  logic        step_match;

  logic                value_a_ce;
  logic [7:0]          value_a_addr;
  logic                value_b_ce;
  logic [7:0]          value_b_addr;
  logic                beat_valid;
  logic                beat_match;
  logic                beat_first;
  logic                beat_last;
  logic [16*LANES-1:0] beat_a;
  logic [16*LANES-1:0] beat_b;
  logic                inner_valid;
  logic [15:0]         inner_coord;
  logic                outer_valid;
  logic [15:0]         outer_coord;
  logic                run_done;

  // Scan chains are stitched in layout; test_mode and scan_in have no use
  // in the RTL.
  assign scan_out = '0;

  // Registers
  engine_csr #(
    .LANES (LANES)
  ) u_engine_csr (
    .clk              (clk),
    .rst_n            (rst_n),
    .csr_valid        (csr_valid),
    .csr_ready        (csr_ready),
    .csr_write        (csr_write),
    .csr_addr         (csr_addr),
    .csr_wdata        (csr_wdata),
    .csr_rvalid       (csr_rvalid),
    .csr_rdata        (csr_rdata),
    .csr_done         (csr_done),
    .list_start       (list_start),
    .list_addr        (list_addr),
    .list_len         (list_len),
    .command_done     (command_done),
    .list_end         (list_end),
    .list_error       (list_error),
    .run_start        (run_start),
    .match_beat       (step_match),
    .result_line      (result_line),
    .outer_line_entry (outer_valid),
    .latency_valid    (latency_valid),
    .latency          (latency)
  );

  // Command loader, drain and bank port
  chunk_loader #(
    .LANES (LANES)
  ) u_chunk_loader (
    .clk            (clk),
    .rst_n          (rst_n),
    .list_start     (list_start),
    .list_addr      (list_addr),
    .list_len       (list_len),
    .command_done   (command_done),
    .list_end       (list_end),
    .list_error     (list_error),
    .command        (command),
    .run_start      (run_start),
    .lane_enable    (lane_enable),
    .run_hold       (run_hold),
    .run_done       (run_done),
    .beat_valid     (beat_valid),
    .beat_last      (beat_last),
    .writer_hold    (writer_hold),
    .writer_done    (writer_done),
    .writer_valid   (writer_valid),
    .writer_addr    (writer_addr),
    .writer_data    (writer_data),
    .writer_taken   (writer_taken),
    .load_ce        (load_ce),
    .load_addr      (load_addr),
    .load_wdata     (load_wdata),
    .result_valid   (lane_valid[0]),
    .result_ce      (result_ce),
    .result_we      (result_we),
    .result_addr    (result_addr),
    .result_rdata   (result_rdata),
    .xbar_req_valid (xbar_req_valid),
    .xbar_req_ready (xbar_req_ready),
    .xbar_req_write (xbar_req_write),
    .xbar_req_addr  (xbar_req_addr),
    .xbar_req_wdata (xbar_req_wdata),
    .xbar_rsp_valid (xbar_rsp_valid),
    .xbar_rsp_rdata (xbar_rsp_rdata),
    .result_line    (result_line),
    .latency_valid  (latency_valid),
    .latency        (latency)
  );

  // Split the RUN fields
  assign cmd_union = command[4];
  assign cmd_repeat = command[6:5];
  assign cmd_drop_empty = command[7];
  assign cmd_write_each = command[8];
  assign cmd_seg_base0 = command[19:10];
  assign cmd_crd_base0 = command[29:20];
  assign cmd_seg_base1 = command[39:30];
  assign cmd_crd_base1 = command[49:40];
  assign cmd_seg_base2 = command[59:50];
  assign cmd_crd_base2 = command[69:60];
  assign cmd_seg_base3 = command[79:70];
  assign cmd_crd_base3 = command[89:80];

  // Level scanners
  level_scanner u_level_scanner_0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .run_start   (run_start),
    .seg_base    (cmd_seg_base0),
    .crd_base    (cmd_crd_base0),
    .fiber_valid (scan_fiber_valid[0]),
    .fiber_ready (scan_fiber_ready[0]),
    .fiber_index (scan_fiber_index[9:0]),
    .head_valid  (scan_head_valid[0]),
    .head_empty  (scan_head_empty[0]),
    .head_last   (scan_head_last[0]),
    .head_coord  (scan_head_coord[15:0]),
    .head_pos    (scan_head_pos[9:0]),
    .head_pop    (scan_head_pop[0]),
    .sram_ce     (chunk_ce_0),
    .sram_addr   (chunk_addr_0),
    .sram_rdata  (chunk_rdata_0)
  );

  level_scanner u_level_scanner_1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .run_start   (run_start),
    .seg_base    (cmd_seg_base1),
    .crd_base    (cmd_crd_base1),
    .fiber_valid (scan_fiber_valid[1]),
    .fiber_ready (scan_fiber_ready[1]),
    .fiber_index (scan_fiber_index[19:10]),
    .head_valid  (scan_head_valid[1]),
    .head_empty  (scan_head_empty[1]),
    .head_last   (scan_head_last[1]),
    .head_coord  (scan_head_coord[31:16]),
    .head_pos    (scan_head_pos[19:10]),
    .head_pop    (scan_head_pop[1]),
    .sram_ce     (chunk_ce_1),
    .sram_addr   (chunk_addr_1),
    .sram_rdata  (chunk_rdata_1)
  );

  level_scanner u_level_scanner_2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .run_start   (run_start),
    .seg_base    (cmd_seg_base2),
    .crd_base    (cmd_crd_base2),
    .fiber_valid (scan_fiber_valid[2]),
    .fiber_ready (scan_fiber_ready[2]),
    .fiber_index (scan_fiber_index[29:20]),
    .head_valid  (scan_head_valid[2]),
    .head_empty  (scan_head_empty[2]),
    .head_last   (scan_head_last[2]),
    .head_coord  (scan_head_coord[47:32]),
    .head_pos    (scan_head_pos[29:20]),
    .head_pop    (scan_head_pop[2]),
    .sram_ce     (chunk_ce_2),
    .sram_addr   (chunk_addr_2),
    .sram_rdata  (chunk_rdata_2)
  );

  level_scanner u_level_scanner_3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .run_start   (run_start),
    .seg_base    (cmd_seg_base3),
    .crd_base    (cmd_crd_base3),
    .fiber_valid (scan_fiber_valid[3]),
    .fiber_ready (scan_fiber_ready[3]),
    .fiber_index (scan_fiber_index[39:30]),
    .head_valid  (scan_head_valid[3]),
    .head_empty  (scan_head_empty[3]),
    .head_last   (scan_head_last[3]),
    .head_coord  (scan_head_coord[63:48]),
    .head_pos    (scan_head_pos[39:30]),
    .head_pop    (scan_head_pop[3]),
    .sram_ce     (chunk_ce_3),
    .sram_addr   (chunk_addr_3),
    .sram_rdata  (chunk_rdata_3)
  );

  // Co-iteration
  coiterator u_coiterator (
    .clk               (clk),
    .rst_n             (rst_n),
    .run_start         (run_start),
    .cmd_union         (cmd_union),
    .cmd_repeat        (cmd_repeat),
    .cmd_drop_empty    (cmd_drop_empty),
    .cmd_write_each    (cmd_write_each),
    .hold              (run_hold),
    .fiber_valid       (scan_fiber_valid),
    .fiber_ready       (scan_fiber_ready),
    .fiber_index       (scan_fiber_index),
    .head_valid        (scan_head_valid),
    .head_empty        (scan_head_empty),
    .head_last         (scan_head_last),
    .head_coord        (scan_head_coord),
    .head_pos          (scan_head_pos),
    .head_pop          (scan_head_pop),
    .issue_beat        (issue_beat),
    .issue_match       (issue_match),
    .issue_first       (issue_first),
    .issue_last        (issue_last),
    .issue_a_present   (issue_a_present),
    .issue_b_present   (issue_b_present),
    .issue_qa          (issue_qa),
    .issue_qb          (issue_qb),
    .issue_inner       (issue_inner),
    .issue_inner_coord (issue_inner_coord),
    .issue_outer       (issue_outer),
    .issue_outer_coord (issue_outer_coord),
    .issue_done        (issue_done),
    .step_match        (step_match)
  );

  // Value fetch and output stage
  value_fetch #(
    .LANES (LANES)
  ) u_value_fetch (
    .clk               (clk),
    .rst_n             (rst_n),
    .issue_beat        (issue_beat),
    .issue_match       (issue_match),
    .issue_first       (issue_first),
    .issue_last        (issue_last),
    .issue_a_present   (issue_a_present),
    .issue_b_present   (issue_b_present),
    .issue_qa          (issue_qa),
    .issue_qb          (issue_qb),
    .issue_inner       (issue_inner),
    .issue_inner_coord (issue_inner_coord),
    .issue_outer       (issue_outer),
    .issue_outer_coord (issue_outer_coord),
    .issue_done        (issue_done),
    .value_a_ce        (value_a_ce),
    .value_a_addr      (value_a_addr),
    .value_a_rdata     (value_a_rdata),
    .value_b_ce        (value_b_ce),
    .value_b_addr      (value_b_addr),
    .value_b_rdata     (value_b_rdata),
    .beat_valid        (beat_valid),
    .beat_match        (beat_match),
    .beat_first        (beat_first),
    .beat_last         (beat_last),
    .beat_a            (beat_a),
    .beat_b            (beat_b),
    .inner_valid       (inner_valid),
    .inner_coord       (inner_coord),
    .outer_valid       (outer_valid),
    .outer_coord       (outer_coord),
    .run_done          (run_done)
  );

  // Level writer
  level_writer u_level_writer (
    .clk         (clk),
    .rst_n       (rst_n),
    .run_start   (run_start),
    .write_each  (cmd_write_each),
    .out_seg0    (command[99:90]),
    .out_crd0    (command[109:100]),
    .out_seg1    (command[119:110]),
    .out_crd1    (command[129:120]),
    .outer_valid (outer_valid),
    .outer_coord (outer_coord),
    .inner_valid (inner_valid),
    .inner_coord (inner_coord),
    .run_done    (run_done),
    .hold        (writer_hold),
    .done        (writer_done),
    .req_valid   (writer_valid),
    .req_addr    (writer_addr),
    .req_data    (writer_data),
    .req_taken   (writer_taken)
  );

  // Chunk SRAMs
  // The loader writes them during a LOAD and the scanners read them during
  // a RUN, never both at once.
  sram_256x64 u_chunk_sram_0 (
    .clk   (clk),
    .ce    (load_ce[0] || chunk_ce_0),
    .we    (load_ce[0]),
    .addr  (load_ce[0] ? load_addr : chunk_addr_0),
    .wdata (load_wdata[63:0]),
    .rdata (chunk_rdata_0)
  );

  sram_256x64 u_chunk_sram_1 (
    .clk   (clk),
    .ce    (load_ce[1] || chunk_ce_1),
    .we    (load_ce[1]),
    .addr  (load_ce[1] ? load_addr : chunk_addr_1),
    .wdata (load_wdata[63:0]),
    .rdata (chunk_rdata_1)
  );

  sram_256x64 u_chunk_sram_2 (
    .clk   (clk),
    .ce    (load_ce[2] || chunk_ce_2),
    .we    (load_ce[2]),
    .addr  (load_ce[2] ? load_addr : chunk_addr_2),
    .wdata (load_wdata[63:0]),
    .rdata (chunk_rdata_2)
  );

  sram_256x64 u_chunk_sram_3 (
    .clk   (clk),
    .ce    (load_ce[3] || chunk_ce_3),
    .we    (load_ce[3]),
    .addr  (load_ce[3] ? load_addr : chunk_addr_3),
    .wdata (load_wdata[63:0]),
    .rdata (chunk_rdata_3)
  );

  // Value SRAMs
  sram_256x128 #(
    .LANES (LANES)
  ) u_value_sram_a (
    .clk   (clk),
    .ce    (load_ce[4] || value_a_ce),
    .we    (load_ce[4]),
    .addr  (load_ce[4] ? load_addr : value_a_addr),
    .wdata (load_wdata[16*LANES-1:0]),
    .rdata (value_a_rdata)
  );

  sram_256x128 #(
    .LANES (LANES)
  ) u_value_sram_b (
    .clk   (clk),
    .ce    (load_ce[5] || value_b_ce),
    .we    (load_ce[5]),
    .addr  (load_ce[5] ? load_addr : value_b_addr),
    .wdata (load_wdata[16*LANES-1:0]),
    .rdata (value_b_rdata)
  );

  // Output SRAM
  sram_64x256 #(
    .LANES (LANES)
  ) u_output_sram (
    .clk   (clk),
    .ce    (result_ce),
    .we    (result_we),
    .addr  (result_addr),
    .wdata (result_wdata),
    .rdata (result_rdata)
  );

  // Gate the lane clock outside a RUN
  clock_gate u_lane_clock_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // Value lanes
  // Every lane has the same latency, so lane 0's valid stands for all.
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    value_lane u_value_lane (
      .clk           (lane_clk),
      .rst_n         (rst_n),
      .in_valid      (beat_valid),
      .in_match      (beat_match),
      .in_first      (beat_first),
      .in_last       (beat_last),
      .in_union      (cmd_union),
      .in_write_each (cmd_write_each),
      .in_a          (beat_a[16*lane +: 16]),
      .in_b          (beat_b[16*lane +: 16]),
      .out_valid     (lane_valid[lane]),
      .out_value     (result_wdata[32*lane +: 32])
    );
  end

endmodule
