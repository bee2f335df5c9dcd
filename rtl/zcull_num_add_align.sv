// ============================================================================
// zcull_num_add_align.sv
// Signed add, compare, align and sum
// ============================================================================

// The magnitude holds the exact sum in units of 2^(exponent - 145), less the
// part below bit 0. Sticky is set when that part is not zero. A subtraction
// takes sticky as a borrow, so the magnitude is then the floor of the exact
// difference.
module zcull_num_add_align (
  input  logic [23:0] a,
  input  logic [23:0] b,
  output logic        sign,
  output logic [7:0]  exponent,
  output logic [19:0] magnitude,
  output logic        sticky
);

  logic        a_nonzero;
  logic        b_nonzero;
  logic [15:0] a_significand;
  logic [15:0] b_significand;
  logic [4:0]  a_zeros;
  logic [4:0]  b_zeros;
  logic        a_larger;
  logic [7:0]  difference;
  logic [15:0] big_significand;
  logic [18:0] big_field;
  logic [18:0] aligned;
  logic        subtract;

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
  // The shift needs only the exponent difference, so both significands are
  // shifted and the magnitude compare picks one afterwards.
  logic        a_exponent_larger;
  logic [18:0] a_aligned;
  logic [18:0] b_aligned;
  logic        a_sticky;
  logic        b_sticky;

  assign a_exponent_larger = a[22:15] >= b[22:15];
  assign difference        = a_exponent_larger ? a[22:15] - b[22:15] : b[22:15] - a[22:15];
  assign a_larger          = {a[22:15], a_significand[14:0]} >= {b[22:15], b_significand[14:0]};
  assign big_significand   = a_larger ? a_significand : b_significand;
  assign sign              = a_larger ? a[23] : b[23];
  assign exponent          = a_larger ? a[22:15] : b[22:15];

  // ---------------------------------------------------------------- align
  // Bits shifted out are not all zero exactly when the shift passes the
  // trailing zeros of the field, so sticky needs no wide shifter.
  assign a_aligned = (difference > 8'd18) ? 19'd0 : ({a_significand, 3'b000} >> difference[4:0]);
  assign b_aligned = (difference > 8'd18) ? 19'd0 : ({b_significand, 3'b000} >> difference[4:0]);
  assign a_sticky  = a_nonzero & ({1'b0, difference} > {4'd0, a_zeros} + 9'd3);
  assign b_sticky  = b_nonzero & ({1'b0, difference} > {4'd0, b_zeros} + 9'd3);

  assign big_field = {big_significand, 3'b000};
  assign aligned   = a_larger ? b_aligned : a_aligned;
  assign sticky    = a_larger ? b_sticky : a_sticky;

  // ---------------------------------------------------------------- sum
  // One adder for both: a subtraction adds the inverted field and one, less
  // the sticky borrow.
  logic [19:0] addend;
  logic        carry_in;

  assign subtract  = a[23] ^ b[23];
  assign addend    = subtract ? ~{1'b0, aligned} : {1'b0, aligned};
  assign carry_in  = subtract & ~sticky;
  assign magnitude = {1'b0, big_field} + addend + {19'd0, carry_in};

endmodule
