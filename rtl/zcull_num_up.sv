// ============================================================================
// zcull_num_up.sv
// Next magnitude above a converted value
// ============================================================================

// The largest magnitude steps to exponent 255, which stands for the exact
// value 2^128 and is only ever used as an operand.
module zcull_num_up (
  input  logic [22:0] magnitude,
  output logic [22:0] next
);

  logic [7:0]  exponent;
  logic [14:0] fraction;

  assign exponent = magnitude[22:15];
  assign fraction = magnitude[14:0];

  always_comb begin
    if (exponent == 8'd0) begin
      next = {8'd1, 15'd0};
    end
    else if (&fraction) begin
      next = {exponent + 8'd1, 15'd0};
    end
    else begin
      next = {exponent, fraction + 15'd1};
    end
  end

endmodule
