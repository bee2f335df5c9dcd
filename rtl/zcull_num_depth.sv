// ============================================================================
// zcull_num_depth.sv
// Depth to 16-bit unorm, toward the eye
// ============================================================================

module zcull_num_depth (
  input  logic        sign,
  input  logic [22:0] magnitude,
  output logic [15:0] depth
);

  logic [7:0]  exponent;
  logic [15:0] significand;
  logic [31:0] scaled;
  logic [7:0]  shift;
  logic [31:0] shifted;

  // floor(d x 65535) = (s x 65535) >> (142 - e) for e from 111 to 126
  assign exponent    = magnitude[22:15];
  assign significand = {1'b1, magnitude[14:0]};
  assign scaled      = {significand, 16'd0} - {16'd0, significand};
  assign shift       = 8'd142 - exponent;
  assign shifted     = scaled >> shift[4:0];

  always_comb begin
    if (sign | (exponent < 8'd111)) begin
      depth = 16'd0;
    end
    else if (exponent > 8'd126) begin
      depth = 16'hffff;
    end
    else begin
      depth = shifted[15:0];
    end
  end

endmodule
