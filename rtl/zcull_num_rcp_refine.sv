// ============================================================================
// zcull_num_rcp_refine.sv
// Newton step, quotient estimate
// ============================================================================

// estimate = floor(seed x error / 2^19), at most one below floor(2^31 / x).
module zcull_num_rcp_refine (
  input  logic [9:0]  seed,
  input  logic [25:0] error,
  output logic [16:0] estimate
);

  logic [9:0][35:0] rows;
  logic [35:0]      sum;
  logic [35:0]      carry;
  logic [35:0]      total;

  for (genvar row = 0; row < 10; row++) begin : g_row
    assign rows[row] = seed[row] ? ({10'd0, error} << row) : 36'd0;
  end

  zcull_num_csa_tree #(
    .ROWS  (10),
    .WIDTH (36)
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

  assign total    = sum + carry;
  assign estimate = total[35:19];

endmodule
