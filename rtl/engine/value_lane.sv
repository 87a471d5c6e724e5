// Value lane

module value_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_match,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        in_union,
  input  logic        in_write_each,
  input  logic [15:0] in_a,
  input  logic [15:0] in_b,
  output logic        out_valid,
  output logic [31:0] out_value
);

  // A result leaves 13 cycles after its last beat: input register, then
  // three stages each for the product or sum, the accumulate adder, the
  // pair sums and the final sum.

  // register beat
  logic        beat_valid;
  logic        beat_match;
  logic        beat_first;
  logic        beat_last;
  logic        beat_union;
  logic        beat_write_each;
  logic [15:0] beat_a;
  logic [15:0] beat_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_match <= in_match;
    beat_first <= in_first;
    beat_last <= in_last;
    beat_union <= in_union;
    beat_write_each <= in_write_each;
    beat_a <= in_a;
    beat_b <= in_b;
  end

  // count matches within the result
  logic [1:0]  next_slot;
  logic        next_wrapped;
  logic [1:0]  beat_slot;
  logic        beat_wrapped;
  logic [3:0]  beat_place;
  logic [3:0]  beat_pick;
  logic [3:0]  beat_used;

  assign beat_slot = beat_first ? 2'd0 : next_slot;
  assign beat_wrapped = beat_first ? 1'b0 : next_wrapped;
  assign beat_place = 4'd1 << beat_slot;
  assign beat_pick = beat_wrapped ? beat_place : 4'd0;

  always_ff @(posedge clk) begin
    if (beat_valid && beat_match) begin
      next_slot <= beat_slot + 2'd1;
      next_wrapped <= beat_wrapped | (beat_slot == 2'd3);
    end
  end

  // mark partial sums in use after this beat
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      beat_used[j] = beat_wrapped | (beat_slot > 2'(j)) | (beat_match & (beat_slot == 2'(j)));
    end
  end

  // multiply or add the operands
  logic [31:0] union_sum;
  logic [31:0] product;

  fp32_adder u_union_adder (
    .clk (clk),
    .a   ({beat_a, 16'd0}),
    .b   ({beat_b, 16'd0}),
    .sum (union_sum)
  );

  bf16_multiplier u_multiplier (
    .clk     (clk),
    .a       (beat_a),
    .b       (beat_b),
    .product (product)
  );

  // carry control beside the front operation
  logic [1:0]       front_valid;
  logic [1:0]       front_match;
  logic [1:0]       front_last;
  logic [1:0]       front_union;
  logic [1:0]       front_write_each;
  logic [1:0][3:0]  front_place;
  logic [1:0][3:0]  front_pick;
  logic [1:0][3:0]  front_used;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_valid <= 2'd0;
    end else begin
      front_valid <= {front_valid[0], beat_valid};
    end
  end

  always_ff @(posedge clk) begin
    front_match <= {front_match[0], beat_match};
    front_last <= {front_last[0], beat_last};
    front_union <= {front_union[0], beat_union};
    front_write_each <= {front_write_each[0], beat_write_each};
    front_place <= {front_place[0], beat_place};
    front_pick <= {front_pick[0], beat_pick};
    front_used <= {front_used[0], beat_used};
  end

  // register operand
  logic        operand_valid;
  logic        operand_match;
  logic        operand_last;
  logic        operand_write_each;
  logic [3:0]  operand_place;
  logic [3:0]  operand_pick;
  logic [3:0]  operand_used;
  logic [31:0] operand;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= front_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    operand_match <= front_match[1];
    operand_last <= front_last[1];
    operand_write_each <= front_write_each[1];
    operand_place <= front_place[1];
    operand_pick <= front_pick[1];
    operand_used <= front_used[1];
    operand <= front_union[1] ? union_sum : product;
  end

  // pick partial sum or its starting zero
  logic [3:0][31:0] partial;
  logic [31:0]      addend;
  logic [31:0]      accumulated;

  // Each partial sum starts at +0. Write each adds -0 instead, which
  // passes every value through unchanged, including -0.
  always_comb begin
    addend = {operand_write_each, 31'd0};
    for (int j = 0; j < 4; j++) begin
      addend = addend | (operand_pick[j] ? partial[j] : 32'd0);
    end
  end

  fp32_adder u_accumulate_adder (
    .clk (clk),
    .a   (addend),
    .b   (operand),
    .sum (accumulated)
  );

  // carry control beside the accumulate adder
  logic [1:0]       accumulate_valid;
  logic [1:0]       accumulate_match;
  logic [1:0]       accumulate_last;
  logic [1:0]       accumulate_write_each;
  logic [1:0][3:0]  accumulate_place;
  logic [1:0][3:0]  accumulate_used;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulate_valid <= 2'd0;
    end else begin
      accumulate_valid <= {accumulate_valid[0], operand_valid};
    end
  end

  always_ff @(posedge clk) begin
    accumulate_match <= {accumulate_match[0], operand_match};
    accumulate_last <= {accumulate_last[0], operand_last};
    accumulate_write_each <= {accumulate_write_each[0], operand_write_each};
    accumulate_place <= {accumulate_place[0], operand_place};
    accumulate_used <= {accumulate_used[0], operand_used};
  end

  // write partial sums
  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (accumulate_valid[1] && accumulate_match[1] && accumulate_place[1][j]) begin
        partial[j] <= accumulated;
      end
    end
  end

  // take partial sums at the end of a result
  logic        combine_valid;
  logic        combine_write_each;
  logic [3:0]  combine_used;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      combine_valid <= 1'b0;
    end else begin
      combine_valid <= accumulate_valid[1] & accumulate_last[1];
    end
  end

  always_ff @(posedge clk) begin
    combine_write_each <= accumulate_write_each[1];
    combine_used <= accumulate_used[1];
  end

  // The next result writes its first partial sum one cycle after this read,
  // so the four sums are read here and never held.
  logic [3:0][31:0] term;
  logic [31:0]      low_sum;
  logic [31:0]      high_sum;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      term[j] = combine_used[j] ? partial[j] : {combine_write_each, 31'd0};
    end
  end

  fp32_adder u_low_adder (
    .clk (clk),
    .a   (term[0]),
    .b   (term[1]),
    .sum (low_sum)
  );

  fp32_adder u_high_adder (
    .clk (clk),
    .a   (term[2]),
    .b   (term[3]),
    .sum (high_sum)
  );

  // register pair sums
  logic [1:0]  pair_delay;
  logic        pair_valid;
  logic [31:0] pair_low;
  logic [31:0] pair_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_delay <= 2'd0;
      pair_valid <= 1'b0;
    end else begin
      pair_delay <= {pair_delay[0], combine_valid};
      pair_valid <= pair_delay[1];
    end
  end

  always_ff @(posedge clk) begin
    pair_low <= low_sum;
    pair_high <= high_sum;
  end

  // add pair sums
  logic [31:0] final_sum;
  logic [1:0]  final_delay;

  fp32_adder u_final_adder (
    .clk (clk),
    .a   (pair_low),
    .b   (pair_high),
    .sum (final_sum)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      final_delay <= 2'd0;
      out_valid <= 1'b0;
    end else begin
      final_delay <= {final_delay[0], pair_valid};
      out_valid <= final_delay[1];
    end
  end

  always_ff @(posedge clk) begin
    out_value <= final_sum;
  end

endmodule
