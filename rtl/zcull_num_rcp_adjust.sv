// ============================================================================
// zcull_num_rcp_adjust.sv
// Quotient correction and inexact flag
// ============================================================================

// step is one when the estimate must rise to the floor quotient, and inexact
// is set when the quotient leaves a remainder.
module zcull_num_rcp_adjust (
  input  logic [17:0] test,
  input  logic [17:0] divisor_less_one,
  output logic        step,
  output logic        inexact
);

  assign step    = test[17];
  assign inexact = step ? (test != 18'h3ffff) : (test != divisor_less_one);

endmodule
