// BF16 multiplier

module bf16_multiplier (
  input  logic        clk,
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [31:0] product
);

  // unpack operands
  logic [7:0]  a_exponent;
  logic [7:0]  b_exponent;
  logic        a_zero;
  logic        b_zero;
  logic        a_max;
  logic        b_max;
  logic        a_nan;
  logic        b_nan;
  logic        a_inf;
  logic        b_inf;

  assign a_exponent = a[14:7];
  assign b_exponent = b[14:7];
  assign a_zero = ~(|a_exponent);
  assign b_zero = ~(|b_exponent);
  assign a_max = &a_exponent;
  assign b_max = &b_exponent;
  assign a_nan = a_max & (|a[6:0]);
  assign b_nan = b_max & (|b[6:0]);
  assign a_inf = a_max & ~(|a[6:0]);
  assign b_inf = b_max & ~(|b[6:0]);

  // register partial products
  logic [11:0] partial_low;
  logic [11:0] partial_high;
  logic [9:0]  partial_exponent;
  logic        partial_sign;
  logic        partial_nan;
  logic        partial_inf;
  logic        partial_zero;

  always_ff @(posedge clk) begin
    partial_low <= {1'b1, a[6:0]} * {8'd0, b[3:0]};
    partial_high <= {1'b1, a[6:0]} * {5'd0, 1'b1, b[6:4]};
    partial_exponent <= {2'd0, a_exponent} + {2'd0, b_exponent} - 10'd127;
    partial_sign <= a[15] ^ b[15];
    partial_nan <= a_nan | b_nan | (a_inf & b_zero) | (b_inf & a_zero);
    partial_inf <= a_inf | b_inf;
    partial_zero <= a_zero | b_zero;
  end

  // register significand product
  logic [15:0] multiple;
  logic [9:0]  multiple_exponent;
  logic        multiple_sign;
  logic        multiple_nan;
  logic        multiple_inf;
  logic        multiple_zero;

  always_ff @(posedge clk) begin
    multiple <= {4'd0, partial_low} + {partial_high, 4'd0};
    multiple_exponent <= partial_exponent;
    multiple_sign <= partial_sign;
    multiple_nan <= partial_nan;
    multiple_inf <= partial_inf;
    multiple_zero <= partial_zero;
  end

  // normalize by one place
  logic [22:0] fraction;
  logic [9:0]  exponent;

  assign fraction = multiple[15] ? {multiple[14:0], 8'd0} : {multiple[13:0], 9'd0};
  assign exponent = multiple_exponent + {9'd0, multiple[15]};

  // select result
  always_comb begin
    if (multiple_nan) begin
      product = 32'h7FC0_0000;
    end else if (multiple_inf) begin
      product = {multiple_sign, 8'hFF, 23'd0};
    end else if (multiple_zero) begin
      product = {multiple_sign, 31'd0};
    end else if (!exponent[9] && (exponent[8:0] > 9'd254)) begin
      product = {multiple_sign, 8'hFF, 23'd0};
    end else if (exponent[9] || (exponent[8:0] == 9'd0)) begin
      product = {multiple_sign, 31'd0};
    end else begin
      product = {multiple_sign, exponent[7:0], fraction};
    end
  end

endmodule
