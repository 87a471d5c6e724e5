// FP32 adder

module fp32_adder (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // unpack operands
  logic [7:0]  a_exponent;
  logic [7:0]  b_exponent;
  logic        a_normal;
  logic        b_normal;
  logic        a_max;
  logic        b_max;
  logic        a_nan;
  logic        b_nan;
  logic        a_inf;
  logic        b_inf;

  assign a_exponent = a[30:23];
  assign b_exponent = b[30:23];
  assign a_normal = |a_exponent;
  assign b_normal = |b_exponent;
  assign a_max = &a_exponent;
  assign b_max = &b_exponent;
  assign a_nan = a_max & (|a[22:0]);
  assign b_nan = b_max & (|b[22:0]);
  assign a_inf = a_max & ~(|a[22:0]);
  assign b_inf = b_max & ~(|b[22:0]);

  // order by magnitude
  logic        a_larger;
  logic [7:0]  a_minus_b;
  logic [7:0]  b_minus_a;
  logic [7:0]  difference;

  assign a_larger = a[30:0] >= b[30:0];
  assign a_minus_b = a_exponent - b_exponent;
  assign b_minus_a = b_exponent - a_exponent;
  assign difference = a_larger ? a_minus_b : b_minus_a;

  // read subnormals as zeros
  logic [23:0] a_significand;
  logic [23:0] b_significand;

  assign a_significand = a_normal ? {1'b1, a[22:0]} : 24'd0;
  assign b_significand = b_normal ? {1'b1, b[22:0]} : 24'd0;

  // decide special results
  logic        special_nan;
  logic        special_inf;
  logic        inf_sign;

  assign special_nan = a_nan | b_nan | (a_inf & b_inf & (a[31] ^ b[31]));
  assign special_inf = a_inf | b_inf;
  assign inf_sign = a_inf ? a[31] : b[31];

  // align smaller operand
  logic [23:0] larger;
  logic [23:0] smaller;
  logic [4:0]  shift;
  logic [57:0] shifted;

  assign larger = a_larger ? a_significand : b_significand;
  assign smaller = a_larger ? b_significand : a_significand;
  assign shift = (difference > 8'd31) ? 5'd31 : difference[4:0];
  assign shifted = {smaller, 34'd0} >> shift;

  // register first stage
  logic        aligned_subtract;
  logic        aligned_sign;
  logic        aligned_zero_sign;
  logic [7:0]  aligned_exponent;
  logic [23:0] aligned_larger;
  logic [26:0] aligned_smaller;
  logic        aligned_nan;
  logic        aligned_inf;
  logic        aligned_inf_sign;

  always_ff @(posedge clk) begin
    aligned_subtract <= a[31] ^ b[31];
    aligned_sign <= a_larger ? a[31] : b[31];
    aligned_zero_sign <= a[31] & b[31];
    aligned_exponent <= a_larger ? a_exponent : b_exponent;
    aligned_larger <= larger;
    aligned_smaller <= {shifted[57:32], shifted[31] | (|shifted[30:0])};
    aligned_nan <= special_nan;
    aligned_inf <= special_inf;
    aligned_inf_sign <= inf_sign;
  end

  // add magnitudes
  logic [27:0] total;

  assign total = aligned_subtract
               ? {1'b0, aligned_larger, 3'd0} - {1'b0, aligned_smaller}
               : {1'b0, aligned_larger, 3'd0} + {1'b0, aligned_smaller};

  // count leading zeros
  logic [4:0]  leading;

  always_comb begin
    leading = 5'd28;
    for (int i = 0; i < 28; i++) begin
      if (total[i]) begin
        leading = 5'(27 - i);
      end
    end
  end

  // find exponent before rounding
  logic [9:0]  unrounded;

  assign unrounded = {2'd0, aligned_exponent} + 10'd1 - {5'd0, leading};

  // register second stage
  logic [27:0] added_total;
  logic [4:0]  added_leading;
  logic        added_zero;
  logic        added_sign;
  logic        added_zero_sign;
  logic [7:0]  added_exponent;
  logic        added_overflow;
  logic        added_underflow;
  logic        added_nan;
  logic        added_inf;
  logic        added_inf_sign;

  always_ff @(posedge clk) begin
    added_total <= total;
    added_leading <= leading;
    added_zero <= leading == 5'd28;
    added_sign <= aligned_sign;
    added_zero_sign <= aligned_zero_sign;
    added_exponent <= unrounded[7:0];
    added_overflow <= !unrounded[9] && (unrounded[8:0] >= 9'd255);
    added_underflow <= unrounded[9] || (unrounded[8:0] == 9'd0);
    added_nan <= aligned_nan;
    added_inf <= aligned_inf;
    added_inf_sign <= aligned_inf_sign;
  end

  // normalize
  logic [26:0] normal;
  logic [22:0] kept;
  logic        guard;
  logic        sticky;

  assign normal = 27'(added_total << added_leading);
  assign kept = normal[26:4];
  assign guard = normal[3];
  assign sticky = |normal[2:0];

  // round to nearest even
  logic        round_up;
  logic [23:0] rounded;
  logic [7:0]  exponent;

  assign round_up = guard & (sticky | kept[0]);
  assign rounded = {1'b0, kept} + {23'd0, round_up};
  assign exponent = rounded[23] ? added_exponent + 8'd1 : added_exponent;

  // The range checks ignore the rounding carry. A carry from exponent 254
  // leaves 255 with a zero fraction, which is infinity. A sum below 2^-126
  // never rounds, since the operands are normal or zero and such a sum is
  // exact.
  always_comb begin
    if (added_nan) begin
      sum = 32'h7FC0_0000;
    end else if (added_inf) begin
      sum = {added_inf_sign, 8'hFF, 23'd0};
    end else if (added_zero) begin
      sum = {added_zero_sign, 31'd0};
    end else if (added_overflow) begin
      sum = {added_sign, 8'hFF, 23'd0};
    end else if (added_underflow) begin
      sum = {added_sign, 31'd0};
    end else begin
      sum = {added_sign, exponent, rounded[22:0]};
    end
  end

endmodule
