// Value fetch

module value_fetch #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // issue from co-iteration
  input  logic                 issue_beat,
  input  logic                 issue_match,
  input  logic                 issue_first,
  input  logic                 issue_last,
  input  logic                 issue_a_present,
  input  logic                 issue_b_present,
  input  logic [7:0]           issue_qa,
  input  logic [7:0]           issue_qb,
  input  logic                 issue_inner,
  input  logic [15:0]          issue_inner_coord,
  input  logic                 issue_outer,
  input  logic [15:0]          issue_outer_coord,
  input  logic                 issue_done,

  // value SRAMs
  output logic                 value_a_ce,
  output logic [7:0]           value_a_addr,
  input  logic [16*LANES-1:0]  value_a_rdata,
  output logic                 value_b_ce,
  output logic [7:0]           value_b_addr,
  input  logic [16*LANES-1:0]  value_b_rdata,

  // lane beats
  output logic                 beat_valid,
  output logic                 beat_match,
  output logic                 beat_first,
  output logic                 beat_last,
  output logic [16*LANES-1:0]  beat_a,
  output logic [16*LANES-1:0]  beat_b,

  // coordinate events
  output logic                 inner_valid,
  output logic [15:0]          inner_coord,
  output logic                 outer_valid,
  output logic [15:0]          outer_coord,

  output logic                 run_done
);

  logic        read_beat;
  logic        read_match;
  logic        read_first;
  logic        read_last;
  logic        read_a;
  logic        read_b;
  logic        read_inner;
  logic [15:0] read_inner_coord;
  logic        read_outer;
  logic [15:0] read_outer_coord;
  logic        read_done;

  // Read while the pending item holds its blocks, not only in its issue
  // cycle, so the SRAM pins come straight from flops in co-iteration.
  assign value_a_ce = issue_a_present;
  assign value_a_addr = issue_qa;
  assign value_b_ce = issue_b_present;
  assign value_b_addr = issue_qb;

  // register the issued item
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_beat <= 1'b0;
      read_inner <= 1'b0;
      read_outer <= 1'b0;
      read_done <= 1'b0;
    end else begin
      read_beat <= issue_beat;
      read_inner <= issue_inner;
      read_outer <= issue_outer;
      read_done <= issue_done;
    end
  end

  always_ff @(posedge clk) begin
    read_match <= issue_match;
    read_first <= issue_first;
    read_last <= issue_last;
    read_a <= issue_a_present;
    read_b <= issue_b_present;
    read_inner_coord <= issue_inner_coord;
    read_outer_coord <= issue_outer_coord;
  end

  // register the outputs, an absent operand as zero
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      inner_valid <= 1'b0;
      outer_valid <= 1'b0;
      run_done <= 1'b0;
    end else begin
      beat_valid <= read_beat;
      inner_valid <= read_inner;
      outer_valid <= read_outer;
      run_done <= read_done;
    end
  end

  always_ff @(posedge clk) begin
    beat_match <= read_match;
    beat_first <= read_first;
    beat_last <= read_last;
    beat_a <= read_a ? value_a_rdata : '0;
    beat_b <= read_b ? value_b_rdata : '0;
    inner_coord <= read_inner_coord;
    outer_coord <= read_outer_coord;
  end

endmodule
