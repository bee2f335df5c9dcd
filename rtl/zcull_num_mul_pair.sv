// ============================================================================
// zcull_num_mul_pair.sv
// Both bounds of a converted-value product, one tree
// ============================================================================

// With L the significand of a converted value and i its step to the next
// magnitude, (L_a + i_a)(L_b + i_b) is the lower product plus the addend
// i_b L_a + i_a L_b + i_a i_b. A zero takes L = 2^15 at exponent 1 and no
// step, so its upper end is 2^-126. The addend joins the tree's carry-save
// pair in one more 3:2 row. Both significands at 2^16 give exactly 2^32,
// which is flagged as power because it passes the 32-bit sum. The zero
// flags (exponent field 0) come from the caller, which can form them ahead
// of an operand select.
module zcull_num_mul_pair (
  input  logic [22:0] a,
  input  logic [22:0] b,
  input  logic        a_zero,
  input  logic        b_zero,
  output logic [31:0] low_sum,
  output logic [31:0] low_carry,
  output logic [31:0] high_sum,
  output logic [31:0] high_carry,
  output logic [9:0]  exponent_sum,
  output logic        zero,
  output logic        power
);

  logic [15:0] a_significand;
  logic [15:0] b_significand;
  logic [9:0]  a_exponent;
  logic [9:0]  b_exponent;
  logic [16:0] addend;
  logic [31:0] high_majority;

  assign a_significand = a_zero ? 16'h8000 : {1'b1, a[14:0]};
  assign b_significand = b_zero ? 16'h8000 : {1'b1, b[14:0]};
  assign a_exponent    = a_zero ? 10'd1 : {2'b00, a[22:15]};
  assign b_exponent    = b_zero ? 10'd1 : {2'b00, b[22:15]};

  zcull_num_mul_tree u_tree (
    .multiplicand          (a_significand),
    .multiplicand_exponent (a_exponent),
    .multiplier            (b_significand),
    .multiplier_exponent   (b_exponent),
    .extra                 (1'b0),
    .sum                   (low_sum),
    .carry                 (low_carry),
    .exponent_sum          (exponent_sum)
  );

  assign zero   = a_zero | b_zero;
  assign addend = (b_zero ? 17'd0 : {1'b0, a_significand})
                + (a_zero ? 17'd0 : {1'b0, b_significand})
                + {16'd0, ~a_zero & ~b_zero};
  assign power  = ~a_zero & ~b_zero & (&a[14:0]) & (&b[14:0]);

  assign high_sum      = low_sum ^ low_carry ^ {15'd0, addend};
  assign high_majority = (low_sum & low_carry) | (low_sum & {15'd0, addend}) | (low_carry & {15'd0, addend});
  assign high_carry    = {high_majority[30:0], 1'b0};

endmodule
