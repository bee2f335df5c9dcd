// ============================================================================
// zcull_num_mul_tree.sv
// Significand product to carry-save form
// ============================================================================

// Each extra input adds the multiplicand once more, so the product becomes
// multiplicand x (multiplier + extra count). Exponents are biased by 127 for
// a 16-bit significand, and exponent_sum is the exponent of a product whose
// significand sits at bits 30:15.
module zcull_num_mul_tree #(
  parameter int MULTIPLIER_WIDTH = 16,
  parameter int EXTRA            = 0,
  localparam int EXTRA_BITS      = (EXTRA > 0) ? EXTRA : 1
) (
  input  logic [15:0]                 multiplicand,
  input  logic [9:0]                  multiplicand_exponent,
  input  logic [MULTIPLIER_WIDTH-1:0] multiplier,
  input  logic [9:0]                  multiplier_exponent,
  input  logic [EXTRA_BITS-1:0]       extra,
  output logic [31:0]                 sum,
  output logic [31:0]                 carry,
  output logic [9:0]                  exponent_sum
);

  localparam int ROWS = MULTIPLIER_WIDTH + EXTRA;

  logic [ROWS-1:0][31:0] rows;

  // ---------------------------------------------------------------- partial products
  for (genvar row = 0; row < MULTIPLIER_WIDTH; row++) begin : g_row
    assign rows[row] = multiplier[row] ? ({16'd0, multiplicand} << row) : 32'd0;
  end

  for (genvar row = 0; row < EXTRA; row++) begin : g_extra
    assign rows[MULTIPLIER_WIDTH + row] = extra[row] ? {16'd0, multiplicand} : 32'd0;
  end

  // ---------------------------------------------------------------- reduction
  zcull_num_csa_tree #(
    .ROWS  (ROWS),
    .WIDTH (32)
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

  assign exponent_sum = multiplicand_exponent + multiplier_exponent - 10'd127;

endmodule
