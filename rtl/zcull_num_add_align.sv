// ============================================================================
// zcull_num_add_align.sv
// Signed add, compare, align and sum
// ============================================================================

// The magnitude holds the exact sum in units of 2^(exponent - 145), less the
// part below bit 0. Sticky is set when that part is not zero.
module zcull_num_add_align (
  input  logic [23:0] a,
  input  logic [23:0] b,
  output logic        sign,
  output logic [7:0]  exponent,
  output logic [19:0] magnitude,
  output logic        sticky
);

  logic [18:0] big_field;
  logic [18:0] aligned;
  logic        subtract;

  zcull_num_add_order u_order (
    .a         (a),
    .b         (b),
    .sign      (sign),
    .exponent  (exponent),
    .big_field (big_field),
    .aligned   (aligned),
    .subtract  (subtract),
    .sticky    (sticky)
  );

  zcull_num_add_sum u_sum (
    .big_field (big_field),
    .aligned   (aligned),
    .subtract  (subtract),
    .sticky    (sticky),
    .magnitude (magnitude)
  );

endmodule
