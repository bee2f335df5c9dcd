// ============================================================================
// zcull_num_rcp_remainder.sv
// Remainder check of the quotient estimate
// ============================================================================

// test = (estimate + 1) x divisor - 1, modulo 2^18. It equals
// divisor - 1 - (2^31 - estimate x divisor), whose magnitude stays below
// 2^17, so bit 17 is set exactly when the estimate is one too small.
module zcull_num_rcp_remainder (
  input  logic [16:0] estimate,
  input  logic [16:0] divisor,
  output logic [17:0] test
);

  logic [18:0][17:0] rows;
  logic [17:0]       sum;
  logic [17:0]       carry;

  for (genvar row = 0; row < 17; row++) begin : g_row
    assign rows[row] = estimate[row] ? ({1'b0, divisor} << row) : 18'd0;
  end

  assign rows[17] = {1'b0, divisor};
  assign rows[18] = 18'h3ffff;

  zcull_num_csa_tree #(
    .ROWS  (19),
    .WIDTH (18)
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

  assign test = sum + carry;

endmodule
