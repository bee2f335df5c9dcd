// ============================================================================
// zcull_num_add_sum.sv
// Signed add, sum of the aligned fields
// ============================================================================

// The magnitude holds the exact sum in units of 2^(exponent - 145), less the
// part below bit 0. A subtraction takes sticky as a borrow, so the magnitude
// is then the floor of the exact difference.
module zcull_num_add_sum (
  input  logic [18:0] big_field,
  input  logic [18:0] aligned,
  input  logic        subtract,
  input  logic        sticky,
  output logic [19:0] magnitude
);

  // One adder for both: a subtraction adds the inverted field and one, less
  // the sticky borrow. The carry in rides below bit 0, so no second adder
  // is built for it.
  logic [19:0] addend;
  logic        carry_in;
  logic [20:0] total;

  assign addend    = subtract ? ~{1'b0, aligned} : {1'b0, aligned};
  assign carry_in  = subtract & ~sticky;
  assign total     = {1'b0, big_field, 1'b1} + {addend, carry_in};
  assign magnitude = total[20:1];

endmodule
