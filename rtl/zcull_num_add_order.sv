// ============================================================================
// zcull_num_add_order.sv
// Signed add, compare and align
// ============================================================================

// The larger operand's field and the aligned smaller one, ready for
// zcull_num_add_sum. The field holds the significand in units of
// 2^(exponent - 145), and sticky is set when a bit was shifted out.
module zcull_num_add_order (
  input  logic [23:0] a,
  input  logic [23:0] b,
  output logic        sign,
  output logic [7:0]  exponent,
  output logic [18:0] big_field,
  output logic [18:0] aligned,
  output logic        subtract,
  output logic        sticky
);

  logic        a_nonzero;
  logic        b_nonzero;
  logic [15:0] a_significand;
  logic [15:0] b_significand;
  logic [4:0]  a_zeros;
  logic [4:0]  b_zeros;
  logic        a_larger;
  logic [7:0]  a_over_b;
  logic [7:0]  b_over_a;
  logic [15:0] big_significand;

  // ---------------------------------------------------------------- operands
  assign a_nonzero     = |a[22:15];
  assign b_nonzero     = |b[22:15];
  assign a_significand = a_nonzero ? {1'b1, a[14:0]} : 16'd0;
  assign b_significand = b_nonzero ? {1'b1, b[14:0]} : 16'd0;

  always_comb begin
    a_zeros = 5'd16;
    b_zeros = 5'd16;
    for (int bit_index = 15; bit_index >= 0; bit_index--) begin
      if (a_significand[bit_index]) begin
        a_zeros = 5'(bit_index);
      end
      if (b_significand[bit_index]) begin
        b_zeros = 5'(bit_index);
      end
    end
  end

  // ---------------------------------------------------------------- order by magnitude
  // Each significand is shifted by the exponent difference it has when it is
  // the smaller operand, so no select sits ahead of the shifters. The
  // magnitude compare picks one afterwards, and the shift that was not
  // picked may have wrapped.
  logic [18:0] a_aligned;
  logic [18:0] b_aligned;
  logic        a_sticky;
  logic        b_sticky;

  assign a_over_b        = a[22:15] - b[22:15];
  assign b_over_a        = b[22:15] - a[22:15];
  assign a_larger        = {a[22:15], a_significand[14:0]} >= {b[22:15], b_significand[14:0]};
  assign big_significand = a_larger ? a_significand : b_significand;
  assign sign            = a_larger ? a[23] : b[23];
  assign exponent        = a_larger ? a[22:15] : b[22:15];

  // ---------------------------------------------------------------- align
  // Bits shifted out are not all zero exactly when the shift passes the
  // trailing zeros of the field, so sticky needs no wide shifter.
  assign a_aligned = (b_over_a > 8'd18) ? 19'd0 : ({a_significand, 3'b000} >> b_over_a[4:0]);
  assign b_aligned = (a_over_b > 8'd18) ? 19'd0 : ({b_significand, 3'b000} >> a_over_b[4:0]);
  assign a_sticky  = a_nonzero & ({1'b0, b_over_a} > {4'd0, a_zeros} + 9'd3);
  assign b_sticky  = b_nonzero & ({1'b0, a_over_b} > {4'd0, b_zeros} + 9'd3);

  assign big_field = {big_significand, 3'b000};
  assign aligned   = a_larger ? b_aligned : a_aligned;
  assign sticky    = a_larger ? b_sticky : a_sticky;
  assign subtract  = a[23] ^ b[23];

endmodule
