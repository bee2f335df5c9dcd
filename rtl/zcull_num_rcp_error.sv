// ============================================================================
// zcull_num_rcp_error.sv
// Newton step, 2 - x y0 in fixed point
// ============================================================================

// Returns 2^26 - divisor x seed. The product is subtracted inside the tree
// by summing inverted rows and adding back one per row.
module zcull_num_rcp_error (
  input  logic [16:0] divisor,
  input  logic [9:0]  seed,
  output logic [25:0] error
);

  logic [10:0][26:0] rows;
  logic [26:0]       sum;
  logic [26:0]       carry;
  logic [26:0]       total;

  for (genvar row = 0; row < 10; row++) begin : g_row
    assign rows[row] = ~(seed[row] ? ({10'd0, divisor} << row) : 27'd0);
  end

  assign rows[10] = 27'h4000000 + 27'd10;

  zcull_num_csa_tree #(
    .ROWS  (11),
    .WIDTH (27)
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

  assign total = sum + carry;
  assign error = total[25:0];

endmodule
